source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)

# NETLIST AND VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc ladd {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values]}]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is the 3:2 rectangle; the core inside its margin carries the
# utilization. Margins are whole rows and sites, so nothing is lost to snapping.
set aspect $::env(DIE_ASPECT_RATIO)
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set b [expr {2.0 * $margin_y * $aspect - 2.0 * $margin_x}]
set c [expr {-$core_target}]
set core_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {round($core_height / $row_height)}]
# A speed grade keeps the outline of the base layout: FLOORPLAN_ROWS, when set, gives the core's rows in place
# of the utilization, and the die follows from them as above.
set rows [env_or FLOORPLAN_ROWS $rows]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {round($die_height * $aspect * $dbu) / double($dbu)}]
set sites [expr {int(($die_width - 2.0 * $margin_x) / $site_width + 1e-6)}]
set core_width [expr {$sites * $site_width}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

# SCAN FLOP SWAP
# Flops become scan flops as soon as the floorplan exists, so that the bands
# and channels below are sized with the scan flops' area.
set flow_dir [file dirname [info script]]
if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
}

# CELLS BY UNIT
# A unit's cells are those whose flat names start with its instance name.
# Synthesis leaves some of a unit's gates at the top, without the prefix; a
# top-level gate whose cell neighbours all belong to one channel's units (on
# nets of up to 40 pins, so resets and scan enable aside) counts with them.
# Ports count for neither side, so the gates between the transmit registers
# and their pins stay in the transmit band.
set channel_units {
  bank_channel {u_xbar u_prefetch u_merge}
  stage_channel {u_tx}
}
set unit_of [dict create]
foreach {channel units} $channel_units {
  foreach unit $units {
    dict set unit_of $unit $channel
  }
}

proc unit_name {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+?)(?:[^A-Za-z0-9_]|$)} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

set channel_of [dict create]
set top_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_name $inst]
  if {[dict exists $unit_of $unit]} {
    dict set channel_of $inst [dict get $unit_of $unit]
  } elseif {$unit eq "" && [llength [$inst getITerms]] > 0} {
    lappend top_cells $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  set waiting {}
  foreach inst $top_cells {
    set reached {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $channel_of $peer]} {
          lappend reached [dict get $channel_of $peer]
        } elseif {[unit_name $peer] ne "" || [[$peer getMaster] isBlock]} {
          lappend reached outside
        }
      }
    }
    set reached [lsort -unique $reached]
    if {[llength $reached] == 1 && $reached ne "outside"} {
      dict set channel_of $inst $reached
      set changed 1
    } else {
      lappend waiting $inst
    }
  }
  set top_cells $waiting
}

set unit_area [dict create]
set channel_area [dict create bank_channel 0.0 stage_channel 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $channel_of $inst]} {
    dict set channel_area [dict get $channel_of $inst] [expr {[dict get $channel_area [dict get $channel_of $inst]] + $area}]
  }
  set unit [unit_name $inst]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# MACROS BY ROLE
