# Slice partition at 1.2 GHz, scan shift mode (ps, fF)

# Core clock
# Shift runs every clock at 10 ns in both speed grades.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files come with a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Scan enable
# The chains are timed while they shift, so the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# The top extends each slice chain through its own flops beside the slice pins, so the chain hops
# cross the boundary like the functional ports and take the same shares of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 4000
set input_min -20
set output_max 4000
set output_min -50

# Scan chains
set_input_delay {*}$outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# Descriptor input
set_input_delay {*}$outside -max $input_max [get_ports {in_valid in_desc*}]
set_input_delay {*}$outside -min $input_min [get_ports {in_valid in_desc*}]
set_output_delay {*}$outside -max $output_max [get_ports in_credit]
set_output_delay {*}$outside -min $output_min [get_ports in_credit]

# Record output
set_output_delay {*}$outside -max $output_max [get_ports {out_valid out_rec*}]
set_output_delay {*}$outside -min $output_min [get_ports {out_valid out_rec*}]
set_input_delay {*}$outside -max $input_max [get_ports out_credit]
set_input_delay {*}$outside -min $input_min [get_ports out_credit]

# Configuration bus
set_input_delay {*}$outside -max $input_max [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $output_max [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min $output_min [get_ports {cfg_ack cfg_rdata*}]

# Reset and status
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]
set_output_delay {*}$outside -max $output_max [get_ports busy]
set_output_delay {*}$outside -min $output_min [get_ports busy]
