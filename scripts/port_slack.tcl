source [file join [file dirname [info script]] timing_session.tcl]

# CLOCK ARRIVALS
# The mean arrival of each clock's registers, and the late and early arrival of the register that the budgets
# count from, as the constraints picked it.
set report [open $out/port_slack_${mode}_$corner.txt w]
foreach clock [lsort [setting PATHS_CLOCKS]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    fail "$clock: [dict size $means] corners measured, one expected"
  }
  puts $report "mean $name [format %.4f [expr {[lindex [dict values $means] 0] * 1e12}]]"
  set reference [lindex [at_mean_arrival $clock] 3]
  puts $report [format "reference %s %s %.4f %.4f" $name [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

# PORT SLACK
# The worst setup and hold slack through every clocked port and edge, in the kit's time unit (ps).
set count 0
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  foreach port [lsort [lmap port $ports { get_full_name $port }]] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property [get_ports $port] slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        puts $report [format "slack %s %s %s %s %.4f" $direction $port $edge $side $slack]
        incr count
      }
    }
  }
}
close $report
puts "PORT SLACK DONE $count"
