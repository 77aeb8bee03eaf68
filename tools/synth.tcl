# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS LIBRARIES SOURCES..
lassign $argv top out_dir sdc threads libraries
set sources [lrange $argv 5 end]
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
foreach library $libraries { read_liberty $library }

# Plain flops must have a scan twin (DFFHQNx* to SDFHx*), so DFFHQx4, the asynchronous flop, the falling-edge
# flops and latches stay out. Scan flops arrive in layout. The weak x1p and xp cells are barred as in the kit's
# own flow, whose router has trouble reaching their pins.
set_dont_use {DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN RULES
# Registers pair by name with the RTL for sign-off and equivalence, and hold the RTL's polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated through their wrapper and must stay as written.
# Registers are passed over by their tag ($_DFF_P_ and the like), which has no library cell yet.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string first {$} [get_full_name $cell]] >= 0} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
# High effort also builds at the default effort and keeps the better netlist, which on this design is worth
# its extra minute.
synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage >> $out_dir/area.rpt
write_register_record $out_dir/registers.tsv

# Cells and area by unit, taken from the first level of each instance name
set units {}
set unit_area {}
set unit_flops {}
set slvt 0
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name "./"] 0]
    if {![string match u_* $unit]} { set unit top }
    set area [get_property $cell area]
    dict incr units $unit
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    set lib_cell [get_name [get_property $cell liberty_cell]]
    if {[string match *_SL $lib_cell]} { incr slvt }
    if {![dict exists $unit_flops $unit]} { dict set unit_flops $unit 0 }
    if {[string match DFF* $lib_cell]} { dict incr unit_flops $unit }
    incr total
}
# Worst setup slack at the data pins of each unit's registers, by ideal clocks and before repair
set unit_slack {}
foreach pin [all_registers -data_pins] {
    set unit [lindex [split [get_full_name $pin] "./"] 0]
    if {![string match u_* $unit]} { set unit top }
    set slack [get_property $pin slack_max]
    if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} { dict set unit_slack $unit $slack }
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s %8s %12s %12s" unit cells flops area_um2 slack_ps]
foreach unit [lsort [dict keys $units]] {
    set slack -
    if {[dict exists $unit_slack $unit] && [dict get $unit_slack $unit] < 1e29} {
        set slack [format %.0f [dict get $unit_slack $unit]]
    }
    puts $report [format "%-16s %8d %8d %12.1f %12s" $unit [dict get $units $unit] [dict get $unit_flops $unit] \
        [dict get $unit_area $unit] $slack]
}
set slvt_share [expr {100.0 * $slvt / $total}]
puts $report [format "%-16s %8d" total $total]
puts $report [format "slvt_cells %d of %d, %.1f%%" $slvt $total $slvt_share]
close $report

# The specification allows SLVT in at most 32% of cells
if {$slvt_share > 32.0} { error [format "SLVT share %.1f%% is over 32%%" $slvt_share] }
