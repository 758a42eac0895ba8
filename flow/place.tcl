source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/3_pdn.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*}
set_routing_layers -signal M1-M7

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The floorplan's channel-mouth blockages end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The floorplan's regions have placed the lanes, the accumulator file and the
# drain. They are removed before legalization, because the detailed placer
# keeps every cell outside a group out of its region, which leaves no room
# there for repair, tree and hold buffers.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR
# Slew and capacitance keep a fifth in hand from here to global route. In
# run route-3, 78 pins that met the limit on estimated wires were up to 19%
# over it once extracted: lane input flops into the multiply fan-out, and scan
# hops between distant flops.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
detailed_placement -max_displacement $dpl_displacement
optimize_mirroring
check_placement -verbose
global_connect

# FLOW CHECKS
# The reset pins are bounded by set_max_delay alone and have no input delay,
# so check_setup lists them and the first stages of their synchronizers.
# Anything else that it lists stops the flow.
set setup_report $report_dir/place_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks > $setup_report
set expected {rst_n ring_rst_n u_core_reset.stage_1*/D u_ring_reset.stage_1*/D}
set unexpected {}
set handle [open $setup_report]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set known 0
  foreach pattern $expected {
    if {[string match $pattern $name]} { set known 1 }
  }
  if {!$known} { lappend unexpected $name }
}
close $handle
if {[llength $unexpected] > 0} {
  error "check_setup lists [llength $unexpected] unexpected items, first: [lrange $unexpected 0 9]"
}

# Every supply pin, new buffers included, is on VDD or VSS.
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are on no net"
}

# REPORTS
estimate_parasitics -placement
set report [open $report_dir/place.txt w]
puts $report "setup wns  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "setup tns  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report
report_worst_slack -max -digits 1 >> $report_dir/place.txt
report_tns -digits 1 >> $report_dir/place.txt
report_design_area >> $report_dir/place.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/place_setup.txt

write_db $flow_dir/4_place.odb
