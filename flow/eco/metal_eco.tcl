# Release 2.2 on a routed 2.1 layout, made of its spare cells and wiring alone
set level $::env(METAL_LEVEL)
if {$level eq "slice"} {
  source $::env(FLOW_DIR)/setup.tcl
} else {
  set corners ss
  source flow/oct_top/setup.tcl
  source flow/oct_top/figures.tcl

  # The H-tree, the flights over the slices and the supply mesh on M6 to M9 stay as they are, so the
  # touched nets are routed again below them.
  set frozen_layers {M6 M7 M8 M9}
  set_routing_layers -signal M2-M5 -clock M6-M7
}
source $::env(FLOW_COMMON)/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_dir $::env(METAL_LAYOUT_DIR)
set eco_reports $::env(METAL_REPORT_DIR)
file mkdir $eco_dir $eco_reports

# Timing before
read_spef $::env(METAL_SPEF_IN)
if {$level eq "slice"} {
  set ::clock_tree_built 1
  read_slice_constraints
  read_spef $::env(METAL_SPEF_IN)
} else {
  read_tree_constraints
}
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Start state
# Every cell must keep its master, place, orientation and placement status, which are compared after the change.
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc path_slack {delay pin} {
  set paths [find_timing_paths -path_delay $delay -through [get_pins [db_name $pin]]]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Change
# A gate is a kind, a name, its inputs in pin order and, for a gate that drives pins of the tap list without
# reading their old net, the keys of those pins. An input is a tap with its polarity, another gate of the
# change, or moved:KEY:POLARITY, the register input that the gate takes over, whose old net it then reads and
# must carry the key's term in that polarity.
# The slice's flag is set by a counted error drop, kept unless cleared, and cleared by the core reset:
#   error_seen_next = !reset & (error_event | error_seen & !clear)
#   error_event = !malformed & (tag_mismatch | out_of_window | duplicate | overrun)
#   clear = serve & write & address == SLICE_STATUS & write_data[3]
# and it joins bit 3 of the read word at SLICE_STATUS, which reads 0 in 2.1.
# A descriptor issues on a flop of its own, set while the output queue's count and the valid stages P0 to P2
# sum to less than 5 in four bits, as the RTL's sum does:
#   descriptor_next = !reset & clear_done & ((count + valid0 + valid1 + valid2) % 16 < 5)
# and a command issues while issue_enable is set or it is no SLOT_FLUSH. The pop pins of issue_enable read the
# new flop instead, and the take pins read !(issue_enable | !flush). With t = 2 * count1 + count0 + the valid
# stages, the sum is below 5 for count3 and count2 low when t <= 4, for count2 alone when t = 0, and for both
# high when t >= 4, where the sum wraps. Counts over 8 never occur, but the equivalence check compares every
# state. At the top, ID is read through
# the local branch of rdata's input, where bit 0 of the address case loses the ID term and bit 1 gains it, so
# the slices' read data, the late arrival at rdata, keeps its path.
set changes(slice) {
  {nand2 error_early {tag_mismatch:complement out_of_window:complement}}
  {nand2 error_late {duplicate:complement overrun:complement}}
  {oai21 error_event_n {error_early error_late malformed:complement}}
  {or2 status_write_n {serve_write:complement status_address:complement}}
  {nor2 error_clear {status_write_n write_data3:complement}}
  {oa21 error_kept_n {error_seen_n error_clear error_event_n}}
  {nor2 error_next {reset:true error_kept_n}}
  {flop error_seen_n {error_next}}
  {oa21 read_data3_n {status_address:complement error_seen_n moved:read_data3:complement}}
  {nor2 valid_both {valid0:complement valid1:complement}}
  {nand2 valid_either {valid0:complement valid1:complement}}
  {aoi21 valid_two_n {valid2:true valid_either valid_both}}
  {nand2 valid_three_n {valid_both valid2:true}}
  {nor2 valid_none {valid_either valid2:true}}
  {ao21 room_low {count0:complement valid_three_n valid_two_n}}
  {oa21 room_below_four {count1:complement room_low count3:complement}}
  {nor2 count_low_zero {count1:true count0:true}}
  {and2 room_four_low {count_low_zero valid_none}}
  {and2 room_four {room_four_low count3:complement}}
  {ao21 wrap_low {count0:complement valid_two_n valid_none}}
  {or2 wrap_odd {count0:complement valid_three_n}}
  {oa21 wrap_n {count1:complement wrap_low wrap_odd}}
  {nor2 wrap_high {count3:complement wrap_n}}
  {and2 wrap {wrap_high count2:true}}
  {or2 room_high {room_four wrap}}
  {aoi21 room_n {count2:complement room_below_four room_high}}
  {nand2 running_n {reset:complement clear_done:true}}
  {nor2 descriptor_next {room_n running_n}}
  {flop descriptor_enable_n {descriptor_next} {pop}}
  {nor2 command_flush {command_word0:complement command_word1:complement}}
  {and2 take_enable_n {moved:take:complement command_flush}}
}
set changes(top) {
  {and2 id_bit0 {moved:local_word0:true id_address:complement}}
  {ao21 id_bit1 {local_top:true id_address:true moved:local_branch1:true}}
}
set change $changes($level)
set names [lmap gate $change {lindex $gate 1}]
set input_pins {nand2 {A B} nor2 {A B} and2 {A B} or2 {A B} xnor2 {A B} inv A buf A ao21 {A1 A2 B}
  oa21 {A1 A2 B} aoi21 {A1 A2 B} oai21 {A1 A2 B} flop D}
set output_pin {flop QN}

# Taps
# Lines of flow/eco/spare_trial_taps.py on the 2.1 netlist: each tap net with its polarity, and the pins that
# the change moves.
set taps [dict create]
set moves [dict create]
set channel [open $::env(METAL_TAPS)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    tap {
      lassign $line - key net - - polarity
      dict lappend taps $key:$polarity $net
    }
    pin {
      lassign $line - key inst pin net polarity
      dict lappend moves $key [list $inst $pin $net $polarity]
    }
  }
}
close $channel

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    flow_error "no net $name in the database"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  flow_error "net [$net getName] has no driver"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# A tap is taken from the copy of its net whose driver is nearest to the gate.
proc tap_net {source place} {
  if {![dict exists $::taps $source]} {
    flow_error "no tap $source in $::env(METAL_TAPS)"
  }
  set best ""
  foreach name [dict get $::taps $source] {
    set net [find_net $name]
    set gap [distance [inst_center [net_driver $net]] $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  return [lindex $best 0]
}

# Layers of a net's wires, a via counted on its upper layer
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# Held layers that a net's wires use
proc held_layers {net} {
  if {![info exists ::frozen_layers]} {
    return {}
  }
  lmap layer [wire_layers $net] {expr {$layer in $::frozen_layers ? $layer : [continue]}}
}

# Moved pins of a source moved:KEY:POLARITY, which must all read one net of the key's term in that polarity
proc moved_pins {source} {
  lassign [split $source :] - key polarity
  if {![dict exists $::moves $key]} {
    flow_error "no pins moved by $key in $::env(METAL_TAPS)"
  }
  set nets [lsort -unique [lmap entry [dict get $::moves $key] {lindex $entry 2}]]
  if {[llength $nets] != 1} {
    flow_error "the pins of $key read [llength $nets] nets"
  }
  foreach entry [dict get $::moves $key] {
    if {[lindex $entry 3] ne $polarity} {
      flow_error "[lindex $entry 0]/[lindex $entry 1] reads $key as [lindex $entry 3], the change takes it as $polarity"
    }
  }
  set pins {}
  foreach entry [dict get $::moves $key] {
    lassign $entry inst_name pin
    set inst [[ord::get_db_block] findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      flow_error "no instance $inst_name"
    }
    lappend pins [$inst findITerm $pin]
  }

  # Where the pins' net has wires on a held layer and is driven by a buffer that feeds these pins alone, the
  # buffer's input moves instead, so that the net keeps its wires.
  set net [[lindex $pins 0] getNet]
  if {[info exists ::frozen_layers] && [held_layers $net] ne ""} {
    set driver [net_driver $net]
    set library_cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$library_cell ne "" && [get_property $library_cell is_buffer] && [llength $loads] == [llength $pins]
        && [llength [$net getBTerms]] == 0} {
      return [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
  }
  return $pins
}

# Free spares
# The clusters are those of the 2.1 spare stage. A gate is free while every input is on its cluster's tie net
# and its output is open, a flop while its data input is on the tie.
set clusters {}
set channel [open $::env(METAL_CLUSTERS)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "cluster"} {
    lassign $line - name kind x y
    lappend clusters [list $name $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $channel
if {[llength $clusters] == 0} {
  flow_error "no clusters in $::env(METAL_CLUSTERS)"
}

set roles {nand2 {nand2_0 nand2_1} nor2 {nor2_0 nor2_1} inv {inv_0 inv_1} and2 and2 or2 or2 ao21 ao21 oa21 oa21
  aoi21 aoi21 oai21 oai21 xnor2 xnor2 buf buf flop {flop_0 flop_1}}

proc spare_free {inst kind tie} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$kind eq "flop"} {
      if {[$mterm getName] eq "D" && $net ne $tie} {
        return 0
      }
    } elseif {[$mterm getIoType] eq "INPUT" && $net ne $tie} {
      return 0
    } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free {}
set cluster_of [dict create]
foreach cluster $clusters {
  set cluster_name [lindex $cluster 0]
  set tie [$block findNet spare_${cluster_name}_low]
  if {$tie eq "NULL"} {
    flow_error "no tie net spare_${cluster_name}_low"
  }
  dict for {kind kind_roles} $roles {
    foreach role $kind_roles {
      set inst [$block findInst spare_${cluster_name}_$role]
      if {$inst eq "NULL"} {
        flow_error "no spare cell spare_${cluster_name}_$role"
      }
      dict set cluster_of [$inst getName] $cluster_name
      if {[spare_free $inst $kind $tie]} {
        dict lappend free $kind $inst
      }
    }
  }
}
set free_before [dict create]
dict for {kind cells} $free {
  dict set free_before $kind [llength $cells]
}

# Gate places
# Each gate starts at the mean of the pins that it connects to, found again a few times so that gates that
# see only each other settle between the taps.
proc driven_pins {key} {
  if {![dict exists $::moves $key]} {
    flow_error "no pins moved by $key in $::env(METAL_TAPS)"
  }
  moved_pins moved:$key:[lindex [dict get $::moves $key] 0 3]
}

proc connection_points {name} {
  set points {}
  foreach gate $::change {
    lassign $gate kind other sources drives
    if {$other eq $name} {
      foreach key $drives {
        foreach iterm [driven_pins $key] {
          lappend points [inst_center [$iterm getInst]]
        }
      }
      foreach source $sources {
        if {[string match moved:* $source]} {
          set pins [moved_pins $source]
          lappend points [inst_center [net_driver [[lindex $pins 0] getNet]]]
          foreach iterm $pins {
            lappend points [inst_center [$iterm getInst]]
          }
        } elseif {[lsearch -exact $::names $source] >= 0} {
          lappend points $::place($source)
        } else {
          lappend points [inst_center [net_driver [tap_net $source $::place($name)]]]
        }
      }
    } elseif {[lsearch -exact $sources $name] >= 0} {
      lappend points $::place($other)
    }
  }
  return $points
}

set start_point {0 0}
foreach gate $change {
  foreach source [lindex $gate 2] {
    if {[dict exists $taps $source]} {
      set start_point [inst_center [net_driver [find_net [lindex [dict get $taps $source] 0]]]]
    }
  }
}
foreach name $names {
  set place($name) $start_point
}
foreach round {1 2 3 4 5 6} {
  foreach name $names {
    set points [connection_points $name]
    set place($name) [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] \
      / double([llength $points]))}] [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] \
      / double([llength $points]))}]]
  }
}

