set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: port scan_en has no net"
}
set scan_enable_net [$scan_enable_port getNet]

# FLOP SWAP
# odb's swapMaster refuses masters with a different pin count (ODB-0045), so
# each flop is rebuilt under its own name with the same placement, nets and
# placement group.
# SI is tied to the flop's own QN net until stitching. A shared tie-low would
# be one net of several thousand pins that pulls the flops together in global
# placement, and the own QN adds no net at all.
set swapped {}
set unchained {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend unchained "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
  }

  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "scan swap: $name has no net on $pin"
    }
    dict set nets $pin [$iterm getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setOrigin {*}$origin
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  dict incr swapped SDFHx${drive}_ASAP7_75t_$vt
}

# REPORT
foreach entry $unchained {
  puts "scan swap: no scan twin, left out of the chains: $entry"
}
set total 0
set by_master {}
dict for {master count} $swapped {
  incr total $count
  lappend by_master "$master $count"
}
if {$total == 0} {
  error "scan swap: no DFFHQN flop found"
}
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/scan.txt w]
puts $report "scan swap: $total flops to scan flops ([join $by_master {, }]), [llength $unchained] flops without a scan twin left out"
close $report
