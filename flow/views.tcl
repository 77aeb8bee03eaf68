source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
set views [env_or VIEWS_DIR build/views]
file mkdir $views
set name $::env(DESIGN_NAME)

foreach file $::env($libraries) { read_liberty $file }
# The kit's fast XOR and XNOR views lack an arc group of the slow ones, which the timer passes by.
suppress_message STA 1122
read_db $::env(IN_DB)

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell of the clock port would be counted into every arc of the model, so the views are
# written from the functional constraints with the flow file inlined and its set_driving_cell lines left out.
set constraints {}
set handle [open constraints/func.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*source\s+constraints/flow.sdc} $line]} {
    set flow [open constraints/flow.sdc]
    foreach flow_line [split [read $flow] "\n"] {
      if {![regexp {^\s*set_driving_cell} $flow_line]} { lappend constraints $flow_line }
    }
    close $flow
  } else {
    lappend constraints $line
  }
}
close $handle
set sdc $views/$name.sdc
set handle [open $sdc w]
puts $handle [join $constraints "\n"]
close $handle
if {[regexp -line {^\s*set_driving_cell} [join $constraints "\n"]]} { error "views: a set_driving_cell line is left in $sdc" }

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(IN_DB)].spef

# TIMING MODEL
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$name.v
  file copy -force [file rootname $::env(IN_DB)].spef $views/$name.spef
}
