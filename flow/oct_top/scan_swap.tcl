# Scan flop swap of the top's own flops
# The kit's scan flops have no asynchronous clear, so the synchronizer stages keep their flops and
# stay off the chains. Every other flop of the top must have a scan twin.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_error "port scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASRH* $name]} {
    if {![regexp {_sync\.stage[12]} [$inst getName]]} {
      flow_error "[$inst getName] has an asynchronous clear but is no synchronizer stage"
    }
    lappend kept [$inst getName]
    continue
  }
  if {[regexp {^(DFFHQx|DFFLQx|DHL|DLL)} $name]} {
    flow_error "[$inst getName] is a $name, which has no scan flop in the kit"
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${size}_$suffix]
  if {$scan_master eq "NULL"} {
    flow_error "no scan flop SDF${edge}${size}_$suffix for [$inst getName]"
  }

  # odb swaps masters only between cells of equal pins, so the scan flop is made anew under the
  # same name, takes over the nets and rejoins the placement group of its station.
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops, kept [llength $kept] synchronizer stages"
