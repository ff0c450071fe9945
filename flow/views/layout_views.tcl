# Abstract and netlists of one routed level
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDefUnits]

# Netlists
# The plain netlist leaves out the cells without function, as the layout flow's netlists do, so it
# matches the extracted parasitics. The netlist with supply pins keeps every cell.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)

# Abstract
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# Supply straps as pins
# The abstract gives the supply nets only the pin shapes of the database, which at the top are short
# stubs at the die edge on M8. A chip joins the top's mesh anywhere along its straps, so every strap on
# the layers in VIEW_SUPPLY_LAYERS becomes a pin shape, and those layers leave the obstructions, which
# would otherwise cover the straps.
set supply_layers $::env(VIEW_SUPPLY_LAYERS)
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      dict lappend straps [$net getName] $layer [format "%.3f %.3f %.3f %.3f" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set input [open $lef.raw]
set lines [split [read $input] \n]
close $input
set output [open $lef w]
set pin ""
set section ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    set pin $pin_name
  } elseif {[regexp {^  END (\S+)} $line -> ended] && $ended eq $pin} {
    set pin ""
  } elseif {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^  END} $line]} {
    set section ""
  }

  # Strap shapes go into the supply pin's own port, replacing the stubs on those layers.
  if {[dict exists $straps $pin]} {
    if {[regexp {^    PORT} $line]} {
      puts $output $line
      set by_layer {}
      foreach {layer rect} [dict get $straps $pin] {
        dict lappend by_layer $layer $rect
      }
      dict for {layer rects} $by_layer {
        puts $output "      LAYER $layer ;"
        foreach rect [lsort -unique $rects] {
          puts $output "        RECT  $rect ;"
        }
      }
      set skip_layer 0
      continue
    }
    if {[regexp {^      LAYER (\S+)} $line -> layer]} {
      set skip_layer [expr {$layer in $supply_layers}]
    }
    if {[info exists skip_layer] && $skip_layer && [regexp {^        RECT|^      LAYER} $line]} {
      continue
    }
  }

  # Obstructions on the supply layers are dropped.
  if {$section eq "obs" && [regexp {^    LAYER (\S+)} $line -> layer]} {
    set skip_obs [expr {$layer in $supply_layers}]
  }
  if {$section eq "obs" && [info exists skip_obs] && $skip_obs && [regexp {^    LAYER|^     RECT} $line]} {
    continue
  }
  puts $output $line
}
close $output
file delete $lef.raw

if {[llength $supply_layers] > 0 && [dict size $straps] == 0} {
  puts "FLOW ERROR: no supply straps on $supply_layers"
  exit 1
}
puts "wrote $lef, $::env(VIEW_NETLIST) and $::env(VIEW_PG_NETLIST) for $name"
