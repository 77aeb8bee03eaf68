read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# SUPPLY SHAPES
# M9 straps (the ring excluded), M2 rails, the cuts of V2 and V4, and every
# supply shape on M3, M5 and M7, wires and via metal alike.
set vertical {M3 M5 M7}
foreach layer $vertical {
  set blocking($layer) {}
}
foreach net {VDD VSS} {
  set straps($net) {}
  set rails($net) {}
  set cuts($net,V2) {}
  set cuts($net,V4) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {V2 V4}} {
            lappend cuts($net,$layer) [box_of $shape]
          } elseif {$layer in $vertical} {
            lappend blocking($layer) [box_of $shape]
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M9" && [$sbox yMin] < [$core yMin] && [$sbox yMax] > [$core yMax]} {
        lappend straps($net) [list [$sbox xMin] [$sbox xMax]]
      } elseif {$layer eq "M2"} {
        lappend rails($net) [box_of $sbox]
      } elseif {$layer in $vertical} {
        lappend blocking($layer) [box_of $sbox]
      }
    }
  }
}

# STACKS
# Each crossing of an M9 strap with a rail or a macro's M4 supply pin of its
# own net should hold a stack, found by its V2 or V4 cut inside the crossing.
proc has_cut {cut_list x0 y0 x1 y1} {
  foreach cut $cut_list {
    lassign $cut cx0 cy0 cx1 cy1
    set cx [expr {($cx0 + $cx1) / 2}]
    set cy [expr {($cy0 + $cy1) / 2}]
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      return 1
    }
  }
  return 0
}

foreach net {VDD VSS} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend pins [box_of $rect]
      }
    }
  }
  foreach {kind shapes cut_layer} [list rails $rails($net) V2 "macro pins" $pins V4] {
    # cuts sorted into bins by height, so each crossing searches one bin
    set bins [dict create]
    foreach cut $cuts($net,$cut_layer) {
      dict lappend bins [expr {([lindex $cut 1] + [lindex $cut 3]) / 2000}] $cut
    }
    set crossings 0
    set missing 0
    foreach shape $shapes {
      lassign $shape sx0 sy0 sx1 sy1
      set near {}
      for {set bin [expr {$sy0 / 1000 - 1}]} {$bin <= $sy1 / 1000 + 1} {incr bin} {
        if {[dict exists $bins $bin]} {
          lappend near {*}[dict get $bins $bin]
        }
      }
      foreach strap $straps($net) {
        lassign $strap x0 x1
        if {$sx1 <= $x0 || $sx0 >= $x1} {
          continue
        }
        incr crossings
        if {![has_cut $near [expr {max($x0, $sx0)}] $sy0 [expr {min($x1, $sx1)}] $sy1]} {
          incr missing
        }
      }
    }
    puts [format "stacks  %-3s %-10s %6d crossings, %4d without a stack" $net $kind $crossings $missing]
  }
}

# VERTICAL TRACKS IN THE CHANNELS
# A track counts as cut where a supply shape, widened by the spacing and half
# a wire, covers it anywhere in the channel. Use is the global router's usage
# over its capacity in the gcells of the channel, where the database has them.
set grid [$block getGCellGrid]
set gcell_xs {}
set gcell_ys {}
if {$grid ne "NULL"} {
  set gcell_xs [$grid getGridX]
  set gcell_ys [$grid getGridY]
  lappend gcell_xs [[$block getDieArea] xMax]
  lappend gcell_ys [[$block getDieArea] yMax]
}
foreach region [$block getRegions] {
  lassign [box_of [lindex [$region getBoundaries] 0]] bx0 by0 bx1 by1
  foreach name $vertical {
    set layer [$tech findLayer $name]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans {}
    foreach shape $blocking($name) {
      lassign $shape x0 y0 x1 y1
      if {$y1 >= $by0 && $y0 <= $by1 && $x1 >= $bx0 - $keep && $x0 <= $bx1 + $keep} {
        lappend spans [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
      }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    set tracks 0
    set cut 0
    set index 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$x < $bx0 || $x > $bx1} {
        continue
      }
      incr tracks
      while {$index < [llength $merged] && [lindex $merged $index 1] < $x} {
        incr index
      }
      if {$index < [llength $merged] && [lindex $merged $index 0] < $x} {
        incr cut
      }
    }
    set capacity 0.0
    set usage 0.0
    for {set i 0} {$i < [llength $gcell_xs] - 1} {incr i} {
      set cx [expr {([lindex $gcell_xs $i] + [lindex $gcell_xs $i+1]) / 2}]
      if {$cx < $bx0 || $cx > $bx1} {
        continue
      }
      for {set j 0} {$j < [llength $gcell_ys] - 1} {incr j} {
        set cy [expr {([lindex $gcell_ys $j] + [lindex $gcell_ys $j+1]) / 2}]
        if {$cy >= $by0 && $cy <= $by1} {
          set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
          set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
      }
    }
    set use [expr {$capacity > 0 ? [format "%4.1f %%" [expr {100.0 * $usage / $capacity}]] : "none"}]
    puts [format "tracks  %-14s %s %5d, cut by the grid %4d (%4.1f %%), global route use %s" \
      [$region getName] $name $tracks $cut [expr {100.0 * $cut / $tracks}] $use]
  }
}
