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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set report [open [stage_report summary] w]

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

# PARASITICS OF THE ROUTED LAYOUT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)]_start.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts $report "before the ECO"
puts $report [slack_line slow]
puts $report [slack_line fast]

# Every cell's master and place, to find what the repair touches.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Unchanged cells are locked, so that legalizing moves only new and resized ones.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# ECO_HOLD_MARGIN, where set (not in the base layout), replaces the hold margin for this repair alone.
repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_unit_groups
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [stage_report drc] -or_seed $::env(DRT_SEED) -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# REPORT
# Cells of the start that are gone, fillers left out, since the fill is placed anew.
set removed 0
dict for {name entry} $cells {
  if {![string match FILLER* [lindex $entry 0]] && [$block findInst $name] eq "NULL"} { incr removed }
}
puts $report "\ncells added $added, resized or moved $changed, removed $removed; nets routed again [dict size $touched]"
puts $report "router violations: $violations"
write_db [file rootname $::env(OUT_DB)].odb.part
write_def [file rootname $::env(OUT_DB)].def.part
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT_DB)].spef
read_spef -corner slow [file rootname $::env(OUT_DB)].spef
read_spef -corner fast [file rootname $::env(OUT_DB)].spef
puts $report "\nafter the ECO"
puts $report [slack_line slow]
puts $report [slack_line fast]
puts $report "threads $::env(THREADS), run time [expr {[clock seconds] - $start}] s"
close $report

file rename -force [file rootname $::env(OUT_DB)].def.part $::env(OUT_DEF)
file rename -force [file rootname $::env(OUT_DB)].odb.part $::env(OUT_DB)
