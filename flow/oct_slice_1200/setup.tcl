# Libraries, design and constraints of the 1.2 GHz slice for every stage
# The 1.x setup reads every flavour at each corner of the session, the netlist or database and the
# constraints that SLICE_SDC names. The speed grade adds its rules on flavours.
source flow/oct_slice/setup.tcl

# Flavours
# Repair swaps to LVT first. SLVT comes in only for the ends that LVT leaves missing, since the
# specification caps its share at 28% of the cells. Hold cells stay RVT, because LVT and SLVT delay
# less per area and leak more.
set slvt_limit_pct 28.0
set weak_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / max(1, $cells)}
}

proc repair_setup_in_flavours {} {
  repair_timing -setup
  set worst [sta::worst_slack_cmd max]
  if {$worst < 0} {
    puts "setup misses by [sta::format_time $worst 1] ps in RVT and LVT, so SLVT is let in"
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $::weak_cells
    repair_timing -setup
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
  set share [slvt_share]
  puts [format "SLVT share %.1f%% of cells" $share]
  if {$share > $::slvt_limit_pct} {
    flow_error [format "SLVT share %.1f%% is over the %.0f%% limit" $share $::slvt_limit_pct]
  }
}

# Hold repair with RVT delay cells and buffers alone
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL */HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
proc repair_hold_in_rvt {} {
  set_dont_use $::fast_buffers
  repair_hold_with_delay_cells
  unset_dont_use $::fast_buffers
  set_dont_use [concat $::weak_cells [list *_ASAP7_75t_SL]]
}

# Hold on the register file inputs
# The table updates launch and capture at one register file, so a delay cell in front of a write-data
# pin also sits on the update loop's long path. Where a pin misses hold and its setup slack cannot
# pay for a delay cell, the delay goes on the short branch instead: the gate input nearest the pin
# that carries the shortest path and whose own setup slack can pay. Hold repair then finds the pin met.
set branch_reserve 100
set branch_cell HB1xp67_ASAP7_75t_R

proc worst_hold_input {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < [get_property $worst slack_min]} {
      set worst $pin
    }
  }
  return $worst
}

# The input on the pin's shortest path where a delay cell costs no setup, or nothing
proc short_branch {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_macro] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
      return ""
    }
    set pin [worst_hold_input $cell]
    if {$pin eq ""} {
      return ""
    }
    if {[get_property $pin slack_max] >= $::branch_reserve} {
      return $pin
    }
  }
  return ""
}

proc pad_short_branches {file estimate} {
  set channel [open $file w]
  set padded 0
  set macros [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]
  foreach cell [get_cells $macros] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      for {set round 0} {$round < 4} {incr round} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $::hold_margin || $setup >= $::branch_reserve} {
          break
        }
        set branch [short_branch $pin]
        if {$branch eq ""} {
          puts $channel [format "%s: hold %.1f ps, setup %.1f ps, no short branch" [get_full_name $pin] $hold $setup]
          break
        }
        set buffer [insert_buffer -buffer_cell $::branch_cell -load_pins [list $branch] \
          -buffer_name branch_hold -net_name branch_hold_net]
        set_dont_touch $buffer
        estimate_parasitics $estimate
        incr padded
        puts $channel [format "%s: hold %.1f ps, setup %.1f ps, delay cell on %s" [get_full_name $pin] $hold $setup \
          [get_full_name $branch]]
      }
    }
  }
  puts $channel "$padded delay cells on short branches"
  close $channel
  puts "$padded delay cells on short branches of register file inputs"
}
