# Functional constraints of the 1.2 GHz top as a chip applies them through the top's timing model
source [file join [file dirname [info script]] .. constraints oct_top_1200 func.sdc]

# Resets
# Each reset is timed against its own clock, as for release 1.x, so that the clock latency inside the
# model's reset arcs is not read as slack.
foreach {reset clock} {core_rst_n core_clk reg_rst_n reg_clk} {
  unset_path_exceptions -from [get_ports $reset]
  set_input_delay 0 -clock $clock [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