set run_banks [dict create]
set payload_banks [dict create]
set stage_banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {u_run_bank_(\d+)} $name -> index] && $master eq "fakeram7_128x64"} {
    dict set run_banks $index $inst
  } elseif {[regexp {u_payload_bank_(\d+)} $name -> index] && $master eq "fakeram7_128x64"} {
    dict set payload_banks $index $inst
  } elseif {[regexp {u_stage_bank_(\d+)} $name -> index] && $master eq "fakeram7_64x256"} {
    dict set stage_banks $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach {role banks count} [list run $run_banks 8 payload $payload_banks 4 staging $stage_banks 4] {
  if {[dict size $banks] != $count} {
    error "found [dict size $banks] $role banks, expected $count"
  }
}

set small [[dict get $run_banks 0] getMaster]
set small_width [expr {[$small getWidth] / double($dbu)}]
set small_height [expr {[$small getHeight] / double($dbu)}]
set large [[dict get $stage_banks 0] getMaster]
set large_width [expr {[$large getWidth] / double($dbu)}]
set large_height [expr {[$large getHeight] / double($dbu)}]
set stack_gap $::env(MACRO_STACK_GAP)

# COLUMNS FROM WEST TO EAST
# West band (ingress, network), run banks facing each other across the bank
# channel, payload banks against the east run column, pack, the staging block
# facing across its channel, transmit band at the east edge. The space left
# over is shared by the west band and pack in proportion to their cells.
# The bank channel is at least its planned width, and as wide as its cells
# need at the channel density.
set bank_channel [expr {max($::env(BANK_CHANNEL_WIDTH), \
  [dict get $channel_area bank_channel] / ($core_height * $::env(BANK_CHANNEL_DENSITY)))}]
set stage_channel $::env(STAGE_CHANNEL_WIDTH)
set tx_band $::env(TX_BAND_WIDTH)
set column_gap $::env(PAYLOAD_COLUMN_GAP)
set fixed_width [expr {3 * $small_width + $column_gap + $bank_channel + 2 * $large_width + $stage_channel + $tx_band}]
set free_width [expr {$core_width - $fixed_width}]
set west_cells 0.0
set pack_cells 0.0
foreach unit {u_ingress u_network} {
  if {[dict exists $unit_area $unit]} {
    set west_cells [expr {$west_cells + [dict get $unit_area $unit]}]
  }
}
if {[dict exists $unit_area u_pack]} {
  set pack_cells [dict get $unit_area u_pack]
}
set west_share 0.5
if {$west_cells + $pack_cells > 0} {
  set west_share [expr {$west_cells / ($west_cells + $pack_cells)}]
}
set min_band $::env(MIN_BAND_WIDTH)
if {$free_width < 2 * $min_band} {
  error "the macros leave [format %.1f $free_width] um for the west and pack bands, under 2 x $min_band um"
}
set west_band [expr {min(max($free_width * $west_share, $min_band), $free_width - $min_band)}]
set pack_band [expr {$free_width - $west_band}]

set x_run_west [snap [expr {$core_x0 + $west_band}] $core_x0 $site_width]
set x_run_east [snap [expr {$x_run_west + $small_width + $bank_channel}] $core_x0 $site_width]
# A speed grade keeps the macros of the base layout, and with them its supply straps: RUN_COLUMNS_X, when set,
# gives the lower-left x in um of the west and east run columns, and the payload and staging columns and the
# channels follow from them and the core as above.
set run_columns [env_or RUN_COLUMNS_X ""]
if {[llength $run_columns] == 2} {
  lassign $run_columns x_run_west x_run_east
} elseif {[llength $run_columns]} {
  error "floorplan: RUN_COLUMNS_X is \"$run_columns\", not two x values in um"
}
set x_stage_east [snap [expr {$core_x1 - $tx_band - $large_width}] $core_x0 $site_width]

set core_mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set small_stack [expr {4 * $small_height + 3 * $stack_gap}]
set large_stack [expr {2 * $large_height + $stack_gap}]
set y_small [snap [expr {$core_mid_y - $small_stack / 2.0}] $core_y0 $row_height]
set y_large [snap [expr {$core_mid_y - $large_stack / 2.0}] $core_y0 $row_height]

# Macro pins leave on M4 and are reached from M5, so each macro is moved by
# whole sites and rows until its first signal pin lies on both track grids.
set grid_m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set grid_m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m4_ys [$grid_m4 getGridY]
set m5_xs [$grid_m5 getGridX]

proc pin_on_tracks {iterm} {
  global m4_ys m5_xs
  set box [$iterm getBBox]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[lsearch -sorted -integer $m4_ys $cy] < 0} {
    return 0
  }
  set k [lsearch -sorted -integer -bisect $m5_xs [$box xMax]]
  set track [lindex $m5_xs $k]
  return [expr {$track ne "" && $track >= [$box xMin]}]
}

proc place_on_tracks {inst x y orient {direction 1}} {
  global site_width row_height
  set probe {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set probe $iterm
      break
    }
  }
  for {set j 0} {$j < 8} {incr j} {
    for {set i 0} {$i < 8} {incr i} {
      set location [list [expr {$x + $direction * $i * $site_width}] [expr {$y + $j * $row_height}]]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
      if {[pin_on_tracks $probe]} {
        $inst setPlacementStatus FIRM
        return $location
      }
    }
  }
  error "no place near $x $y puts the pins of [$inst getName] on tracks"
}

