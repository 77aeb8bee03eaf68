source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

# The router needs the timing views and constraints. Without them it put 77%
# of the wire on M2 and M3 and left 537,452 violations after its first
# start; with them the same global route closed in five iterations.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
# The kit's fast XOR and XNOR views lack an arc group of the slow ones, which the timer passes by.
suppress_message STA 1122
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DETAILED ROUTE
# The platform has no antenna rules, so no repair round follows.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc [stage_report drc] -or_seed $::env(DRT_SEED) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]

# REPORT
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set report [open [stage_report summary] w]
puts $report "router violations: $violations"
puts $report "signal nets without wires: $unrouted"
puts $report "threads $::env(THREADS), seed $::env(DRT_SEED), run time [expr {[clock seconds] - $start}] s"
close $report
if {$unrouted} { error "route: $unrouted nets are left without wires" }

write_checkpoint
