# Top level at 1.2 GHz, scan shift mode (ps, fF)

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock crossings
# Chains stay within one clock, and the tester runs the two clocks without a fixed phase, so the
# functional crossings keep the bound of one core period that they have in functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The two clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to the register clock, bounded as the other direction.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between the unrelated clocks in this direction either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous resets
# core_rst_n clears its synchronizer at once and is released through it, so the raw input is bounded
# to one core period instead of a budget on a clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# The release is resynchronized, so the raw input has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n acts on the register clock side in the same way and gets the same bound.
set_max_delay 833 -ignore_clock_latency -from [get_ports reg_rst_n]
# Its release is resynchronized too, so it has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# This mode times the chains while they shift, so the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {desc0_ready desc1_ready reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {cmpl0_valid cmpl0_data* cmpl1_valid cmpl1_data*}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Descriptor lanes
set_input_delay {*}$core -max 4000 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_output_delay {*}$core -max 4000 [get_ports {desc0_ready desc1_ready}]
set_output_delay {*}$core -min 0 [get_ports {desc0_ready desc1_ready}]

# Completion lanes
set_output_delay {*}$core -max 4000 [get_ports {cmpl0_valid cmpl0_data* cmpl1_valid cmpl1_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmpl0_valid cmpl0_data* cmpl1_valid cmpl1_data*}]
set_input_delay {*}$core -max 4000 [get_ports {cmpl0_ready cmpl1_ready}]
set_input_delay {*}$core -min 0 [get_ports {cmpl0_ready cmpl1_ready}]

# Register port
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chains
# Chains 0 to 34 shift on core_clk and chain 35 on reg_clk, so each port takes its chain's clock.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set register_scan_in [get_ports {scan_in[35]}]
set register_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max 4000 $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out
