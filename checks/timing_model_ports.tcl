# Worst slack through the ports of the top and the pins of one slice copy, flat or through a timing model
set check timing_models
set kind $::env(COMPARE_KIND)
if {$kind ni {flat top_model slice_model}} {
  puts "FAIL $check: COMPARE_KIND is $kind, not flat, top_model or slice_model"
  exit 1
}

# Port budgets are given at the clock ports in every session. A timing model has no registers to
# take a mean clock arrival from, so the budgets must not follow the tree in the flat run either.
set clock_tree_built 0

if {$kind eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  source [file join [file dirname [info script]] .. flow views parasitics.tcl]

  proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
  }

  proc readable {path} {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
    return $path
  }

  # Libraries and the model
  foreach library $::env(FLAT_LIBS) {
    read_liberty [readable $library]
  }
  set view [readable $::env(COMPARE_VIEW)]
  read_liberty $view
  set view_cell [get_lib_cells -quiet */$::env(COMPARE_VIEW_CELL)]
  if {[llength $view_cell] == 0} {
    fail "no cell $::env(COMPARE_VIEW_CELL) in $view"
  }

  # Netlist
  # The top's model is read into a netlist that holds one copy of it. The slice's model stands in for
  # every slice copy of the routed top netlist.
  set top $::env(COMPARE_NETLIST_TOP)
  read_verilog [readable $::env(COMPARE_NETLIST)]
  link_design $top

  # Constraints
  set sdc [readable $::env(FLAT_SDC)]
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    fail "reading $sdc: $result"
  }
  set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $messages]
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] warnings reading $sdc: [lindex $unmatched 0]"
  }
  set_propagated_clock [all_clocks]

  # The constraints derate the models as any other cell. Their clock-to-output arcs carry no derate
  # of their own, and the derate does not touch their setup and hold arcs, which hold it already.

  # Parasitics of the top around the slice models
  if {$kind eq "slice_model"} {
    read_spef [readable $::env(FLAT_TOP_SPEF)]
    set loaded [unannotated_loaded_drivers]
    if {[llength $loaded] > 0} {
      fail "[llength $loaded] loaded drivers lack parasitics, such as [lindex $loaded 0]"
    }
  }
}

# Worst slack of the paths through a set of leaf pins or ports, INF where none is constrained
proc worst_slack {objects property} {
  set worst INF
  foreach object $objects {
    set slack [get_property $object $property]
    if {$slack eq "" || ![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set output [open $::env(COMPARE_OUT) w]
proc record {kind name direction objects} {
  if {[llength $objects] == 0} {
    fail "no leaf pin behind $name"
  }
  puts $::output [format "%s\t%s\t%s\t%s\t%s" $kind $name $direction \
    [worst_slack $objects slack_max] [worst_slack $objects slack_min]]
}

# Top ports
if {$kind in {flat top_model}} {
  set count 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
    record port $name $direction [list $port]
    incr count
  }
  puts "top ports: $count"
}

# Leaf loads and output ports of a net, where a load inside a block copy other than the one named
# stands behind that copy's own pin
proc leaf_pins {net instance} {
  set leaves [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {![get_property $pin is_hierarchical]} {
      lappend leaves $pin
      continue
    }
    set name [get_full_name $pin]
    if {[string first $instance/ $name] == 0} {
      continue
    }
    lappend leaves {*}[leaf_pins [get_nets $name] $instance]
  }
  return $leaves
}

# Slice pins
# Flat, the slack through a slice pin is the worst slack at the leaf pins that its net reaches on the
# far side: the loads inside the copy for an input, the loads and ports of the top for an output.
if {$kind in {flat slice_model}} {
  set instance $::env(COMPARE_INSTANCE)
  set clock_pins $::env(COMPARE_CLOCK_PINS)
  set count 0
  if {$kind eq "slice_model"} {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] == 0 || [get_property $cell ref_name] ne $::env(COMPARE_VIEW_CELL)} {
      fail "$instance is not a copy of $::env(COMPARE_VIEW_CELL)"
    }
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin lib_pin_name]
      set direction [expr {$name in $clock_pins ? "clock" : [get_property $pin direction]}]
      record pin $name $direction [list $pin]
      incr count
    }
  } else {
    foreach pin [get_pins $instance/*] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      if {$name in $clock_pins} {
        set direction clock
      }
      if {$direction ne "output"} {
        set leaves [leaf_pins [get_nets $instance/$name] $instance]
      } else {
        set leaves [leaf_pins [get_nets -of_objects $pin] $instance]
      }
      record pin $name $direction $leaves
      incr count
    }
  }
  puts "pins of $instance: $count"
}
close $output
puts "wrote $::env(COMPARE_OUT)"
