Top routing: width rule of the H-tree and extraction reaching the timer
=======================================================================

Width. The trunk and the H-tree first got a rule of double width and spacing on M6 and M7. The
router wrote them at the minimum width instead, because 0.064 um is not in the layers' width
table (0.032, 0.16, 0.288, 0.416, 0.544 um)::

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper ...
   [INFO DRT-9922] 1311 um of the wire of nets with a non-default rule are written as TAPER.

The rule now asks for 0.16 um with the wide-metal spacing of 0.072 um. The final route has 16 um
of taper, at the pins, and no router violation.

Extraction. The first report of the routed top ran extract_parasitics and then timed the design,
but the extraction reaches the timer only through a SPEF file. The report showed eight
identical tap arrivals (spread 0.0 ps) and SS setup and hold of +58.0 and -86.1 ps on wireless
nets. The final stage now writes the SPEF and reads it for both corners. The tap check reads the
same file.
