# Top functional constraints as a chip applies them through the top's timing model
source [file join [file dirname [info script]] .. constraints oct_top func.sdc]

# Resets
# The model holds each reset path as a setup arc to its clock pin, with the clock latency inside the arc,
# so a bound that ignores clock latency would pass that latency as slack. Both resets are timed against
# their own clocks instead, which reads the same in the model and in the flat design.
foreach {reset clock} {core_rst_n core_clk reg_rst_n reg_clk} {
  unset_path_exceptions -from [get_ports $reset]
  set_input_delay 0 -clock $clock [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
