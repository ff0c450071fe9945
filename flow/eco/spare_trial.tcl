# Trial of the 2.2 change on a routed 2.0 layout, with each gate at a spare cluster place of the 2.1 plan
set level $::env(TRIAL_LEVEL)
if {$level eq "slice"} {
  source $::env(FLOW_DIR)/setup.tcl
} else {
  set corners ss
  source flow/oct_top/setup.tcl
  source flow/oct_top/figures.tcl
}
source $::env(FLOW_COMMON)/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# Timing before
read_spef $::env(TRIAL_SPEF_IN)
if {$level eq "slice"} {
  set ::clock_tree_built 1
  read_slice_constraints
  read_spef $::env(TRIAL_SPEF_IN)
} else {
  read_tree_constraints
}
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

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

# Change
# A gate is a kind, a name and its inputs in pin order. An input is a tap with its polarity, another gate of
# the change, or moved:KEY, the register input that the gate takes over, whose old net it then reads.
# The slice's flag is set by a counted error drop, kept unless cleared, and cleared by the core reset:
#   error_seen_next = !reset & (error_event | error_seen & !clear)
#   error_event = !malformed & (tag_mismatch | out_of_window | duplicate | overrun)
#   clear = serve & write & address == SLICE_STATUS & write_data[3]
# and it joins bit 3 of the read word at SLICE_STATUS, which reads 0 in 2.0. At the top, ID is read through
# the local branch of rdata's input, where bit 0 of the address case loses the ID term and bit 1 gains it. The
# slice read data, the late arrival at rdata, keeps its path.
set changes(slice) {
  {nand2 error_early {tag_mismatch:complement out_of_window:complement}}
  {nand2 error_late {duplicate:complement overrun:complement}}
  {oai21 error_event_n {error_early error_late malformed:complement}}
  {or2 status_write_n {serve_write:complement status_address:complement}}
  {nor2 error_clear {status_write_n write_data3:complement}}
  {oa21 error_kept_n {error_seen_n error_clear error_event_n}}
  {nor2 error_next {reset:true error_kept_n}}
  {flop error_seen_n {error_next}}
  {oa21 read_data3_n {status_address:complement error_seen_n moved:read_data3}}
}
set changes(top) {
  {and2 id_bit0 {moved:local_word0 id_address:complement}}
  {ao21 id_bit1 {local_top:true id_address:true moved:local_branch1}}
}
set change $changes($level)

# Spare kinds
# Masters and counts of one cluster of the 2.1 plan
set masters {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R xnor2 XNOR2x2_ASAP7_75t_R buf BUFx4_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}
set cluster_mix {nand2 2 nor2 2 inv 2 and2 1 or2 1 ao21 1 oa21 1 aoi21 1 oai21 1 xnor2 1 buf 1 flop 2}
set input_pins {nand2 {A B} nor2 {A B} and2 {A B} or2 {A B} xnor2 {A B} inv A buf A ao21 {A1 A2 B}
  oa21 {A1 A2 B} aoi21 {A1 A2 B} oai21 {A1 A2 B} flop D}

