# Worst setup path of each timing class on one layout stage at SS, for the closure records of a speed grade.
# Environment: IN_DB (a stage's database), SDC (the layout constraints), CLASS_REPORT (output file),
# CLASS_PROPAGATED (1 once the clock tree is built: propagated clocks, else ideal clocks), and the flow's
# settings. Wires are estimated from the placement, as the placement step itself times them.
source [file join [file dirname [info script]] .. flow lib common.tcl]
set_thread_count $::env(THREADS)

read_timing_views
suppress_message STA 1122
read_db $::env(IN_DB)
set propagated [env_or CLASS_PROPAGATED 0]
if {$propagated} { set ::clock_tree_built 1 }
read_constraints
if {$propagated} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

proc named {prefix cells} {
  lmap cell $cells { if {![string match $prefix [get_full_name $cell]]} continue; set cell }
}
proc data_pins {cells} {
  lmap pin [get_pins -of_objects $cells] { if {[get_property $pin lib_pin_name] ne "D"} continue; set pin }
}

set registers [all_registers -cells]
set macros [get_cells -filter "ref_name =~ fakeram7_*"]
set macro_inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "clk"} continue; set pin }]
set merge [named u_merge.* $registers]
set run_ends [named u_prefetch.*request_end* $registers]
if {![llength $run_ends] || ![llength $merge] || ![llength $macro_inputs]} {
  error "class paths: a class has no registers or pins (run ends [llength $run_ends], merge [llength $merge], SRAM inputs [llength $macro_inputs])"
}

# The classes of the speed grade's closure, the scan enable (timed in the layout constraints alone), the worst
# path between registers, then the worst path of all.
set classes [list \
  "prefetch run-end registers" [list -to [data_pins $run_ends]] \
  "merge-node loop" [list -from $merge -to [data_pins $merge]] \
  "SRAM input pins" [list -to $macro_inputs] \
  "transmit outputs" [list -to [get_ports tx_t* -filter "direction == output"]] \
  "host inputs" [list -from [get_ports host_t* -filter "direction == input"]] \
  "scan enable tree" [list -from [get_ports scan_en]] \
  "register to register" [list -from $registers -to [all_registers -data_pins]] \
  "all" {}]

set out [open $::env(CLASS_REPORT) w]
puts $out "# worst setup path by class at SS, [file tail $::env(IN_DB)], clocks [expr {$propagated ? {propagated} : {ideal}}], wires estimated from the placement"
puts $out [format "%-28s %9s  %s" class slack_ps "startpoint -> endpoint"]
foreach {name ends} $classes {
  set path [lindex [find_timing_paths -path_delay max {*}$ends -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "class paths: no path for $name" }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-28s %9.1f  %s -> %s" $name [get_property $path slack] $start $end]
}
set vt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr vt $flavor }
}
foreach flavor {R L SL} { if {![dict exists $vt $flavor]} { dict set vt $flavor 0 } }
set cells [tcl::mathop::+ {*}[dict values $vt]]
puts $out [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% (tap and fill cells counted)" $cells \
  [expr {100.0 * [dict get $vt R] / $cells}] [expr {100.0 * [dict get $vt L] / $cells}] \
  [expr {100.0 * [dict get $vt SL] / $cells}]]
close $out
puts "CLASS PATHS DONE"
