Top repair: hold cells held to the specification's share
========================================================

The first routed top had 17,719 hold cells, 1,468.1 um2 or 18.44% of the 7,962.2 um2 of
standard cells, against the limit of 10%. Most were added by the second hold repair, on the
global routes, which chased boundary and port hold misses that came from the slice views of the
placed slice (see that record) and still left hold failing after extraction (-80.5 ps SS,
-54.2 ps FF).

Hold repair now gets a cap on its buffers from the area already spent: up to 7% of the
standard-cell area in the repair stage and up to 9.5% in total after the repair on the global
routes. The cap counts buffers against all instances, so the script turns the area left into
that count with the mean area of the hold cells placed so far. The repair stage also stops the
flow if hold cells reach 10%.

================================ ================= =================
figure                           first routed run  final run
================================ ================= =================
hold cells                       17,719            1,667
hold share of standard cells     18.44%            1.86%
================================ ================= =================

The two runs read different slice views, so the drop is not from the cap alone. The cap did not
bind in the final run.
