# Constraints of one level and mode as sign-off reads them on the routed layout, written out resolved
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# The port budgets name the register nearest the mean clock arrival at both sign-off corners, so the
# file written holds that pin and needs no helper of its own.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
puts "wrote $::env(VIEW_OUT) from $::env(VIEW_SDC)"
