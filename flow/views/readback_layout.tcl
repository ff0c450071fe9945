# Read-back of abstracts and netlists in the layout tool
# Each file is read under a marker line naming its view, so that the log judge can charge every
# message to the view that caused it.
proc step {view} {
  puts "READ $view"
  flush stdout
}

proc fail {view message} {
  puts "FAIL $view: $message"
  flush stdout
}

# Files in order: view, kind, path
set failed 0
foreach {view kind path} $::env(RB_READS) {
  step $view
  if {![file readable $path]} {
    fail $view "cannot read $path"
    set failed 1
    break
  }
  if {[catch {read_$kind $path} message]} {
    fail $view $message
    set failed 1
    break
  }
}
if {$failed} {
  exit 1
}

set top $::env(RB_TOP)
step $::env(RB_LINK_VIEW)
if {[catch {link_design $top} message]} {
  fail $::env(RB_LINK_VIEW) $message
  exit 1
}
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {$instances == 0} {
  fail $::env(RB_LINK_VIEW) "$top links with no instances"
}

# Supply connections
# A netlist with supply pins must join every supply pin of every cell to a net.
if {$::env(RB_SUPPLY_NETLIST)} {
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    fail $::env(RB_LINK_VIEW) "$open_pins supply pins of cells are not connected"
  }
}

# Abstract
if {$::env(RB_MASTER) ne ""} {
  set view $::env(RB_MASTER_VIEW)
  step $view
  set master [[ord::get_db] findMaster $::env(RB_MASTER)]
  if {$master eq "NULL"} {
    fail $view "no macro $::env(RB_MASTER)"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "%s: %.3f x %.3f um" $::env(RB_MASTER) [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

  # Signal pins on the expected edges
  set edges {}
  set supply {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set touched {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict lappend supply $name $layer
          continue
        }
        if {[$box xMin] == 0} { lappend touched west }
        if {[$box xMax] == $width} { lappend touched east }
        if {[$box yMin] == 0} { lappend touched south }
        if {[$box yMax] == $height} { lappend touched north }
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set touched [lsort -unique $touched]
    if {[llength $touched] == 0} {
      fail $view "pin $name is not on the edge"
      continue
    }
    foreach edge $touched {
      dict incr edges $edge
      if {$edge ni $::env(RB_PIN_EDGES)} {
        fail $view "pin $name is on the $edge edge"
      }
    }
  }
  puts "signal pins by edge: $edges"

  # Supply pins on their layers
  foreach net {VDD VSS} {
    if {![dict exists $supply $net]} {
      fail $view "no supply pin $net"
      continue
    }
    set layers [lsort -unique [dict get $supply $net]]
    puts "$net pin shapes: [llength [dict get $supply $net]] on $layers"
    foreach layer $::env(RB_SUPPLY_LAYERS) {
      if {$layer ni $layers} {
        fail $view "supply pin $net has no shape on $layer"
      }
    }
  }

  # Obstructions on exactly the listed routing layers
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend blocked [$layer getName]
    }
  }
  set blocked [lsort -dictionary -unique $blocked]
  puts "obstructions on $blocked"
  if {$blocked ne [lsort -dictionary $::env(RB_OBS_LAYERS)]} {
    fail $view "obstructions on $blocked, expected $::env(RB_OBS_LAYERS)"
  }

  # Copies in the linked netlist, each with every pin that the netlist names
  set copies 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    incr copies
    if {$::env(RB_ALL_CONNECTED)} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          fail $view "pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
        }
      }
    }
  }
  puts "$copies copies of $::env(RB_MASTER) in $top"
  if {$copies != $::env(RB_COPIES)} {
    fail $view "$copies copies of $::env(RB_MASTER) in $top, $::env(RB_COPIES) expected"
  }
}
puts "READBACK DONE"
