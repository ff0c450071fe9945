# Pin buffers of the top's inputs
# Placement leaves the first cell of an input up to 90 um from its pin, and the top's timing model
# gives that wire to the chip as a lumped pin capacitance, so the chip's driver reads up to 15 ps
# slower than on the real wire and hold through the model up to 13 ps optimistic. Every input but
# the clocks and resets therefore gets a buffer in the spine row next to its pin. A completion
# lane's ready input has 407 ps inside the top, and a new buffer there left setup 25 ps short at SS,
# so its own port buffer moves to the pin instead. The others get a BUFx4, the constraints' chip driver.
set pin_buffer BUFx4_ASAP7_75t_R
set pin_buffer_clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# The buffer of one port, new or its own, or nothing for a port that takes none
proc pin_buffer_of {bterm} {
  set block [ord::get_db_block]
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $port in $::pin_buffer_clock_ports ||
      [string match *_rst_n $port]} {
    return ""
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    flow_error "input $port has no pin shape"
  }
  if {[string match cmpl*_ready $port]} {
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      flow_error "input $port meets [llength $loads] cells, not its port buffer alone"
    }
    return [[lindex $loads 0] getInst]
  }
  set name pin_buffer_[string trim [regsub -all {\W+} $port _] _]
  set buffer [insert_buffer -buffer_cell $::pin_buffer -net [[$bterm getNet] getName] -buffer_name $name \
    -net_name ${name}_out]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  return $inst
}

# Largest distance from a pin to the centre of its buffer, in um, along the axes and straight
proc pin_buffer_distance {pin_buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set axes 0.0
  set straight 0.0
  foreach entry $pin_buffers {
    lassign $entry name port
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set box [[$block findInst $name] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) / double($dbu)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) / double($dbu)}]
    set axes [expr {max($axes, $dx + $dy)}]
    set straight [expr {max($straight, hypot($dx, $dy))}]
  }
  list $axes $straight
}
