# Scan flop swap
# Every flop of the slice goes on a chain. The kit's scan flops have no twin of a flop with Q, with
# an asynchronous set or reset, or of a latch, so synthesis must leave none of those.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_error "port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFFASRH|DFFHQx|DFFLQx|DHL|DLL)} $name]} {
    flow_error "[$inst getName] is a $name, which has no scan flop in the kit"
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    continue
  }

  # odb swaps masters only between cells of equal pins, so the flop is made anew under its own
  # name and takes over the nets of the old one.
  set scan_master [$db findMaster SDF${edge}${size}_$suffix]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