# Taps
# Lines of flow/eco/spare_trial_taps.py: each tap net with its polarity, and the pins that the change moves.
set taps [dict create]
set moves [dict create]
set channel [open $::env(TRIAL_TAPS)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    tap {
      lassign $line - key net - - polarity
      dict lappend taps $key:$polarity $net
    }
    pin {
      lassign $line - key inst pin net
      dict lappend moves $key [list $inst $pin $net]
    }
  }
}
close $channel
dict for {key entries} $moves {
  foreach entry $entries {
    set pin [join [lrange $entry 0 1] /]
    set slack_before($pin) "setup [path_slack max $pin] ps, hold [path_slack min $pin] ps"
  }
}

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

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# The tap net of a key and polarity whose driver is nearest to a place
proc tap_net {source place} {
  if {![dict exists $::taps $source]} {
    flow_error "no tap $source in $::env(TRIAL_TAPS)"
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

# Moved pins of a key, which must all read one net
proc moved_pins {key} {
  if {![dict exists $::moves $key]} {
    flow_error "no pins moved by $key in $::env(TRIAL_TAPS)"
  }
  set nets [lsort -unique [lmap entry [dict get $::moves $key] {lindex $entry 2}]]
  if {[llength $nets] != 1} {
    flow_error "the pins of $key read [llength $nets] nets"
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
  return $pins
}

# Cluster places
# The places that the 2.1 spare stage wrote where they exist; else the plan's grid of about 20 um over the
# standard-cell area, with one place at mid-height in front of each macro's pin edge.
set clusters {}
if {[info exists ::env(TRIAL_CLUSTERS)] && [file exists $::env(TRIAL_CLUSTERS)]} {
  set channel [open $::env(TRIAL_CLUSTERS)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "cluster"} {
      lassign $line - name kind x y
      lappend clusters [list $name $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  close $channel
  set cluster_source $::env(TRIAL_CLUSTERS)
} else {
  set pitch [expr {20 * $dbu}]
  set core [$block getCoreArea]
  set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set index 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set inside 0
      foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend clusters [list [format c%02d $index] grid $x $y]
        incr index
      }
    }
  }
  if {$level eq "slice"} {
    foreach box $blocks {
      lappend clusters [list [format c%02d $index] channel [expr {[$box xMin] - 4 * $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr index
    }
  }
  set cluster_source "planned grid, 20 um"
}
puts "[llength $clusters] cluster places from $cluster_source"
foreach cluster $clusters {
  set free([lindex $cluster 0]) $cluster_mix
}

proc nearest_cluster {place {kind ""}} {
  set best ""
  foreach cluster $::clusters {
    lassign $cluster name - x y
    if {$kind ne "" && [dict get $::free($name) $kind] == 0} {
      continue
    }
    set gap [distance [list $x $y] $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $cluster $gap]
    }
  }
  return $best
}

# Gate places
# Each gate starts at the mean of the pins that it connects to, found again a few times so that gates that
# see only each other settle between the taps. It then takes the nearest cluster with a free cell of its kind.
set names [lmap gate $change {lindex $gate 1}]
set start {0 0}
foreach gate $change {
  foreach source [lindex $gate 2] {
    if {[dict exists $taps $source]} {
      set start [inst_center [net_driver [find_net [lindex [dict get $taps $source] 0]]]]
    }
  }
}
foreach name $names {
  set place($name) $start
}
foreach round {1 2 3 4 5 6} {
  foreach gate $change {
    lassign $gate kind name sources
    set points {}
    foreach source $sources {
      if {[string match moved:* $source]} {
        foreach iterm [moved_pins [string range $source 6 end]] {
          lappend points [inst_center [$iterm getInst]]
        }
      } elseif {[lsearch -exact $names $source] >= 0} {
        lappend points $place($source)
      } else {
        lappend points [inst_center [net_driver [tap_net $source $place($name)]]]
      }
    }
    foreach other $change {
      if {[lsearch -exact [lindex $other 2] $name] >= 0} {
        lappend points $place([lindex $other 1])
      }
    }
    set place($name) [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] \
      / double([llength $points]))}] [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] \
      / double([llength $points]))}]]
  }
}
foreach gate $change {
  lassign $gate kind name
  set anchor($name) $place($name)
  lassign [nearest_cluster $place($name) $kind] cluster
  if {$cluster eq ""} {
    flow_error "no cluster has a free $kind for $name"
  }
  lassign $cluster cluster_name - x y
  dict incr free($cluster_name) $kind -1
  set taken($name) $cluster_name
  set place($name) [list $x $y]
}

