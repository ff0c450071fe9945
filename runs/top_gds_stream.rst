Top GDS: the cause of the mirrored slices outside the die
=========================================================

The merged GDS had put the mirrored west slices outside the die, and a script placed them again
after the stream. The cause lay in the stream itself. KLayout looks for a relative LEF path from
the DEF's folder, and the slice's LEF was given relative to the project root, so it was not found::

   Warning: Macro not found in LEF file: oct_slice - creating dummy macro

A dummy macro has no size, so a block placed FN was mirrored about its DEF location and not moved
back by its width. The standard cells came out right because their LEFs were given by full path.

The stream now makes every LEF path absolute and stops when a file is missing, when a master of
the DEF has no LEF macro, or when the result reaches outside the die. It also writes no time
stamps, so that the same DEF gives the same file. The script that placed the slices again was
removed.

Checks of the change:

- The slice's DEF streamed with the old and the new script gave the same records, with the time
  stamps set to zero (MD5 25f3f0c62e30f1cc7e47a8f0829ebf2f for both, and for the slice GDS of
  the last slice run). The new script gave that MD5 for the file itself on three runs, through
  make as well. The GDS of the last slice run had 64e1dcb603e667a1517cd0064ac5ae0c, which differs
  only in its time stamps.
- The first sign-off's routed DEF streamed with the new script and no replacement of the slices
  gave a GDS whose flat XOR against the old merged GDS is empty on every layer, with the west
  slices at x = 4.05 to 97.686 um.
- A slice DEF whose LEF list lacked fakeregfile_64x64, and one whose die was cut to 90 um wide,
  both stopped the stream with exit 1.

Not checked: DRC and LVS of the new GDS.
