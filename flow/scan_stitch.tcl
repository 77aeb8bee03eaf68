source [file join [file dirname [info script]] lib scan.tcl]

# ORDER BY LOCATION
# The flops run up and down an even number of columns of equal count, left to right or right to left, so
# that the order starts and ends at the bottom of its area.
proc strip_order {flops {leftward 0}} {
  set count [llength $flops]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set column_width [expr {sqrt(3.0 * $width * $height / $count)}]
  set columns [expr {2 * max(1, round($width / $column_width / 2.0))}]
  set columns [expr {min($columns, 2 * max(1, $count / 2))}]

  set by_x [lsort -integer -index 1 [expr {$leftward ? "-decreasing" : "-increasing"}] $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer -index 2 $direction [lrange $by_x $first $last]] {
      lappend order $flop
    }
  }
  return $order
}

# ORDER BY BRANCH
# Each branch's flops follow one another, so that a shift path leaves its branch only where one branch ends
# and the next begins. Branches with more flops get deeper subtrees and so, by estimate, later clocks: they
# come first, so that a hop runs from a later branch to an earlier one and leaves hold in hand. The tree
# builder balances the branches to within some 20 ps, so the estimate can miss, and such a hop then takes
# hold buffers like any shift path. Each branch starts on the side nearer to where the one before it ended.
proc branch_order {flops branch_of} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [dict get $branch_of [lindex $flop 0]] $flop
  }
  set branches [lsort -command [list apply {{members a b} {
    set by_count [expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}]
    expr {$by_count ? $by_count : [string compare $a $b]}
  }} $members] [dict keys $members]]

  set order {}
  set end_x ""
  foreach branch $branches {
    set xs [lsort -integer [lmap flop [dict get $members $branch] {lindex $flop 1}]]
    set leftward [expr {$end_x ne "" && abs([lindex $xs end] - $end_x) < abs([lindex $xs 0] - $end_x)}]
    set branch_flops [strip_order [dict get $members $branch] $leftward]
    lappend order {*}$branch_flops
    set end_x [lindex $branch_flops end 1]
  }
  return [list $order $branches]
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return ""
  }
  set box [[lindex $pins 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# PORT NETS
# An input port may already feed a port buffer, and scan_out is tied low in the
# RTL. The tie, and any buffers that fed only the port, are removed, and a buffer
# right at an output port stays as its driver.
proc scan_in_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set inversions 0
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      break
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
    incr inversions [expr {$kind eq "INV"}]
  }
  return [list $net $inversions]
}

proc connect_scan_out {name last_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    $bterm connect $last_net
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]
      && [llength [$net getITerms]] == 1} {
    set input [[$driver getInst] getFirstInput]
    set old_net [$input getNet]
    $input disconnect
    $input connect $last_net
    remove_dead_driver $old_net
    return [expr {$kind eq "INV"}]
  }
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: $name is driven by [[$driver getInst] getName], not by a tie"
  }
  $bterm disconnect
  remove_dead_driver $net
  $bterm connect $last_net
  return 0
}

# The placement step sources this file, so its variables stay inside a proc.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core_chains 7
  set ring_chain 7
  set report_dir [file dirname $::env(OUT_DB)]

  # Scan flops by clock domain and branch
  array unset ::scan_clock_of_net
  array unset ::scan_branch_of_net
  set domain_flops [dict create clk {} ring_clk {}]
  set branch_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $clock]} {
      error "scan_stitch: [$inst getName] is clocked from $clock"
    }
    dict set branch_of $inst [clock_branch [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    dict lappend domain_flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # The clk flops in branch order are cut into chains of equal count. The pieces go to the scan pins along
  # the south edge in the order of their ends from left to right, or in port order while the pins are
  # unplaced.
  set core_count [llength [dict get $domain_flops clk]]
  if {$core_count < $core_chains} {
    error "scan_stitch: only $core_count scan flops on clk"
  }
  lassign [branch_order [dict get $domain_flops clk] $branch_of] core_flops core_branches
  puts "scan_stitch: clk branches in chain order: [join $core_branches {, }]"
  set chain_by_pin {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chain_by_pin [list $chain [port_x "scan_in\[$chain\]"]]
  }
  set pieces {}
  for {set piece 0} {$piece < $core_chains} {incr piece} {
    set first [expr {$piece * $core_count / $core_chains}]
    set last [expr {($piece + 1) * $core_count / $core_chains - 1}]
    set flops [lrange $core_flops $first $last]
    lappend pieces [list $flops [expr {([lindex $flops 0 1] + [lindex $flops end 1]) / 2}]]
  }
  if {[lsearch -index 1 -exact $chain_by_pin ""] < 0} {
    set chain_by_pin [lsort -integer -index 1 $chain_by_pin]
    set pieces [lsort -integer -index 1 $pieces]
  }
  set chains [dict create]
  for {set piece 0} {$piece < $core_chains} {incr piece} {
    dict set chains [lindex $chain_by_pin $piece 0] [lmap flop [lindex $pieces $piece 0] {lindex $flop 0}]
  }
  if {[llength [dict get $domain_flops ring_clk]] == 0} {
    error "scan_stitch: no scan flop on ring_clk"
  }
  set ring_flops [lindex [branch_order [dict get $domain_flops ring_clk] $branch_of] 0]
  dict set chains $ring_chain [lmap flop $ring_flops {lindex $flop 0}]

  # STITCH
  # Each chain line states its branches and hops, which the floorplan check traces again.
  set chain_lines {}
  set flop_lines {}
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set order [dict get $chains $chain]
    lassign [scan_in_net "scan_in\[$chain\]"] previous_net inversions
    set position 0
    set hops 0
    foreach inst $order {
      if {$position > 0 && [dict get $branch_of $inst] ne [dict get $branch_of [lindex $order $position-1]]} {
        incr hops
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      incr inversions
      lappend flop_lines "$chain $position [$inst getName] $inversions"
      incr position
    }
    incr inversions [connect_scan_out "scan_out\[$chain\]" $previous_net]
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set branches [llength [lsort -unique [lmap inst $order {dict get $branch_of $inst}]]]
    lappend chain_lines "chain $chain clock $clock length [llength $order] inversions $inversions scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] branches $branches hops $hops"
    puts "scan_stitch: chain $chain on $clock, [llength $order] flops, $inversions inversions, $branches branches, $hops hops"
  }

  # REPORT AND NETLIST
  file mkdir $report_dir
  set handle [open [file join $report_dir scan_chains.txt] w]
  puts $handle [join $chain_lines \n]
  puts $handle [join $flop_lines \n]
  close $handle
  write_verilog [file join $report_dir scan_stitched.v]
}

stitch_scan_chains