# Each gate then moves to the cluster with a free cell of its kind that gives the least wire to the places of
# its taps and of the gates that it connects to, until no gate moves.
proc connection_points {name} {
  set points {}
  foreach gate $::change {
    lassign $gate kind other sources
    if {$other eq $name} {
      foreach source $sources {
        if {[string match moved:* $source]} {
          foreach iterm [moved_pins [string range $source 6 end]] {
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

for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach gate $change {
    lassign $gate kind name
    set points [connection_points $name]
    set best ""
    foreach cluster $clusters {
      lassign $cluster cluster_name - x y
      if {$cluster_name ne $taken($name) && [dict get $free($cluster_name) $kind] == 0} {
        continue
      }
      set length [tcl::mathop::+ 0 {*}[lmap point $points {distance $point [list $x $y]}]]
      if {$best eq "" || $length < [lindex $best 1] - 1} {
        set best [list $cluster_name $length $x $y]
      }
    }
    lassign $best cluster_name - x y
    if {$cluster_name ne $taken($name)} {
      dict incr free($taken($name)) $kind
      dict incr free($cluster_name) $kind -1
      set taken($name) $cluster_name
      set place($name) [list $x $y]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Cells
remove_fillers
global_route -start_incremental
set touched_nets {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
foreach gate $change {
  lassign $gate kind name
  set master [[ord::get_db] findMaster [dict get $masters $kind]]
  set inst [odb::dbInst_create $block $master trial_$name]
  lassign $place($name) x y
  set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block trial_$name]
  [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Y"}]] connect $output
  lappend touched_nets $output
}

# Legal places
# Every cell of 2.0 is locked, so the placer moves only the change's cells to free sites near their places.
foreach inst [$block getInsts] {
  if {![string match trial_* [$inst getName]]} {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status([$inst getName])]} {
    $inst setPlacementStatus $status([$inst getName])
  }
}

# Connections
# Each tap input takes the net of its key and polarity whose driver is nearest to the gate.
set moved {}
foreach gate $change {
  lassign $gate kind name sources
  set inst [$block findInst trial_$name]
  set center [inst_center $inst]
  foreach source $sources pin [dict get $input_pins $kind] {
    if {[string match moved:* $source]} {
      set pins [moved_pins [string range $source 6 end]]
      set net [[lindex $pins 0] getNet]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect [$block findNet trial_$name]
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] trial_$name"
      }
    } elseif {[lsearch -exact $names $source] >= 0} {
      set net [$block findNet trial_$source]
    } else {
      set net [tap_net $source $center]
    }
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
    lappend connections($name) "$pin=[$net getName]"
  }
}

# Clock and scan pins of the flop
# The spare flops of 2.1 hang on the tree and sit on a chain with their data input tied low. Here the flop
# takes the clock and scan enable nets of the nearest flop, and its own output as scan input.
foreach gate $change {
  lassign $gate kind name
  if {$kind ne "flop"} {
    continue
  }
  set flop [$block findInst trial_$name]
  set nearest ""
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [string match SDF* [[$inst getMaster] getName]]} {
      set gap [distance [inst_center $inst] [inst_center $flop]]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list $inst $gap]
      }
    }
  }
  set neighbour [lindex $nearest 0]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    lappend touched_nets $net
    lappend connections($name) "$pin=[$net getName]"
  }
  [$flop findITerm SI] connect [$block findNet trial_$name]
}
global_connect

# Routing of the touched nets
# Only the nets whose pins changed lose their wires. The router routes them again and leaves the rest.
set rerouted [lsort -unique [lmap net $touched_nets {$net getName}]]
foreach name $rerouted {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
if {$level eq "top"} {
  set htree_root_nets [htree_nets root]
  set htree_leg_nets [htree_nets leg]
  run_hook oct_top_htree
}
detailed_route -output_drc $trial_dir/route_drc.rpt -verbose 1
if {$level eq "slice"} {
  filler_placement {DECAP* FILLER*}
} else {
  place_fillers
}
global_connect
drt::check_drc -output_file $trial_dir/final_drc.rpt
set channel [open $trial_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
write_db $trial_dir/trial.odb
write_verilog -remove_cells [get_lib_cells {*/TAPCELL_* */FILLER* */DECAP*}] $trial_dir/trial.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $trial_dir/trial.spef
read_spef $trial_dir/trial.spef
if {$level eq "slice"} {
  read_slice_constraints
  read_spef $trial_dir/trial.spef
} else {
  read_tree_constraints
}

# Record

set record [open $trial_dir/trial.rpt w]
puts $record "level $level"
puts $record "clusters [llength $clusters] from $cluster_source"
foreach gate $change {
  lassign $gate kind name
  set inst [$block findInst trial_$name]
  set cluster_place [lrange [lsearch -inline -index 0 $clusters $taken($name)] 2 3]
  set output [expr {$kind eq "flop" ? "trial_$name/QN" : "trial_$name/Y"}]
  puts $record [format "gate %-16s %-6s %-22s cluster %s at (%s, %s) um, placed %s um from it, %s um from its pins;\
    setup %s ps, hold %s ps; %s" $name $kind [[$inst getMaster] getName] $taken($name) \
    [um [lindex $cluster_place 0]] [um [lindex $cluster_place 1]] [um [distance [inst_center $inst] $cluster_place]] \
    [um [distance $anchor($name) $cluster_place]] [path_slack max $output] [path_slack min $output] \
    [join $connections($name)]]
  if {$kind eq "flop"} {
    puts $record [format "flop %-16s data input: setup %s ps, hold %s ps" $name [path_slack max trial_$name/D] \
      [path_slack min trial_$name/D]]
  }
}
foreach entry $moved {
  lassign $entry pin old new
  puts $record [format "moved %s from %s to %s: setup %s ps, hold %s ps, before %s" $pin $old $new \
    [path_slack max $pin] [path_slack min $pin] $slack_before($pin)]
}
foreach cluster $clusters {
  set name [lindex $cluster 0]
  set used {}
  dict for {kind count} $cluster_mix {
    set taken_count [expr {$count - [dict get $free($name) $kind]}]
    if {$taken_count > 0} {
      lappend used "$kind $taken_count"
    }
  }
  if {[llength $used] > 0} {
    puts $record "cluster $name ([um [lindex $cluster 2]], [um [lindex $cluster 3]]) um gives [join $used {, }]"
  }
}
foreach gate $change {
  lassign $gate kind name sources
  foreach source $sources {
    if {[dict exists $taps $source]} {
      set net [tap_net $source [inst_center [$block findInst trial_$name]]]
      lassign [nearest_cluster [inst_center [net_driver $net]]] cluster gap
      lappend tap_lines [format "tap %-24s net %-12s driver %-34s at (%s, %s) um, %s um from cluster %s" $source \
        [$net getName] [[net_driver $net] getName] [um [lindex [inst_center [net_driver $net]] 0]] \
        [um [lindex [inst_center [net_driver $net]] 1]] [um $gap] [lindex $cluster 0]]
    }
  }
}
puts $record [join [lsort -unique $tap_lines] \n]
foreach name $rerouted {
  set net [find_net $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  puts $record "rerouted $name [um $length] um"
}
puts $record "routing rule markers $markers"
puts $record "worst setup before [sta::format_time $setup_before 1] ps, after\
  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $record "worst hold before [sta::format_time $hold_before 1] ps, after [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $record
foreach gate $change {
  lassign $gate kind name
  set output [expr {$kind eq "flop" ? "trial_$name/QN" : "trial_$name/Y"}]
  report_checks -path_delay min_max -through [get_pins $output] -format full -fields {slew capacitance} \
    >> $trial_dir/paths.rpt
}
print_file $trial_dir/trial.rpt
