source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
# The kit's fast XOR and XNOR views lack an arc group of the slow ones, which the timer passes by.
suppress_message STA 1122
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set report [open [stage_report summary] w]

proc captured {args} {
  with_output_to_variable text { uplevel 1 $args }
  return $text
}

proc slack_line {scene} {
  foreach object [sta::scenes] {
    if {[$object name] eq $scene} { set scene_object $object }
  }
  format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]
}

# Overflow from the total row of the router's final congestion report.
proc route_overflow {text} {
  set rows [regexp -all -inline {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
  if {![llength $rows]} { error "groute: the router's congestion report was not found in its output" }
  return [lindex $rows end]
}

# Edges over their real track count, as against the capacity kept back for detailed routing.
proc edges_short {text} {
  set counts [regexp -all -inline {(\d+) edges short of tracks} $text]
  if {![llength $counts]} { return 0 }
  return [lindex $counts end]
}

# An incremental route prints a congestion report only where edges stay over capacity.
proc incremental_overflow {text} {
  if {[regexp {GRT-0096\] Final congestion report} $text]} { return [route_overflow $text] }
  return 0
}

# GLOBAL ROUTE
# M1 carries the cells' own pins and rails, and wires there short to them (55,129 router violations in a trial).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [stage_report congestion]
set rounds [list -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)]
set routed [expr {![catch {tee -variable route_log [list global_route -congestion_report_file $congestion {*}$rounds -verbose]} message]}]
if {!$routed} {
  puts $report "global route stopped: $message"
  tee -variable route_log [list global_route -congestion_report_file $congestion {*}$rounds -allow_congestion -verbose]
}
set overflow [route_overflow $route_log]
set first_log $route_log
puts $report "global route overflow: $overflow tracks, layer adjustments $::env(GRT_LAYER_ADJUSTMENT)"
estimate_parasitics -global_routing
puts $report "\nbefore repair"
puts $report [slack_line slow]
puts $report [slack_line fast]

# REPAIR ON GLOBAL ROUTES
# Repairs move cells, so the nets they touch are routed again in one incremental session.
set before [llength [$block getInsts]]
if {$routed} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  join_unit_groups
  detailed_placement
  tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion]
  set overflow [expr {max($overflow, [incremental_overflow $route_log])}]
  estimate_parasitics -global_routing
}
set added [expr {[llength [$block getInsts]] - $before}]

# REPORT
puts $report "\nafter repair: $added cells added, overflow $overflow tracks"
puts $report [slack_line slow]
puts $report [slack_line fast]
puts $report [captured report_design_area]
puts $report "instances [llength [$block getInsts]], threads $::env(THREADS), run time [expr {[clock seconds] - $start}] s"

# Detailed routing starts only from a global route without overflow and with timing in reach.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set faults {}
# An overflow of a few tracks over the kept-back capacity, with every edge still holding free tracks, is left
# to detailed routing; an edge short of real tracks is not.
set short [expr {max([edges_short $route_log], [edges_short $first_log])}]
if {$short > 0} { lappend faults "$short gcell edges short of tracks" }
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} { lappend faults "overflow of $overflow tracks" }
if {$setup_slack < $::env(GRT_SETUP_LIMIT)} { lappend faults "setup slack [format %.1f $setup_slack] ps" }
if {$hold_slack < $::env(GRT_HOLD_LIMIT)} { lappend faults "hold slack [format %.1f $hold_slack] ps" }
puts $report "\nverdict: [expr {[llength $faults] ? [join $faults {, }] : {ready for detailed routing}}]"
close $report
if {[llength $faults]} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "groute: [join $faults {, }]; see [stage_report summary]"
}

write_guides [file rootname $::env(OUT_DB)].guide
write_checkpoint
