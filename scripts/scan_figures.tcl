read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT_REPORT) w]

proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV)} [$master getName] }

# GATED CLOCK BRANCH OF EACH FLOP
# The clock gate whose output reaches the flop's clock pin through buffers, or the port where there is none.
proc branch_of {net} {
  if {[info exists ::branch_of_net($net)]} { return $::branch_of_net($net) }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set branch [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}]
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set branch [[$driver getInst] getName]
  } elseif {[is_buffer [[$driver getInst] getMaster]]} {
    set branch [branch_of [[[$driver getInst] getFirstInput] getNet]]
  } else {
    set branch "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  set ::branch_of_net($net) $branch
  return $branch
}

set flop_branch [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flop_branch [$inst getName] [branch_of [[$inst findITerm CLK] getNet]]
  }
}

# HOLD BUFFERS
# A hold buffer serves shift alone when every pin that its output reaches through buffers is a scan input.
set hold_total 0
set hold_area 0.0
set shift_only 0
set to_scan_out 0
set shift_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr hold_total
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set ends {}
  set scan_inputs {}
  set scan_outputs 0
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
      if {[string match scan_out* [$bterm getName]]} { incr scan_outputs }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer [$load getMaster]]} {
        lappend queue [[$load getFirstOutput] getNet]
        continue
      }
      lappend ends [$load getName]
      if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs [$load getName]
      }
    }
  }
  if {[llength $ends] && [llength $scan_inputs] == [llength $ends]} {
    incr shift_only
    foreach flop $scan_inputs { dict set shift_pins $flop 1 }
  } elseif {[llength $ends] && $scan_outputs == [llength $ends]} {
    incr to_scan_out
  }
}

# STANDARD-CELL AREA
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

puts $report "database $::env(IN_DB)"
puts $report [format "hold buffers %d (%.1f um2), serving scan inputs alone %d into %d scan flops, before scan_out alone %d" \
  $hold_total $hold_area $shift_only [dict size $shift_pins] $to_scan_out]
puts $report [format "standard cells %d, area %.1f um2 (no macros, fillers or taps)" $cells $cell_area]

# CLOCK ARRIVAL OF EACH BRANCH
# Mean of the rising clock arrival over the branch's flops, from the SPEF where given, else from placement.
define_corners typical
foreach file $::env(TYPICAL_LIB_FILES) { read_liberty -corner typical $file }
suppress_message STA 1122
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

proc clock_arrival {name} {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $name/CLK] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

set branch_flops [dict create]
dict for {flop branch} $flop_branch { dict lappend branch_flops $branch $flop }
set branch_arrival [dict create]
puts $report "\nbranches: scan flops, mean clock arrival at TT (ps) over up to 200 of them"
dict for {branch flops} $branch_flops {
  set step [expr {max(1, [llength $flops] / 200)}]
  set arrivals {}
  for {set index 0} {$index < [llength $flops]} {incr index $step} {
    set arrival [clock_arrival [lindex $flops $index]]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) : 0.0}]
  dict set branch_arrival $branch $mean
  puts $report [format "  %-28s %6d %8.1f" $branch [llength $flops] $mean]
}

# CHAINS
# A hop joins two successive flops of a chain on different branches. It is late-to-early when the launching
# flop's branch is clocked later than the capturing one's, which leaves hold in hand.
puts $report "\nchain  length  branches  hops  early-to-late hops  buffered scan inputs (at hops)  scan-in wire (um)"
set handle [open $::env(SCAN_CHAINS)]
set order [dict create]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 4 && [string is integer [lindex $words 0]]} {
    dict lappend order [lindex $words 0] [lindex $words 2]
  }
}
close $handle
set total_hops 0
set total_wrong 0
dict for {chain flops} $order {
  set hops 0
  set wrong 0
  set wire 0.0
  set buffered 0
  set buffered_hops 0
  set previous ""
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} { error "scan_figures: no instance $flop" }
    lassign [$inst getLocation] x y
    set branch [dict get $flop_branch $flop]
    if {$previous ne ""} {
      lassign $previous last_branch last_x last_y
      set wire [expr {$wire + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
      if {$branch ne $last_branch} {
        incr hops
        if {[dict get $branch_arrival $last_branch] < [dict get $branch_arrival $branch]} { incr wrong }
      }
      if {[dict exists $shift_pins $flop]} {
        incr buffered
        if {$branch ne $last_branch} { incr buffered_hops }
      }
    }
    set previous [list $branch $x $y]
  }
  set branches [llength [lsort -unique [lmap flop $flops { dict get $flop_branch $flop }]]]
  puts $report [format "%5d %7d %9d %5d %19d %20d (%d) %18.0f" $chain [llength $flops] $branches $hops $wrong \
    $buffered $buffered_hops $wire]
  incr total_hops $hops
  incr total_wrong $wrong
}
puts $report "hops in all chains $total_hops, early-to-late $total_wrong"

# LEAKAGE AT TT
with_output_to_variable text { report_power -digits 6 }
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
foreach group {Macro Total} {
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text -> internal switching leakage total]} {
    error "scan_figures: no $group row in the power report"
  }
  set leak($group) $leakage
}
puts $report [format "\nleakage at TT: standard cells %.4f mW, macros %.4f mW" \
  [expr {1000.0 * ($leak(Total) - $leak(Macro))}] [expr {1000.0 * $leak(Macro)}]]
close $report
