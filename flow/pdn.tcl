source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals own M1 to M7, so the grid above the rails is M8 and M9 only. M9
# straps cross the M2 rails and the macros' M4 supply pins, and each crossing
# gets a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} \
  -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M8 STRAPS OVER THE ROWS
# M8 runs parallel to the rails, and a strap over a rail blocks the stack
# that the rail needs at every M9 strap. Each M8 strap therefore runs midway
# between two rails, narrow enough to keep the M8 spacing from the stacks'
# landings on both, and joins the M9 straps of its net where it crosses them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_ROW_M8_WIDTH) -pitch $::env(PDN_ROW_M8_PITCH) \
  -spacing [expr {$::env(PDN_ROW_M8_PITCH) / 2.0 - $::env(PDN_ROW_M8_WIDTH)}] -offset [expr {$row_height / 2.0}] \
  -extend_to_core_ring

# M9 STRAPS BY COLUMN
# Macro columns and the placement regions, where the crossbar, prefetch,
# merge and staging logic sit between the banks, get twice the strap
# density of the logic bands. Straps are centred in each column, so that no
# stack lands on a macro's edge.
set dense {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend dense [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend dense [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set spans {}
set x $core_x0
foreach span [lsort -unique -real -index 0 $dense] {
  lassign $span x0 x1
  if {$x0 < $x - 0.01} {
    continue
  }
  if {$x0 > $x + 1.0} {
    lappend spans [list $x $x0 $::env(PDN_STRAP_PITCH)]
  }
  lappend spans [list $x0 $x1 $::env(PDN_DENSE_PITCH)]
  set x $x1
}
if {$core_x1 > $x + 1.0} {
  lappend spans [list $x $core_x1 $::env(PDN_STRAP_PITCH)]
}

set strap_width $::env(PDN_STRAP_WIDTH)
set strap_table {}
foreach span $spans {
  lassign $span x0 x1 pitch
  set count [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set step [expr {($x1 - $x0) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    foreach net {VDD VSS} quarter {1 3} {
      set center [expr {$x0 + ($i + $quarter / 4.0) * $step}]
      set offset [expr {round(($center - $strap_width / 2.0 - $core_x0) * $dbu / 2.0) * 2.0 / $dbu}]
      add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch [expr {$core_x1 - $core_x0}] \
        -offset $offset -number_of_straps 1 -nets $net -extend_to_core_ring
      lappend strap_table [list $net [expr {$core_x0 + $offset}]]
    }
  }
}

# One cut pitch serves a whole stack, so the stacks take the wider of the
# two that V6 and V8 need. A stack as wide as its strap bars M3, M5 and M7
# under the whole strap at every rail, which took 45% of the vertical tracks
# in the channels. A rail or a macro's supply pin carries a few tens of
# microamperes at most, so a stack of two cuts a level serves.
set stack_cut_pitch [expr {max($::env(PDN_M6_M7_CUT_PITCH), $::env(PDN_M8_M9_CUT_PITCH))}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $::env(PDN_STACK_CUTS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# MACRO GRIDS
# M8 straps over the macros join the M9 straps that cross them. No rail lies
# beneath, and each strap runs midway between two of the macro's M4 supply
# pins, which alternate between the nets every 0.384 um, so it clears the
# stacks' M8 landings on the pins. Mirrored top to bottom, a staging macro
# has its gaps 0.24 um higher.
# The macro grids take no halo. The rows already stop short of the macros,
# and a halo kept the core grid's stacks out of the strip beside each macro:
# M9 straps that reached into it lost 382 rail stacks, and the payload
# column, inside the east run column's halo, the stacks of one strap.
set m8_spacing [expr {$::env(PDN_MACRO_M8_PITCH) / 2.0 - $::env(PDN_MACRO_M8_WIDTH)}]
foreach {grid cells orients gap} {
  small_macros fakeram7_128x64 {R0 MY MX R180} 0.24
  stage_macros fakeram7_64x256 {R0 MY} 0.24
  stage_macros_mirrored fakeram7_64x256 {MX R180} 0.48
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -orient $orients -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M8 -width $::env(PDN_MACRO_M8_WIDTH) -pitch $::env(PDN_MACRO_M8_PITCH) \
    -spacing $m8_spacing -offset $gap
  add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $::env(PDN_STACK_CUTS)
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)
}

# The generator writes its report of failed vias only when some failed.
file delete -force [stage_report failed_vias]
pdngen -failed_via_report [stage_report failed_vias]

# CHECKS
set report [open [stage_report grid] w]
foreach net {VDD VSS} {
  set failures [catch {check_power_grid -net $net -floorplanning} message]
  puts $report "check_power_grid $net: [expr {$failures ? "failed: $message" : "clean"}]"
  if {$failures} {
    close $report
    error "power grid for $net is broken: $message"
  }
}
set unconnected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend unconnected "[$inst getName]/$net"
    }
  }
}
puts $report "macro supply pins not on their net: [llength $unconnected] $unconnected"
puts $report ""
puts $report "M9 straps (net, centre in um)"
foreach strap $strap_table {
  puts $report [format "  %s %9.3f" {*}$strap]
}
close $report
if {[llength $unconnected] > 0} {
  error "macro supply pins not connected: $unconnected"
}

write_checkpoint
