source [file join [file dirname [info script]] timing_session.tcl]
set setup_count [setting PATHS_SETUP_COUNT]
set hold_count [setting PATHS_HOLD_COUNT]
set risk_paths [setting PATHS_RISKS]

# PATH TABLES
proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [unit_of [get_full_name [$pin instance]]]
}

proc ps {value} {
  format %.2f $value
}

# Combinational cells from launch to capture, the launching register or macro not counted.
proc path_row {side path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  set cells {}
  set buffers 0
  set units {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    set unit [unit_of $instance]
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
    if {[sta::pin_direction $pin] ne "output" || $instance eq $launch || $instance in $cells} {
      continue
    }
    lappend cells $instance
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property [$pin instance] ref_name]]} {
      incr buffers
    }
  }
  list $side [ps [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
    [pin_unit $start] [pin_unit $end] [llength $cells] $buffers [join $units >]
}

proc worst_paths {side count} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  set rows {}
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    lappend rows [path_row [expr {$side eq "max" ? "setup" : "hold"}] $path_end]
  }
  return $rows
}

set rows {}
if {$setup_count > 0} {
  lappend rows {*}[worst_paths max $setup_count]
}
if {$hold_count > 0} {
  lappend rows {*}[worst_paths min $hold_count]
}
if {[llength $rows] == 0} {
  fail "no path was found in $mode at $corner"
}
# Full reports of the worst path each way, with the clock paths
if {$setup_count > 0} {
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 2 \
    > $out/setup_${mode}_$corner.rpt
}
if {$hold_count > 0} {
  report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 2 \
    > $out/hold_${mode}_$corner.rpt
}

set handle [open $out/paths_${mode}_$corner.tsv w]
foreach row $rows {
  puts $handle [join [linsert $row 0 $mode $corner] \t]
}
close $handle

# PLAN RISKS
# The worst path of each timing risk that the plan names, found by the units and pins at its ends.
# Register ends are functional data pins, since scan hops have rows of their own above.
proc cells_named {prefix cells} {
  lmap cell $cells { if {[string first $prefix [get_full_name $cell]] != 0} continue; set cell }
}

proc data_pins {cells} {
  lmap pin [get_pins -of_objects $cells] { if {[get_property $pin lib_pin_name] ne "D"} continue; set pin }
}

set registers [all_registers -cells]
set macros [get_cells -filter "ref_name =~ fakeram7_*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_inputs [lmap pin $macro_inputs { if {[get_property $pin lib_pin_name] eq "clk"} continue; set pin }]
set merge [cells_named u_merge. $registers]
set prefetch [cells_named u_prefetch. $registers]
set bank_returns [cells_named u_xbar.bank_ret_ $registers]
set leaf_returns [cells_named u_xbar.leaf_ret_ $registers]
set risks [list \
  "merge node compare" [list -from $merge -to [data_pins $merge]] \
  "merge node pop" [list -from $merge -to [data_pins $prefetch]] \
  "crossbar return" [list -from $bank_returns -to [data_pins $leaf_returns]] \
  "host port inputs" [list -from [get_ports host_t* -filter "direction == input"]] \
  "transmit port outputs" [list -to [get_ports tx_t* -filter "direction == output"]] \
  "SRAM input pins" [list -to $macro_inputs] \
  "SRAM read data" [list -from $macros]]

set handle [open $out/risks_${mode}_$corner.tsv w]
foreach {risk ends} [expr {$risk_paths ? $risks : {}}] {
  foreach side {max min} count [list $setup_count $hold_count] {
    if {$count == 0} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay $side {*}$ends -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
      fail "no path for $risk in $mode at $corner"
    }
    puts $handle [join [list $mode $corner $risk {*}[path_row [dict get {max setup min hold} $side] $path_end]] \t]
  }
}
close $handle

# CLOCK TREE BY GATED BRANCH
# Forward from each clock port through buffers and inverters. A clock gate starts a branch of its own,
# and every other load is a sink of the branch it hangs on.
set block [ord::get_db_block]
set branches {}
set queue {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    lappend queue [list [$bterm getNet] [get_full_name $clock]]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net branch
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    set name [$instance getName]
    if {[string match ICG* $master]} {
      set next $name
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next $branch
    } else {
      set kind [expr {[[$instance getMaster] isBlock] ? "macro" : "register"}]
      dict lappend branches $branch [list [$iterm getName] $kind]
      continue
    }
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}

set handle [open $out/tree_${mode}_$corner.tsv w]
dict for {branch sinks} $branches {
  set arrivals {}
  set macros 0
  set units {}
  foreach sink $sinks {
    lassign $sink name kind
    dict incr units [unit_of $name]
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      fail "$name matches [llength $pin] pins"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at $name"
    }
    lappend arrivals $arrival
    if {$kind eq "macro"} {
      incr macros
    }
  }
  set total [tcl::mathop::+ {*}$arrivals]
  set mean [expr {$total / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $handle [join [list $mode $corner $branch [llength $sinks] $macros [ps $mean] [ps $high] [ps [expr {$high - $low}]] \
    [join [lmap {unit count} $units { string cat $unit : $count }] " "]] \t]
}
close $handle

# CROSS-CHECK
# The worst slack over every endpoint, which sign-off quotes for the mode and corner.
set handle [open $out/worst_${mode}_$corner.tsv w]
foreach side {max min} {
  set worst [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  puts $handle [join [list $mode $corner [dict get {max setup min hold} $side] $worst] \t]
  puts "worst [dict get {max setup min hold} $side] $mode $corner $worst ps"
}
close $handle
file delete -force $out/liberty_${mode}_$corner
puts "PATHS DONE"
