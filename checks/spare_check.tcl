# Spare clusters and pin buffers of one level, read from its DEF
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Targets
set share_band {1.5 3.0}
set reach_limit 15.0
set channel_depth 8.0
set pin_buffer_limit 10.0

# Spare mix
# The level's setup may set its own. Any size and flavour of a role's cell will do.
set mix {
  nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 inv_0 INV inv_1 INV and2 AND2 or2 OR2 ao21 AO21
  oa21 OA21 aoi21 AOI21 oai21 OAI21 xnor2 XNOR2 buf BUF flop_0 SDFH flop_1 SDFH tie TIELO
}
set mix_source "the default"
if {[info exists ::env(CHECK_SETUP)] && $::env(CHECK_SETUP) ne ""} {
  set channel [open $::env(CHECK_SETUP)]
  set text [read $channel]
  close $channel
  if {![regexp {(?:^|\n)set spare_cells \{([^\}]*)\}} $text -> mix]} {
    error "no spare_cells in $::env(CHECK_SETUP)"
  }
  set mix_source "the setup's"
}

# Chain report
set chains {}
set channel [open $::env(CHECK_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    error "unread line in $::env(CHECK_CHAINS): $line"
  }
  set name [string map {\\ {}} $name]
  dict set chains $name [list $chain $position]
  dict set chains "$chain $position" $name
}
close $channel

# Spares that a metal change took
# CHECK_TAKEN names the change's report, whose lines "taken INSTANCE CLUSTER MASTER ..." list the spares
# wired into the logic. Those cells leave the tie and open-output rules and are held to their own.
set taken {}
set taken_source ""
if {[info exists ::env(CHECK_TAKEN)] && $::env(CHECK_TAKEN) ne ""} {
  set taken_source $::env(CHECK_TAKEN)
  set channel [open $taken_source]
  while {[gets $channel line] >= 0} {
    if {[regexp {^taken\s+(\S+)\s+(c\d\d)\s+(\S+)} $line -> name cluster master]} {
      dict set taken $name [list $cluster $master]
    }
  }
  close $channel
}

set passed 0
set failed 0
proc result {name faults figure} {
  if {[llength $faults] == 0} {
    puts "PASS $name $figure"
    incr ::passed
  } else {
    puts "FAIL $name $figure: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
    incr ::failed
  }
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The cell function without drive strength and flavour, as NAND2 for NAND2x1_ASAP7_75t_R
proc function {master} {
  regsub {x[0-9p]+(_ASAP7_.*)?$} $master {} function
  return $function
}

# What drives a pin, traced back through buffers and inverters: "port NAME", "INSTANCE PIN", "open" or
# "undriven NET", with a note where the inverters on the way are odd in number
proc source_of {iterm} {
  set net [$iterm getNet]
  set inverters 0
  while {$net ne "NULL"} {
    set odd [expr {$inverters % 2 ? " through an odd number of inverters" : ""}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]$odd"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return "[$inst getName] [[$driver getMTerm] getName]$odd"
    }
    incr inverters [string match *INV* $master]
    set net [[$inst findITerm A] getNet]
  }
  return open
}

