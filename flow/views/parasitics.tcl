# Loaded drivers without parasitics
# Unused macro outputs and open ports have no wire to extract, so only a driver with loads counts.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
        -> unannotated unannotated_list partial partial_list]} {
    error "the parasitic annotation report has no driver counts"
  }
  set loaded {}
  foreach name [concat $unannotated_list $partial_list] {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  return $loaded
}
