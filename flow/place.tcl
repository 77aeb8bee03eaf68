source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set start [clock seconds]

read_db $::env(IN_DB)
read_timing_views
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
set placement_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# SCAN CHAIN STITCH
# Chains are stitched by location, so they need the first global placement.
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
  global_placement -incremental {*}$placement_args
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# SETUP REPAIR
# Placed timing is held within a share of the period before the clock tree,
# so weak drivers on the long channel and port wires are sized and buffered
# here rather than after it.
repair_timing -setup
set joined [join_unit_groups]
puts "buffers joined to their unit's region: $joined"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [stage_report placement]
set placed_seconds [expr {[clock seconds] - $start}]

# CHECKS
# New buffers need their supplies, and every endpoint must be timed.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
tee -variable setup_log {check_setup -unconstrained_endpoints -verbose}
if {[regexp -nocase {unconstrained} $setup_log]} {
  error "unconstrained endpoints after placement:\n$setup_log"
}

# IR DROP
# Static drop with every SRAM at its stated power and the cells at the
# placed netlist's power with default activity, fed from the M9 straps.
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RESISTANCE)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(MACRO_POWER_MW) / 1000.0}]
  }
}
set ir_lines {}
set ir_worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(IR_SUPPLY_VOLTAGE) : 0.0}]
  tee -variable ir_log [list analyze_power_grid -net $net -voltage_file [stage_report ir_$net]]
  set found 0
  foreach line [split $ir_log "\n"] {
    if {[regexp -nocase {(drop|supply|voltage|current|power)} $line]} {
      lappend ir_lines "$net: [string trim $line]"
    }
    if {[regexp -nocase {worst.*ir drop\D*([0-9.eE+-]+)\s*(m?V)} $line -> drop unit]} {
      set volts [expr {$unit eq "mV" ? $drop / 1000.0 : $drop}]
      set ir_worst [expr {max($ir_worst, 100.0 * $volts / $::env(IR_SUPPLY_VOLTAGE))}]
      set found 1
    }
  }
  if {!$found} {
    error "no worst-case drop in the report of analyze_power_grid on $net"
  }
}
if {$ir_worst > $::env(IR_DROP_LIMIT_PCT)} {
  error "static IR drop [format %.2f $ir_worst] % is over the limit of $::env(IR_DROP_LIMIT_PCT) %"
}

write_checkpoint

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set report_name [stage_report summary]
set report [open $report_name w]
puts $report "setup at SS after placement, clk period [format %.0f $period] ps"
puts $report "  WNS [format %.1f $wns] ps ([format %.1f [expr {100.0 * $wns / $period}]] % of the period)"
puts $report "  TNS [format %.1f $tns] ps"
puts $report "  limit [format %.1f [expr {-$::env(PLACE_WNS_LIMIT_PCT) / 100.0 * $period}]] ps"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_name
report_checks -path_delay max -fields {slew cap fanout} >> $report_name

# UTILIZATION BY REGION
proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area 0.0
set macro_area 0.0
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [$group getName]
    if {![dict exists $region_cells $name]} {
      dict set region_cells $name 0.0
    }
    dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
  }
}
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $report_name a]
puts $report ""
puts $report "cells $logic_cells, SLVT [format %.1f [expr {100.0 * $slvt / $logic_cells}]] %"
puts $report ""
puts $report "utilization (cells, taps and buffers; macros over the core)"
puts $report [format "  %-14s %10s %10s %7s" area cells_um2 free_um2 util]
puts $report [format "  %-14s %10.1f %10.1f %6.1f%%" core [expr {($cell_area + $macro_area) / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach region [$block getRegions] {
  set name [$region getName]
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [box_area $box]}]
  }
  set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0}]
  puts $report [format "  %-14s %10.1f %10.1f %6.1f%%" $name [expr {$cells / $dbu / $dbu}] \
    [expr {$area / $dbu / $dbu}] [expr {100.0 * $cells / $area}]]
}
close $report

# CONGESTION
# The global route follows the checkpoint and serves only for its overflow.
set congestion_file [stage_report congestion]
file delete -force $congestion_file
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $congestion_file]
set overflow_edges 0
set overflow_tracks 0
set region_edges [dict create]
# The router writes the report only when edges overflow.
set congestion ""
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set congestion [read $handle]
  close $handle
}
foreach {whole excess x0 y0} [regexp -all -inline {congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\)} $congestion] {
  incr overflow_edges
  incr overflow_tracks $excess
  set where top
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 * $dbu >= [$box xMin] && $x0 * $dbu < [$box xMax] && $y0 * $dbu >= [$box yMin] && $y0 * $dbu < [$box yMax]} {
        set where [$region getName]
      }
    }
  }
  dict incr region_edges $where
}
set report [open $report_name a]
puts $report ""
puts $report "global route estimate, layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
foreach line [split $route_log "\n"] {
  if {[regexp {GRT-9010|overflow|[Cc]ongest} $line]} {
    puts $report "  [string trim $line]"
  }
}
puts $report "  gcell edges over capacity: $overflow_edges, tracks over: $overflow_tracks"
dict for {where count} $region_edges {
  puts $report "    in $where: $count edges"
}
close $report

set report [open $report_name a]
puts $report ""
puts $report "static IR drop at [format %.2f $::env(IR_SUPPLY_VOLTAGE)] V: worst [format %.2f $ir_worst] %, limit $::env(IR_DROP_LIMIT_PCT) %"
foreach line $ir_lines {
  puts $report "  $line"
}
puts $report ""
puts $report "run time: placement [format %d $placed_seconds] s, with reports [expr {[clock seconds] - $start}] s"
close $report
