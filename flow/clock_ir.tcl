# CLOCK CELLS AND THE SUPPLY RAILS
# Sourced by the tree step. A clock buffer switches every cycle: in the speed grade's sign-off power (its run
# 12), the median tree buffer drew 12.3 uW and the median other cell 0.034 uW (1.5 uW at the 99th
# percentile), and the 1,082 tree buffers 14.0 mW of the cells' 37.7 mW. The tree puts buffers at the middle
# of their loads, and where that falls on a macro
# the legalizer packs them side by side into the nearest rows: into the short rows between two stacked macros,
# where a few rail stacks then carry them all, and to the ends of rows that stop at a macro, where the rail's
# last stack of one net can lie 12 um away. Where CLOCK_CELL_RAIL_REACH is set (it is not in the base layout),
# relieve_clock_cells moves each clock cell with a fault to the nearest free stretch of a row, inside its own
# region or outside all regions as it was, where it has none; no other cell moves, so the data paths keep
# their places. A fault is a rail that reaches a stack of its net on one side only, farther than
# CLOCK_CELL_RAIL_REACH um, or more than CLOCK_CELL_PACK um of clock cells, the cell's own width included, in
# its row and the rows above and below within CLOCK_CELL_WINDOW um of its sides (a pack, whose current a few
# stacks carry). Cells are taken by name; one that finds no place within CLOCK_CELL_SEARCH um stays.
# Rails are the M2 follow-pin shapes of VDD and VSS, and stacks the vias from M2 up on them.

# The tree's buffers and inverters. Clock gates and the SRAM clock branches (sram_clock_*), whose places the tree
# step chose for timing, stay.
proc clock_rail_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Rails by y: a list of {x0 x1 net stacks}, stacks being the sorted x of the net's vias from M2 on that rail.
proc clock_rail_map {block} {
  set rails [dict create]
  set stacks [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "clock_rails: no supply net $name" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend stacks $name,$y [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend rails $y [list [$box xMin] [$box xMax] $name]
        }
      }
    }
  }
  set map [dict create]
  dict for {y segments} $rails {
    foreach segment $segments {
      lassign $segment x0 x1 name
      set xs {}
      if {[dict exists $stacks $name,$y]} {
        foreach x [dict get $stacks $name,$y] { if {$x >= $x0 && $x <= $x1} { lappend xs $x } }
      }
      dict lappend map $y [list $x0 $x1 $name [lsort -integer -unique $xs]]
    }
  }
  if {![dict size $map]} { error "clock_rails: no M2 follow-pin rail found" }
  return $map
}

# The fault of the rail at y under x: 0 where stacks lie on both sides, or one lies within reach; else the
# distance to the nearest stack (or -1 where the rail has none, or no rail is found).
proc clock_rail_fault {map y x reach} {
  if {![dict exists $map $y]} { return -1 }
  foreach segment [dict get $map $y] {
    lassign $segment x0 x1 name xs
    if {$x < $x0 || $x > $x1} continue
    if {![llength $xs]} { return -1 }
    set left {}
    set right {}
    foreach s $xs {
      if {$s <= $x} { set left $s } elseif {$right eq ""} { set right $s }
    }
    if {$left ne "" && $right ne ""} { return 0 }
    set distance [expr {$left ne "" ? $x - $left : $right - $x}]
    return [expr {$distance > $reach ? $distance : 0}]
  }
  return -1
}

# The worse fault of the two rails of a cell placed at x, y.
proc clock_cell_fault {map inst x y reach} {
  set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set top [expr {$y + [[$inst getMaster] getHeight]}]
  set worst 0
  foreach rail [list $y $top] {
    set fault [clock_rail_fault $map $rail $centre $reach]
    if {$fault < 0} { return -1 }
    set worst [expr {max($worst, $fault)}]
  }
  return $worst
}

# Clock cells by row: a dict of row y to a dict of name to {x0 x1}.
proc clock_pack_rows {cells} {
  set rows [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict set rows $y [$inst getName] [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
  return $rows
}

# Width of clock cells near a cell of the given width at x, y: its own row and the rows above and below.
proc clock_pack {rows name x y width height window} {
  set total $width
  set x0 [expr {$x - $window}]
  set x1 [expr {$x + $width + $window}]
  foreach row [list [expr {$y - $height}] $y [expr {$y + $height}]] {
    if {![dict exists $rows $row]} continue
    dict for {other span} [dict get $rows $row] {
      if {$other eq $name} continue
      lassign $span a b
      if {$b > $x0 && $a < $x1} { incr total [expr {$b - $a}] }
    }
  }
  return $total
}

# A fault of a clock cell placed at x, y: 0 for none, the distance to the stack for a far rail end, -1 for a
# rail without stacks, -2 for a pack.
proc clock_fault {map rows inst x y reach window pack} {
  set fault [clock_cell_fault $map $inst $x $y $reach]
  if {$fault != 0} { return $fault }
  set master [$inst getMaster]
  if {[clock_pack $rows [$inst getName] $x $y [$master getWidth] [$master getHeight] $window] > $pack} { return -2 }
  return 0
}

# Free stretches by row y: a dict of y to a sorted list of {x0 x1} of row with no cell on it.
proc clock_free_rows {block} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set free [dict create]
  dict for {y rows} $spans {
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set list {}
    foreach row [lsort -integer -index 0 $rows] {
      lassign $row a b
      set x $a
      foreach span $used {
        lassign $span u v
        if {$v <= $x || $u >= $b} continue
        if {$u > $x} { lappend list [list $x $u] }
        set x [expr {max($x, $v)}]
      }
      if {$x < $b} { lappend list [list $x $b] }
    }
    dict set free $y $list
  }
  return $free
}

# Whether a cell of its group may stand at x, y with the given width: inside a box of its region, or, with no
# group, outside every region.
proc clock_region_fits {block group x y width height} {
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + $height}]
  if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x1 <= [$box xMax] && $y >= [$box yMin] && $y1 <= [$box yMax]} { return 1 }
    }
    return 0
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} { return 0 }
    }
  }
  return 1
}

