Top GDS: mirrored slices outside the die
========================================

The first merged GDS had an outline of (-89.586, 0; 249.372, 300.78) um against a die of
(0, 0; 249.372, 300.78). KLayout's DEF reader had mirrored each west slice (DEF orientation FN)
about its DEF location without moving it back by its width::

   m90 *1 4.05,8.64   (-89.586,8.64;4.05,71.82)

Standard cells placed FN came out right, so only the block instances are placed again from the
DEF after the stream (``flow/oct_top/gds_blocks.py``), with their outline's lower left corner at
the DEF location. The merged GDS now has the die's outline and the west slices at x = 4.05 to
97.686 um.

Not checked: DRC and LVS of the merged GDS; the slice GDS streamed by the shared script may carry
the same fault for any block placed mirrored inside it (the slice places its register files R0).
