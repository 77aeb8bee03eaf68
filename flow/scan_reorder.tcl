source [file join [file dirname [info script]] lib scan.tcl]

# REORDER BY CLOCK LEAF
# The chains were stitched before the tree, so within a gated branch a shift path can join two leaves whose
# clocks differ by some 20 ps, and hold repair pads it. Once the tree is built, each branch's run of a chain
# is walked leaf by leaf: all flops of one leaf in a row, nearest first, then the leaf nearest to the last flop,
# where a leaf that gets its clock later than the one before costs distance, since such a hop eats hold. The
# branches keep their order and each chain keeps its first and last flop, so the scan ports stay as they are.
proc scan_leaf_arrival {inst} {
  with_output_to_variable text { report_arrival -scene fast -digits 6 [get_pins [$inst getName]/CLK] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan_reorder: no rising clock edge at [$inst getName]/CLK"
  }
  expr {($early + $late) / 2.0}
}

proc scan_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest flop first from a point
proc scan_walk {flops point} {
  set left $flops
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $left]} {incr k} {
      set distance [scan_distance $point [scan_point [lindex $left $k]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    set point [scan_point $flop]
  }
  return $order
}

# The chain's first and last flop stay in place, and the last one's leaf is walked last.
proc scan_run_order {run first last point penalty} {
  set leaves [dict create]
  foreach flop $run {
    if {$flop eq $first || $flop eq $last} continue
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set arrival [dict create]
  set centre [dict create]
  dict for {leaf flops} $leaves {
    dict set arrival $leaf [scan_leaf_arrival [lindex $flops 0]]
    set xs [lmap flop $flops { lindex [scan_point $flop] 0 }]
    set ys [lmap flop $flops { lindex [scan_point $flop] 1 }]
    dict set centre $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set last_leaf [expr {$last eq "" ? "" : [[[$last findITerm CLK] getNet] getName]}]
  set order {}
  set leaf ""
  set from ""
  if {$first ne ""} {
    lappend order $first
    set point [scan_point $first]
    set leaf [[[$first findITerm CLK] getNet] getName]
    set from [scan_leaf_arrival $first]
    if {![dict exists $leaves $leaf]} { set leaf "" }
  }
  while {1} {
    if {$leaf ne ""} {
      set walked [scan_walk [dict get $leaves $leaf] $point]
      lappend order {*}$walked
      set point [scan_point [lindex $walked end]]
      set from [dict get $arrival $leaf]
      dict unset leaves $leaf
    }
    if {![dict size $leaves]} break
    set best ""
    set best_cost ""
    foreach candidate [dict keys $leaves] {
      if {$candidate eq $last_leaf && [dict size $leaves] > 1} continue
      set cost [scan_distance $point [dict get $centre $candidate]]
      if {$from ne ""} {
        set cost [expr {$cost + $penalty * max(0.0, [dict get $arrival $candidate] - $from)}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    set leaf $best
  }
  if {$last ne "" && $last ne $first} { lappend order $last }
  return $order
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set penalty [expr {[env_or SCAN_LEAF_PENALTY 10] * $dbu}]
  set chains_in [file join [file dirname $::env(IN_DB)] scan_chains.txt]
  set chains_out [file join [file dirname $::env(OUT_DB)] scan_chains_cts.txt]

  set chain_lines [dict create]
  set members [dict create]
  set first_inversions [dict create]
  set handle [open $chains_in]
  foreach line [split [read $handle] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    if {![llength $words]} continue
    if {[lindex $words 0] eq "chain"} {
      dict set chain_lines [lindex $words 1] $words
    } elseif {[llength $words] == 4} {
      lassign $words chain position name inversions
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "scan_reorder: $name of chain $chain is not in the design" }
      dict set members $chain $position $inst
      if {$position == 0} { dict set first_inversions $chain $inversions }
    } else {
      error "scan_reorder: unreadable line in $chains_in: $line"
    }
  }
  close $handle

  array unset ::scan_branch_of_net
  set flop_lines {}
  set total_before 0
  set total_after 0
  dict for {chain words} $chain_lines {
    set positions [lsort -integer [dict keys [dict get $members $chain]]]
    set flops [lmap position $positions { dict get $members $chain $position }]
    if {[llength $flops] != [dict get [lrange $words 2 end] length]} {
      error "scan_reorder: chain $chain lists [llength $flops] flops"
    }

    # Runs of one branch
    set runs {}
    set run {}
    set branch ""
    foreach flop $flops {
      set flop_branch [clock_branch [[$flop findITerm CLK] getNet]]
      if {[llength $run] && $flop_branch ne $branch} {
        lappend runs $run
        set run {}
      }
      lappend run $flop
      set branch $flop_branch
    }
    lappend runs $run

    set order {}
    set point ""
    for {set k 0} {$k < [llength $runs]} {incr k} {
      set run [lindex $runs $k]
      set first [expr {$k == 0 ? [lindex $flops 0] : ""}]
      set last [expr {$k == [llength $runs] - 1 ? [lindex $flops end] : ""}]
      if {$point eq ""} { set point [scan_point [lindex $run 0]] }
      set run_order [scan_run_order $run $first $last $point $penalty]
      lappend order {*}$run_order
      set point [scan_point [lindex $run_order end]]
    }

    # STITCH
    set touched {}
    for {set position 1} {$position < [llength $order]} {incr position} {
      set si [[lindex $order $position] findITerm SI]
      set net [[[lindex $order $position-1] findITerm QN] getNet]
      if {[$si getNet] ne $net} {
        lappend touched [[$si getNet] getName]
        $si disconnect
        $si connect $net
      }
    }
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { remove_dead_driver $net }
    }

    set before 0
    set after 0
    foreach list [list $flops $order] name {before after} {
      set count 0
      foreach previous [lrange $list 0 end-1] following [lrange $list 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$following findITerm CLK] getNet]} { incr count }
      }
      set $name $count
    }
    incr total_before $before
    incr total_after $after
    dict set chain_lines $chain [concat $words [list leaf_hops $after]]
    set inversions [dict get $first_inversions $chain]
    set position 0
    foreach flop $order {
      lappend flop_lines "$chain $position [$flop getName] $inversions"
      incr position
      incr inversions
    }
    puts "scan_reorder: chain $chain, [llength $order] flops in [llength $runs] branch runs, hops between leaves $before before, $after after"
  }
  puts "scan_reorder: hops between leaves in all chains $total_before before, $total_after after"

  set handle [open $chains_out w]
  puts $handle [join [dict values $chain_lines] \n]
  puts $handle [join $flop_lines \n]
  close $handle
  return [list $total_before $total_after]
}