proc relieve_clock_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($::env(CLOCK_CELL_RAIL_REACH) * $dbu)}]
  set window [expr {int([env_or CLOCK_CELL_WINDOW 4] * $dbu)}]
  set pack [expr {int([env_or CLOCK_CELL_PACK 1e6] * $dbu)}]
  set search [expr {int([env_or CLOCK_CELL_SEARCH 30] * $dbu)}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set map [clock_rail_map $block]
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_rail_cells $block]]
  set rows [clock_pack_rows $cells]
  set free [clock_free_rows $block]
  set ys [lsort -integer [dict keys $free]]
  puts $report [format "\nclock cells on the supply rails: %d clock cells, rail reach %.1f um, pack %.1f um within\
    %.1f um, search %.1f um" [llength $cells] [expr {$reach / double($dbu)}] [expr {$pack / double($dbu)}] \
    [expr {$window / double($dbu)}] [expr {$search / double($dbu)}]]

  set faults 0
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x0 y0
    set fault [clock_fault $map $rows $inst $x0 $y0 $reach $window $pack]
    if {$fault == 0} continue
    incr faults
    set width [[$inst getMaster] getWidth]
    set group [$inst getGroup]
    set best {}
    set best_distance [expr {$search + 1}]
    # Rows nearest first; in each row the free stretches nearest first.
    set order [lsort -integer -index 0 [lmap y $ys { list [expr {abs($y - $y0)}] $y }]]
    foreach item $order {
      lassign $item dy y
      if {$dy >= $best_distance} break
      set tried {}
      foreach span [dict get $free $y] {
        lassign $span a b
        if {$b - $a < $width} continue
        set x [expr {min(max($x0, $a), $b - $width)}]
        set x [expr {$a + (($x - $a) / $site) * $site}]
        if {$x + $width > $b} continue
        lappend tried [list [expr {abs($x - $x0)}] $x]
      }
      foreach candidate [lsort -integer -index 0 $tried] {
        lassign $candidate dx x
        if {$dx + $dy >= $best_distance} break
        if {![clock_region_fits $block $group $x $y $width $height]} continue
        if {[clock_fault $map $rows $inst $x $y $reach $window $pack] != 0} continue
        set best [list $x $y]
        set best_distance [expr {$dx + $dy}]
        break
      }
    }
    set where [format "(%7.2f, %7.2f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    set what [expr {$fault == -2 ? "in a pack" : $fault < 0 ? "no stack" : \
      [format "%4.1f um to a stack" [expr {$fault / double($dbu)}]]}]
    if {![llength $best]} {
      puts $report [format "  %-36s %-18s at %s, no place" [$inst getName] $what $where]
      continue
    }
    lassign $best x y
    # The stretch it leaves is free, and the one it takes is split.
    dict lappend free $y0 [list $x0 [expr {$x0 + $width}]]
    dict set free $y0 [lsort -integer -index 0 [dict get $free $y0]]
    set list {}
    foreach span [dict get $free $y] {
      lassign $span a b
      if {$x >= $a && $x + $width <= $b} {
        if {$x > $a} { lappend list [list $a $x] }
        if {$x + $width < $b} { lappend list [list [expr {$x + $width}] $b] }
      } else {
        lappend list $span
      }
    }
    dict set free $y $list
    dict unset rows $y0 [$inst getName]
    dict set rows $y [$inst getName] [list $x [expr {$x + $width}]]
    $inst setLocation $x $y
    incr moved
    puts $report [format "  %-36s %-18s at %s, moved %5.1f um" [$inst getName] $what $where \
      [expr {$best_distance / double($dbu)}]]
  }
  legalize $block
  set far 0
  set packed 0
  set rows [clock_pack_rows $cells]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set fault [clock_fault $map $rows $inst $x $y $reach $window $pack]
    if {$fault == -2} { incr packed } elseif {$fault != 0} { incr far }
  }
  puts $report "clock cells with a fault: $faults, moved: $moved; after legalizing $far at a far rail end, $packed in a pack"
  flush $report
}
