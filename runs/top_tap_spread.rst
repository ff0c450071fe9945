Top clock: tap spread on the routed H-tree
==========================================

The eight branches have the same buffers and the same lengths by placement, but after routing and
extraction the taps spread over 10.1 ps at SS (6.0 ps at FF), over the specification's 10 ps. The
west taps were 5 ps later than the east ones. The root gates all stood in the row's orientation,
so a west gate's output pin faced away from its root buffer, and the net between them was longer
than on the east side::

   u_slice_gate0.u_gate/GCLK (west)   2.67 fF   35.85 ps
   u_slice_gate1.u_gate/GCLK (east)   2.28 fF   33.82 ps

The west gates and the west H-tree buffers are now flipped about the vertical axis, so that the
two sides are mirror images. That left branch 0 about 7 ps late: its root buffer and its node
buffer stood at the same x as those of branch 2, so one of the two M7 wires had to jog, and it
carried 2 fF more on each level::

   htree_root0/Y  23.97 fF, wire to node 7.30 ps     htree_root1/Y  22.02 fF, wire to node 4.46 ps

The outer branch of each side now stands one buffer further out than the inner one, so that each
branch has an M7 track of its own, and gives back on its leg what it gains from its gate.

=========================== ============= ============== ==============
tap spread (ps), extracted  first run     gates flipped  own M7 tracks
=========================== ============= ============== ==============
SS, layout timer            10.1          8.0            2.7
FF, layout timer            6.0           5.9            1.6
SS / FF, tap check          not run       8.6 / 6.3      2.8 / 1.8
routed branch length spread not measured  2.2 um         1.7 um
=========================== ============= ============== ==============

The first column rests on the placed slice's views, the others on the routed slice's views. One
branch still misses the router's length match by a little over 1 um (DRT-9860 on
``htree_node1_in``).
