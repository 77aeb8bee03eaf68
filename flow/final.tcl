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

set block [ord::get_db_block]
set stem [file rootname $::env(OUT_DB)]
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

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
check_placement -verbose
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { error "final: $unconnected supply pins are on no net" }
drt::check_drc -output_file [stage_report drc]
set drc_handle [open [stage_report drc]]
set violations [regexp -all {violation type:} [read $drc_handle]]
close $drc_handle
set filled 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr filled }
}
puts $report "filler cells: $filled ($::env(FILL_CELLS))"
puts $report "supply pins on no net: $unconnected"
puts $report "router violations by the checker: $violations"

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches, and renamed once every report is out,
# so that a failed step leaves no database behind for make to take as done.
write_db $stem.odb.part
write_def $stem.def.part
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $stem.v
write_sdc $stem.sdc

# PARASITICS
# The platform's rules hold one model, so the slow and fast corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

# TIMING
puts $report ""
puts $report [slack_line slow]
puts $report [slack_line fast]
foreach scene {slow fast} {
  puts $report "\n$scene corner"
  puts $report [captured report_clock_latency -scenes $scene -digits 1]
  puts $report [captured report_clock_skew -setup -scenes $scene -digits 1]
  puts $report [captured report_clock_skew -hold -scenes $scene -digits 1]
}
puts $report [captured report_design_area]
puts $report "instances [llength [$block getInsts]], threads $::env(THREADS), run time [expr {[clock seconds] - $start}] s"
close $report

set paths [open [stage_report paths] w]
puts $paths [captured report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1]
puts $paths [captured report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1]
close $paths

file rename -force $stem.def.part $::env(OUT_DEF)
file rename -force $stem.odb.part $::env(OUT_DB)