# Cells
# Taps, fill and decap cells are not counted, and logic is every other cell but the ties and spares.
set clusters {}
set cells 0
set logic {}
set misnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  incr cells
  if {[regexp {^spare_c(\d\d)_(\w+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  } elseif {[string match spare* [$inst getName]]} {
    lappend misnamed [$inst getName]
  } elseif {[$master getType] eq "CORE"} {
    lappend logic $inst
  }
}

# Count and share
set spares [expr {[tcl::mathop::+ 0 {*}[lmap {index members} $clusters { dict size $members }]] + [llength $misnamed]}]
set share [expr {$cells ? 100.0 * $spares / $cells : 0.0}]
set faults {}
lassign $share_band low high
if {$share < $low || $share > $high} {
  lappend faults "outside $low% to $high%"
}
result spare_count $faults [format "%d spare cells in %d clusters, %.2f%% of %d cells" $spares [dict size $clusters] $share $cells]

# Mix
set faults [lmap name $misnamed { string cat "$name is not named spare_c<NN>_<role>" }]
dict for {index members} $clusters {
  set missing {}
  foreach {role master} $mix {
    if {![dict exists $members $role]} {
      lappend missing $role
    } elseif {[function [[[dict get $members $role] getMaster] getName]] ne [function $master]} {
      lappend faults "c$index $role is [[[dict get $members $role] getMaster] getName]"
    }
  }
  if {[llength $missing] > 0} {
    lappend faults "c$index lacks $missing"
  }
  foreach role [dict keys $members] {
    if {![dict exists $mix $role]} {
      lappend faults "c$index has $role, which the mix lacks"
    }
  }
}
if {[dict size $clusters] == 0} {
  lappend faults "no cluster"
}
result spare_mix $faults "[dict size $clusters] clusters against $mix_source mix of [dict size $mix] cells"

# Cluster places
set places {}
dict for {index members} $clusters {
  set xs {}
  set ys {}
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set places $index [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Pin channels
# Every register file stands unturned with its pins on its west edge, as the floorplan check holds, so
# its pin channel is the strip of the channel depth west of it over its height.
if {[info exists ::env(CHECK_CHANNEL_MACROS)] && $::env(CHECK_CHANNEL_MACROS) ne ""} {
  set faults {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $::env(CHECK_CHANNEL_MACROS) [[$inst getMaster] getName]]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set held {}
    dict for {index place} $places {
      lassign $place x y
      if {$x >= [$box xMin] - $channel_depth * $dbu && $x <= [$box xMin] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend held c$index
      }
    }
    if {[llength $held] == 0} {
      lappend faults "no cluster in the pin channel of [$inst getName]"
    }
    puts "channel of [$inst getName]: [expr {[llength $held] ? $held : "no cluster"}]"
  }
  if {$macros == 0} {
    lappend faults "no macro of $::env(CHECK_CHANNEL_MACROS)"
  }
  result spare_channels $faults "$macros macros, channels $channel_depth um deep"
}

# Reach
# From each logic cell's centre to the nearest cluster's centre, straight
set worst 0.0
set worst_cell ""
set beyond 0
foreach inst $logic {
  lassign [centre $inst] x y
  set nearest Inf
  dict for {index place} $places {
    set nearest [expr {min($nearest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
  }
  if {$nearest > $reach_limit * $dbu} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $inst
  }
}
set faults {}
if {$beyond > 0} {
  lappend faults "$beyond logic cells farther than $reach_limit um from a cluster"
}
if {[dict size $places] == 0 || [llength $logic] == 0} {
  lappend faults "no cluster or no logic cell"
  set where ""
} else {
  set where " at [$worst_cell getName] ([join [lmap value [centre $worst_cell] { um $value }]] um)"
}
result spare_reach $faults "[llength $logic] logic cells, largest distance [um $worst] um$where, limit $reach_limit um"

# Ties and open outputs
# Each cluster's tie cell drives spare_c<NN>_low, which reaches every gate input and flop data input
# of its own cluster that no change took, and nothing else.
set faults {}
set inputs 0
dict for {index members} $clusters {
  set low [$block findNet spare_c${index}_low]
  if {$low eq "NULL" || ![dict exists $members tie] || [[[dict get $members tie] findITerm L] getNet] ne $low} {
    lappend faults "c$index has no tie cell on spare_c${index}_low"
    continue
  }
  foreach iterm [$low getITerms] {
    if {![string match spare_c${index}_* [[$iterm getInst] getName]]} {
      lappend faults "spare_c${index}_low reaches [[$iterm getInst] getName]"
    }
  }
  dict for {role inst} $members {
    if {[string match flop* $role] || $role eq "tie" || [dict exists $taken [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net ne $low} {
          lappend faults "[$inst getName] [[$iterm getMTerm] getName] is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName] [[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
if {$inputs == 0} {
  lappend faults "no spare gate"
}
set gate_figure [expr {$taken_source eq "" ? "gate outputs open" : "outputs of the gates not taken open"}]
result spare_ties $faults "$inputs gate inputs on their cluster's tie, $gate_figure"

# Spare flops
# Clock, scan enable, data and chain of each flop. The chain report gives each flop's place in its
# chain, and the flop's scan input must come from the one before it.
set scan_enable scan_en
set clock_faults {}
set scan_faults {}
set flops 0
set flops_taken 0
dict for {index members} $clusters {
  dict for {role inst} $members {
    if {![string match flop* $role]} {
      continue
    }
    incr flops
    set name [$inst getName]
    set clock [source_of [$inst findITerm CLK]]
    if {$clock ne $::env(CHECK_CLOCK_SOURCE)} {
      lappend clock_faults "$name is clocked from $clock"
    }
    set enable [source_of [$inst findITerm SE]]
    if {$enable ne "port $scan_enable"} {
      lappend scan_faults "$name SE comes from $enable"
    }
    set data [[$inst findITerm D] getNet]
    if {[dict exists $taken $name]} {
      incr flops_taken
    } elseif {$data eq "NULL" || [$data getName] ne "spare_c${index}_low"} {
      lappend scan_faults "$name D is [expr {$data eq "NULL" ? "open" : "on [$data getName]"}]"
    }
    if {![dict exists $chains $name]} {
      lappend scan_faults "$name is on no chain of the chain report"
      continue
    }
    lassign [dict get $chains $name] chain position
    set scan_in [source_of [$inst findITerm SI]]
    if {$position > 0} {
      set before [dict get $chains "$chain [expr {$position - 1}]"]
      if {[string map {\\ {}} [lindex $scan_in 0]] ne $before} {
        lappend scan_faults "$name SI comes from $scan_in, not from $before"
      }
    } elseif {[lindex $scan_in 0] in {open undriven}} {
      lappend scan_faults "$name SI is $scan_in"
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
      lappend scan_faults "$name QN drives nothing"
    }
  }
}
if {$flops == 0} {
  lappend clock_faults "no spare flop"
  lappend scan_faults "no spare flop"
}
result spare_clock $clock_faults "$flops spare flops, clock from $::env(CHECK_CLOCK_SOURCE)"
set data_figure [expr {$taken_source eq "" ? "data" : "data of the [expr {$flops - $flops_taken}] not taken"}]
result spare_scan $scan_faults "$flops spare flops on their chains, $data_figure on their cluster's tie, scan enable from $scan_enable"

# Taken spares
# Each cell on the list must be a spare of its cluster with the listed master, every input driven and
# its output loaded. A flop's data input must have left the tie, since its output always drives the chain.
if {$taken_source ne ""} {
  set faults {}
  set taken_clusters {}
  dict for {name entry} $taken {
    lassign $entry cluster master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is not in the layout"
      continue
    }
    if {![regexp {^spare_c(\d\d)_(\w+)$} $name -> index role] || "c$index" ne $cluster} {
      lappend faults "$name is not a spare of $cluster"
      continue
    }
    dict set taken_clusters $cluster 1
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend faults "$name $pin is open"
        } elseif {[lindex [source_of $iterm] 0] in {undriven open}} {
          lappend faults "$name $pin is on [$net getName], which nothing drives"
        } elseif {$pin eq "D" && [$net getName] eq "spare_c${index}_low"} {
          lappend faults "$name D is still on its cluster's tie"
        }
      } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "$name $pin drives nothing"
      }
    }
  }
  if {[dict size $taken] == 0} {
    lappend faults "no taken line in $taken_source"
  }
  result spare_taken $faults "[dict size $taken] cells as listed, from clusters [lsort [dict keys $taken_clusters]], inputs driven, outputs loaded"
}

# Pin buffers
# Every input but the clocks and resets meets one buffer alone, within the limit of its pin in a straight
# line from the pin to the buffer's centre. The largest distance along the axes is reported beside it.
if {[info exists ::env(CHECK_PIN_BUFFERS)] && $::env(CHECK_PIN_BUFFERS)} {
  set faults {}
  set worst 0
  set worst_port ""
  set worst_axes 0
  set buffers 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $port in $::env(CHECK_CLOCK_PORTS) ||
        [string match *_rst_n $port]} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      lappend faults "$port meets [llength $loads] cells"
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      lappend faults "$port meets [$buffer getName], not a buffer"
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      lappend faults "$port has no pin shape"
      continue
    }
    incr buffers
    lassign [centre $buffer] buffer_x buffer_y
    set distance [expr {hypot($buffer_x - $x, $buffer_y - $y)}]
    set worst_axes [expr {max($worst_axes, abs($buffer_x - $x) + abs($buffer_y - $y))}]
    if {$distance > $pin_buffer_limit * $dbu} {
      lappend faults "[$buffer getName] stands [um $distance] um from $port"
    }
    if {$distance >= $worst} {
      set worst $distance
      set worst_port $port
    }
  }
  if {$buffers == 0} {
    lappend faults "no pin buffer"
  }
  result pin_buffers $faults "$buffers pin buffers, largest distance [um $worst] um at $worst_port, limit $pin_buffer_limit um, [um $worst_axes] um along the axes"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