# Spares taken
# Each gate takes the nearest free spare of its kind, and then moves to the free spare of its kind that gives
# the least wire to its taps and the gates that it connects to, until no gate moves.
proc take {name inst} {
  set kind $::kind_of($name)
  if {[info exists ::taken($name)]} {
    dict lappend ::free $kind $::taken($name)
  }
  set cells [dict get $::free $kind]
  dict set ::free $kind [lsearch -all -inline -not -exact $cells $inst]
  set ::taken($name) $inst
  set ::place($name) [inst_center $inst]
}

foreach gate $change {
  lassign $gate kind name
  set kind_of($name) $kind
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    flow_error "no free spare $kind for $name"
  }
  set best ""
  foreach inst [dict get $free $kind] {
    set gap [distance [inst_center $inst] $place($name)]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  set anchor($name) $place($name)
  take $name [lindex $best 0]
}

for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach name $names {
    set points [connection_points $name]
    set best ""
    foreach inst [concat [list $taken($name)] [dict get $free $kind_of($name)]] {
      set length [tcl::mathop::+ 0 {*}[lmap point $points {distance $point [inst_center $inst]}]]
      if {$best eq "" || $length < [lindex $best 1] - $dbu} {
        set best [list $inst $length]
      }
    }
    if {[lindex $best 0] ne $taken($name)} {
      take $name [lindex $best 0]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Connections
# The global router records the routes before the change, so that only the touched nets are routed again.
global_route -start_incremental
set touched_nets {}
set moved {}

# A taken spare leaves its tie: repair and the router may then treat its pins as any other.
foreach name $names {
  set inst $taken($name)
  set tie [$block findNet spare_[dict get $cluster_of [$inst getName]]_low]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  lappend touched_nets $tie
  set output [$inst findITerm [expr {[dict exists $output_pin $kind_of($name)] ? [dict get $output_pin $kind_of($name)] : "Y"}]]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
    $output connect $net
  }
  set output_net($name) [$output getNet]
  lappend touched_nets $output_net($name)
}

foreach gate $change {
  lassign $gate kind name sources drives
  set inst $taken($name)
  set center [inst_center $inst]
  foreach key $drives {
    foreach iterm [driven_pins $key] {
      set net [$iterm getNet]
      set moved_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slack_before($moved_pin) "setup [path_slack max $moved_pin] ps, hold [path_slack min $moved_pin] ps"
      $iterm disconnect
      $iterm connect $output_net($name)
      lappend touched_nets $net
      lappend moved "$moved_pin [$net getName] [$output_net($name) getName]"
    }
  }
  foreach source $sources pin [dict get $input_pins $kind] {
    if {[string match moved:* $source]} {
      set pins [moved_pins $source]
      set net [[lindex $pins 0] getNet]
      foreach iterm $pins {
        set moved_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slack_before($moved_pin) "setup [path_slack max $moved_pin] ps, hold [path_slack min $moved_pin] ps"
        $iterm disconnect
        $iterm connect $output_net($name)
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] [$output_net($name) getName]"
      }
    } elseif {[lsearch -exact $names $source] >= 0} {
      set net $output_net($source)
    } else {
      set net [tap_net $source $center]
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend touched_nets $net
    lappend connections($name) "$pin=[$net getName]"
  }
}

# The taken gates stay out of repair, as the spares were, and the tie nets keep their mark.
foreach name $names {
  if {$kind_of($name) ne "flop"} {
    $taken($name) setDoNotTouch 1
  }
}
foreach cluster $clusters {
  [$block findNet spare_[lindex $cluster 0]_low] setDoNotTouch 1
}

# Every cell keeps its master, place and orientation
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    flow_error "the change added cell $name"
  }
  if {$start($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]} {
    flow_error "cell $name changed: $start($name)"
  }
}
if {[llength [$block getInsts]] != [array size start]} {
  flow_error "the change removed cells"
}

