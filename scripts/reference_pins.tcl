source [file join [file dirname [info script]] timing_session.tcl]

# CLOCK ARRIVALS
# The mean rising arrival of each port clock's registers and each register's own, as sign-off's port budgets
# measure them in this session's corner.
set report [open $out/arrivals_${mode}_$corner.txt w]
foreach clock [lsort [setting PATHS_CLOCKS]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    fail "$clock: [dict size $means] corners measured, one expected"
  }
  puts $report "mean $name [lindex [dict values $means] 0]"
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      puts $report "pin $name [get_full_name $pin] [lindex [dict values [dict get $rising $name]] 0]"
    }
  }
}
close $report
puts "REFERENCE DONE"