# Pins sit on the left edge in R0, so MY turns them east. Columns are
# stacked from the bottom, each macro at least the stack gap above the last.
proc place_column {labels banks x y orient {direction 1}} {
  global macro_rows dbu stack_gap core_y0 core_y1 row_height
  set core_mid [expr {($core_y0 + $core_y1) / 2.0}]
  # Snapping lifts the stack, so it is placed twice, the second time lowered
  # by the amount that its middle came out above the core's.
  foreach pass {first second} {
    set start $y
    set bottom {}
    foreach label $labels {
      set inst [dict get $banks [string range $label 2 end]]
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      lassign [place_on_tracks $inst $x $y $orient $direction] x_placed y_placed
      if {$bottom eq ""} {
        set bottom $y_placed
      }
      set y [snap [expr {$y_placed + $height + $stack_gap}] $core_y0 $row_height]
    }
    set top [expr {$y_placed + $height}]
    set y [snap [expr {$start - (($bottom + $top) / 2.0 - $core_mid)}] $core_y0 $row_height]
  }
  foreach label $labels {
    lappend macro_rows [list $label [dict get $banks [string range $label 2 end]]]
  }
  return [[$inst getBBox] xMax]
}

proc site_at_or_after {x} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}

proc site_at_or_before {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

set macro_rows {}
set run_west_edge [place_column {RB3 RB2 RB1 RB0} $run_banks $x_run_west $y_small MY]
set run_east_edge [place_column {RB7 RB6 RB5 RB4} $run_banks $x_run_east $y_small R0]
place_column {PB3 PB2 PB1 PB0} $payload_banks [site_at_or_after [expr {$run_east_edge / double($dbu) + $column_gap}]] \
  $y_small MY
set run_east_start [[[dict get $run_banks 4] getBBox] xMin]

# The east staging column is mirrored top to bottom. Each staging macro has
# its read data and its write data on every M4 track of a 12 um block, and
# unmirrored columns would put these blocks opposite each other, with both
# sets of pins escaping on the same tracks of the channel. Mirrored, each
# dense block faces the sparse address and control pins across the channel.
# The west column is placed from the east one and searched westwards, so the
# channel keeps at least its width after the track search.
set stage_east_edge [place_column {SB3 SB2} $stage_banks $x_stage_east $y_large MX]
set stage_east_start [[[dict get $stage_banks 2] getBBox] xMin]
set x_stage_west [site_at_or_before [expr {$stage_east_start / double($dbu) - $stage_channel - $large_width}]]
set stage_west_edge [place_column {SB1 SB0} $stage_banks $x_stage_west $y_large MY -1]

# Every macro inside the core and clear of the others.
set core_box [$block getCoreArea]
set placed_boxes {}
foreach row $macro_rows {
  lassign $row label inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "$label ([$inst getName]) lies outside the core"
  }
  foreach other $placed_boxes {
    lassign $other other_label x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "$label overlaps $other_label"
    }
  }
  lappend placed_boxes [list $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PINS
# Stream ports run in bit order from south to north with their handshake
# above the data, centred on the core. The clock enters at mid-width.
proc ports {args} {
  set block [ord::get_db_block]
  set found {}
  foreach name $args {
    set bits {}
    set pattern "^$name"
    append pattern {(?:\[(\d+)\])?$}
    foreach bterm [$block getBTerms] {
      if {[regexp $pattern [$bterm getName] -> index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

proc track_pitch {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  return [expr {[$tech_layer getPitch] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc place_pin_row {pins edge layer start pitch} {
  global die_width die_height
  set placed {}
  set index 0
  foreach pin $pins {
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      west  {set location [list 0 $offset]}
      east  {set location [list $die_width $offset]}
      north {set location [list $offset $die_height]}
      south {set location [list $offset 0]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    lappend placed [list $edge $pin $layer {*}$location]
    incr index
  }
  return $placed
}

set host_pins [ports host_tdata host_tuser host_tlast host_tvalid host_tready]
set tx_pins [ports tx_tdata tx_tuser tx_tlast tx_tvalid tx_tready]
set north_pins [ports rst_n clk ring_clk ring_rst_n ring_in_sof ring_in_valid ring_in_data \
  ring_out_sof ring_out_valid ring_out_data]

set h_pitch [track_pitch $::env(IO_PLACER_H)]
set v_pitch [track_pitch $::env(IO_PLACER_V)]
set stream_pitch [expr {max(1, int($::env(STREAM_PIN_SPAN) * $core_height / [llength $host_pins] / $h_pitch)) * $h_pitch}]
set pin_table {}
foreach {pins edge} [list $host_pins west $tx_pins east] {
  set start [snap [expr {$core_mid_y - ([llength $pins] - 1) * $stream_pitch / 2.0}] 0 $h_pitch]
  lappend pin_table {*}[place_pin_row $pins $edge $::env(IO_PLACER_H) $start $stream_pitch]
}
set north_pitch [snap $::env(NORTH_PIN_PITCH) 0 $v_pitch]
set mid_x [snap [expr {$die_width / 2.0}] 0 $v_pitch]
lappend pin_table {*}[place_pin_row $north_pins north $::env(IO_PLACER_V) [expr {$mid_x - $north_pitch}] $north_pitch]

# Each scan chain gets an input and output pair spread along the south edge,
# with the two test controls at mid-width.
set chain_pitch [expr {$core_width / 8.0}]
for {set i 0} {$i < 8} {incr i} {
  set x [snap [expr {$core_x0 + ($i + 0.5) * $chain_pitch}] 0 $v_pitch]
  lappend pin_table {*}[place_pin_row [list [lindex [ports scan_in] $i] [lindex [ports scan_out] $i]] south $::env(IO_PLACER_V) $x $north_pitch]
}
lappend pin_table {*}[place_pin_row [ports scan_en scan_mode] south $::env(IO_PLACER_V) [expr {$mid_x - $north_pitch}] [expr {2 * $north_pitch}]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# PLACEMENT REGIONS
# Exclusive regions: the channel logic stays inside and everything else stays
# out. The bank channel runs the full core height; the staging channel spans
# the staging block and joins the transmit band at the east edge.
proc make_region {name boxes} {
  global block dbu channel_of
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {inst channel} $channel_of {
    if {$channel eq $name} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name has no cells"
  }
  return $members
}

set stage_bottom [expr {[[[dict get $stage_banks 1] getBBox] yMin] / double($dbu)}]
set stage_top [expr {[[[dict get $stage_banks 0] getBBox] yMax] / double($dbu)}]
set bank_box [list [expr {$run_west_edge / double($dbu)}] $core_y0 [expr {$run_east_start / double($dbu)}] $core_y1]
set stage_box [list [expr {$stage_west_edge / double($dbu)}] $stage_bottom [expr {$stage_east_start / double($dbu)}] $stage_top]
set tx_box [list [expr {$stage_east_edge / double($dbu)}] $core_y0 $core_x1 $core_y1]
set bank_members [make_region bank_channel [list $bank_box]]
set stage_members [make_region stage_channel [list $stage_box $tx_box]]

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)


write_checkpoint

# REPORT
set core_area [expr {$core_width * $core_height}]
set report [open [stage_report summary] w]
puts $report "die      [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core     [format %.3f $core_width] x [format %.3f $core_height] um at ([format %.3f $core_x0], [format %.3f $core_y0])"
puts $report "cells    [format %.1f $cell_area] um2"
puts $report "macros   [format %.1f $macro_area] um2"
puts $report "util     [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] % of the synthesized netlist"
puts $report "         [format %.1f [expr {100.0 * ([ladd [dict values $unit_area]] + $macro_area) / $core_area}]] % after the scan swap, taps left out"
puts $report "bands    west [format %.1f $west_band] um, pack [format %.1f $pack_band] um, transmit $tx_band um"
puts $report "channels bank [format %.1f $bank_channel] um, staging $stage_channel um"
puts $report ""
puts $report "macro  instance                                   master            x        y        orient"
foreach row $macro_rows {
  lassign $row label inst
  set box [$inst getBBox]
  puts $report [format "%-6s %-42s %-16s %8.3f %8.3f %s" $label [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
set off_track 0
foreach row $macro_rows {
  foreach iterm [[lindex $row 1] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && ![pin_on_tracks $iterm]} {
      incr off_track
    }
  }
}
puts $report "macro signal pins off the M4 or M5 tracks: $off_track"
puts $report ""
puts $report "region         members  area"
foreach {name members boxes} [list bank_channel $bank_members [list $bank_box] stage_channel $stage_members [list $stage_box $tx_box]] {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts $report [format "%-14s %7d  %7.1f um2 of cells in %7.1f um2 (%4.1f %%)" $name $members \
    [dict get $channel_area $name] $area [expr {100.0 * [dict get $channel_area $name] / $area}]]
}
close $report

set pins [open [stage_report pins] w]
puts $pins "edge   port                 layer         x         y"
foreach row $pin_table {
  lassign $row edge pin layer x y
  set bterm [$block findBTerm $pin]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts $pins [format "%-6s %-20s %-5s %9.3f %9.3f" $edge $pin $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $pins
