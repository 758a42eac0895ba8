source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_3_eco_place.odb
if {![grt::have_routes]} {
  error "5_3_eco_place.odb holds no global routes"
}
set block [ord::get_db_block]

# NEIGHBOURS OF THE CHANGES
# The router can lose every access point of a pin next to a new or moved
# cell while it rips up the old wires around it (DRT-1231), and stops. A
# cell whose signal nets all lost their wires in the repair is new, resized
# or moved, so every signal net with a pin within 1 um of such a cell is
# opened as well. Areas are binned 1 um wider still, since a cell is looked
# up by its lower left corner.
set margin [expr {1 * [$block getDbUnitsPerMicron]}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set areas {}
foreach inst [$block getInsts] {
  set signals 0
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr signals
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$signals == 0 || $wired > 0} continue
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
array set binned {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend binned($i,$j) $area
    }
  }
}
set opened 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if {![info exists binned($key)]} continue
  set near 0
  foreach area $binned($key) {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr opened
    }
  }
}
puts "opened $opened more nets next to [llength $areas] changed cells"

# DETAILED ROUTE
# A session of its own, apart from the repair's timer and estimates. Nets
# that kept their wires stay as they are, and the opened ones are routed
# along their global routes. Should the router still stop on a pin without
# an access point, that pin's net is opened too and the route is run again.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc $report_dir/eco_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose 1
  } message]} break
  # The pin is named only in the log.
  set pin_name ""
  set handle [open $flow_dir/logs/5_3_eco_route.log r]
  foreach line [split [read $handle] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $handle
  if {$attempt >= 3 || $pin_name eq ""} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$message (pin not found)"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route attempt $attempt stopped at $pin_name, its net is opened"
}
set minutes [expr {([clock seconds] - $start) / 60.0}]
write_db $flow_dir/5_3_eco.odb

if {![design_is_routed]} {
  file delete $flow_dir/5_3_eco.odb
  error "nets are left unrouted"
}

# REPORTS
set handle [open $report_dir/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set report [open $report_dir/eco_route.txt w]
puts $report [format "nets opened      %d next to %d changed cells" $opened [llength $areas]]
puts $report [format "detailed route   %.1f min on %d threads, %d attempts" $minutes $::env(THREADS) $attempt]
puts $report "drc violations   $violations"
close $report
if {$violations > 0} {
  file delete $flow_dir/5_3_eco.odb
  error "$violations routing violations after the ECO"
}
