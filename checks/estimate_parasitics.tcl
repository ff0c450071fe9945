# Netlist and estimated parasitics of a placed level, for checks that run before routing
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_db $::env(ESTIMATE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
write_verilog $::env(ESTIMATE_OUT).v