# Routing of the touched nets
# Only the nets whose pins changed lose their wires, and the router routes them again around the others.
set rerouted [lsort -unique [lmap net $touched_nets {$net getName}]]
if {[info exists frozen_layers]} {
  set held {}
  foreach name $rerouted {
    set on [held_layers [find_net $name]]
    if {[llength $on] > 0} {
      lappend held "$name ([join $on {, }])"
    }
  }
  if {[llength $held] > 0} {
    flow_error "touched nets have wires on the held layers: [join $held {; }]"
  }
}
foreach name $rerouted {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    set length_before($name) [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
puts "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $eco_reports/eco_congestion.rpt
if {$level eq "top"} {
  set htree_root_nets [htree_nets root]
  set htree_leg_nets [htree_nets leg]
  run_hook oct_top_htree
}
detailed_route -output_drc $eco_reports/eco_route_drc.rpt -verbose 1
global_connect
check_cells $eco_reports/eco_cells_check.rpt
check_supplies {VDD VSS} $eco_reports/eco_supplies.rpt
drt::check_drc -output_file $eco_reports/eco_drc.rpt
set channel [open $eco_reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel

# A database with rule markers is written under another name, so that make never takes it for the stage's.
if {$markers > 0} {
  write_db $eco_dir/eco_markers.odb
  flow_error "$markers routing rule markers (see $eco_reports/eco_drc.rpt)"
}
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells [get_lib_cells {*/TAPCELL_* */FILLER* */DECAP*}] $eco_dir/eco.v

# Timing on extracted parasitics
# The database is written first, since extraction drops the router's patches from it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef $eco_dir/eco.spef
if {$level eq "slice"} {
  read_slice_constraints
  read_spef $eco_dir/eco.spef
} else {
  read_tree_constraints
}

# Record of the change

# The chain and place of a flop in the 2.1 chain list, which the change keeps
proc chain_place {name} {
  set channel [open $::env(METAL_CHAINS_IN)]
  set found "on no chain"
  while {[gets $channel line] >= 0} {
    if {![string match #* $line] && [lindex $line 2] eq $name} {
      set found "chain [lindex $line 0] position [lindex $line 1]"
    }
  }
  close $channel
  return $found
}

proc net_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

set record [open $eco_reports/eco.rpt w]
puts $record "level $level, [llength $clusters] clusters from $::env(METAL_CLUSTERS)"
foreach gate $change {
  lassign $gate kind name
  set inst $taken($name)
  set output [$inst getName]/[expr {$kind eq "flop" ? "QN" : "Y"}]
  puts $record [format "gate %-16s %-6s %-18s %-20s at (%s, %s) um, %s um from its pins' mean; setup %s ps, hold %s ps; %s" \
    $name $kind [$inst getName] [[$inst getMaster] getName] [um [lindex [inst_center $inst] 0]] \
    [um [lindex [inst_center $inst] 1]] [um [distance [inst_center $inst] $anchor($name)]] \
    [path_slack max $output] [path_slack min $output] [join $connections($name)]]
  if {$kind eq "flop"} {
    puts $record [format "flop %-16s data input: setup %s ps, hold %s ps; clock %s, scan input %s, %s" $name \
      [path_slack max [$inst getName]/D] [path_slack min [$inst getName]/D] [[[$inst findITerm CLK] getNet] getName] \
      [[[$inst findITerm SI] getNet] getName] [chain_place [$inst getName]]]
  }
}
foreach entry $moved {
  lassign $entry pin old new
  puts $record [format "moved %s from %s to %s: setup %s ps, hold %s ps, before %s" $pin $old $new \
    [path_slack max $pin] [path_slack min $pin] $slack_before($pin)]
}
set tap_lines {}
foreach gate $change {
  lassign $gate kind name sources
  foreach source $sources {
    if {[dict exists $taps $source]} {
      set net [tap_net $source [inst_center $taken($name)]]
      set driver [net_driver $net]
      lappend tap_lines [format "tap %-24s net %-12s driver %-34s at (%s, %s) um, %s um from %s" $source \
        [$net getName] [$driver getName] [um [lindex [inst_center $driver] 0]] [um [lindex [inst_center $driver] 1]] \
        [um [distance [inst_center $driver] [inst_center $taken($name)]]] [$taken($name) getName]]
    }
  }
}
puts $record [join [lsort -unique $tap_lines] \n]
foreach name $rerouted {
  set before [expr {[info exists length_before($name)] ? [um $length_before($name)] : "none"}]
  puts $record "rerouted $name [um [net_length [find_net $name]]] um, before $before"
}
puts $record "routing rule markers $markers"
puts $record "worst setup before [sta::format_time $setup_before 1] ps, after\
  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $record "worst hold before [sta::format_time $hold_before 1] ps, after [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $record

# Spares taken and left
# Each taken spare with its cluster, place and the wire of each of its nets, then the free spares of every
# cluster.
set record [open $eco_reports/spares_taken.rpt w]
puts $record "# spare cluster master x_um y_um gate: net wire_um for each pin"
foreach name $names {
  set inst $taken($name)
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName] [um [net_length $net]]"
    }
  }
  puts $record [format "taken %-18s %s %-20s %6s %6s %-16s %s" [$inst getName] [dict get $cluster_of [$inst getName]] \
    [[$inst getMaster] getName] [um [lindex $location 0]] [um [lindex $location 1]] $name [join $nets {, }]]
}
set left_total 0
foreach cluster $clusters {
  set cluster_name [lindex $cluster 0]
  set left {}
  dict for {kind cells} $free {
    set count [llength [lsearch -all -glob [lmap inst $cells {$inst getName}] spare_${cluster_name}_*]]
    if {$count > 0} {
      lappend left "$kind $count"
      incr left_total $count
    }
  }
  puts $record "left $cluster_name [lindex $cluster 1] ([um [lindex $cluster 2]], [um [lindex $cluster 3]]) um: [join $left {, }]"
}
set before_total [tcl::mathop::+ {*}[dict values $free_before]]
puts $record "spares taken [llength $names], left $left_total of $before_total free before the change"
close $record

foreach name $names {
  set output [$taken($name) getName]/[expr {$kind_of($name) eq "flop" ? "QN" : "Y"}]
  report_checks -path_delay min_max -through [get_pins $output] -format full -fields {slew capacitance} \
    >> $eco_reports/eco_paths.rpt
}
print_file $eco_reports/eco.rpt
print_file $eco_reports/spares_taken.rpt
