# Frozen table of the slice ECO, written by flow/eco/frozen_table.py from
# build/eco/oct_slice/reports/eco_changes.rpt; make eco2-frozen-tables writes it again and says when it changed.
[frozen]
start = "build/oct_slice/final/oct_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new register, a new sink on the nearest leaf of the tree
  "u_config.drop_seen$_SDFFE_PP0P_",
  # gates of the old read-data cone of cfg_rdata[2], which nothing reads after the change
  "_12925_",
  "_12926_",
  "_12927_",
  "_12928_",
  "_12929_",
  "_12930_",
  "_12931_",
  "_12932_",
  "rebuffer541",
]
reason = "Release 1.2 leaves the slice as the 1.1 ECO made it, so the table is the 1.1 ECO's, started from the routed 1.0 slice. The ECO adds the DROP_SEEN register and its cone, and the register is a new sink on the nearest leaf of the clock tree. It removes the dead gates of the old cone of cfg_rdata[2]. Every other cell keeps its place, and the tree keeps its cells and its other sinks."
