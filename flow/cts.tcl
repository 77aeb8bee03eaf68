source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
# The kit's fast XOR and XNOR views lack an arc group of the slow ones, which the timer passes by.
suppress_message STA 1122
read_db $::env(IN_DB)
read_constraints
# M1 carries the cells' own pins and rails, and wires there short to them (55,129 router violations in a trial).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# The platform prices clock wires at 51 ohm/um, for M2 and M3; the trunks run on M5 and up.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open [stage_report summary] w]

proc captured {args} {
  with_output_to_variable text { uplevel 1 $args }
  return $text
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Mean of the early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin scene} {
  set text [captured report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock edge reaches [get_full_name $pin] at the $scene corner"
  }
  expr {($early + $late) / 2.0}
}

proc slack_line {scene} {
  foreach object [sta::scenes] {
    if {[$object name] eq $scene} { set scene_object $object }
  }
  format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]
}

# Clock cells inside a channel join its group, which is exclusive, so that legalizing keeps them there.
proc join_channel_groups {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
  return $joined
}

proc legalize {block} {
  join_channel_groups $block
  join_unit_groups
  detailed_placement
}

# ROOT CLOCK GATES
# The unit gates stay beside the clock pin at mid-width, so that every unit's tree starts at the root.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_* [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} { error "cts: no unit clock gate u_gate_* found" }
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gate_radius [expr {[env_or GATE_RADIUS 40] * $dbu}]
set moved 0
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  lassign [$gate getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > $gate_radius} {
    $gate setLocation [expr {$pin_x + int(($index - ([llength $gates] - 1) / 2.0) * 2 * $dbu)}] \
      [expr {$pin_y - 6 * $dbu}]
    incr moved
  }
  incr index
}
if {$moved} { legalize $block }
puts $report "unit clock gates: [llength $gates], moved next to the clock pin: $moved"
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts $report [format "  %-28s %6.1f um from the clock pin" [$gate getName] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}

# SRAM CLOCK PINS OFF THE TREE
# The builder would put the macros on a tree of their own, balanced against the registers. They get
# branches of their own below instead. A gate left with no load but its macros (the payload gate) is
# taken off as well, or the builder would delay it like a register.
set macro_gate [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: the clock of [$inst getName] comes from no clock gate"
  }
  dict set macro_gate [$inst getName] [[$driver getInst] getName]
  $pin disconnect
}
set idle_gates {}
foreach gate_name [lsort -unique [dict values $macro_gate]] {
  set gate [$block findInst $gate_name]
  if {[llength [[[$gate findITerm GCLK] getNet] getITerms]] == 1} {
    [$gate findITerm CLK] disconnect
    lappend idle_gates $gate_name
  }
}

# TREE
set clock_buffers [env_or CTS_BUF_LIST "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew [env_or CTS_MAX_SKEW 25] -apply_ndr half
repair_clock_nets

# A gate or port that drives registers straight away has no tree, which sign-off refuses.
set mended 0
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  set from_port [expr {$driver eq "NULL" && [llength [$net getBTerms]]}]
  set from_gate [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  if {$from_port || $from_gate} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell [lindex $clock_buffers 0] -buffer_name clock_stub -net_name ${name}_stub
    incr mended
  }
}
puts $report "clock nets without a tree, given one buffer: $mended"

# SRAM CLOCK BRANCHES
# The macros behind one unit gate get a clock gate of their own, a copy of the unit's with the same
# enables (or the unit gate itself where it clocks nothing else), and a chain of buffers from it to the
# middle of the macros, one stage for each spacing or more for delay. The copy takes its clock from the
# net of the root tree that brings the macros closest to the target: the mean arrival of the registers
# that launch into them, less the lead. Their input hold is then met by the lead rather than by delay
# cells on every input, whatever the depth of the unit's own tree. Each macro has a buffer beside its
# clock pin, which keeps the macro's load off the chain.
set lead [env_or SRAM_CLOCK_LEAD 40]
set spacing [expr {[env_or SRAM_TRUNK_SPACING 60] * $dbu}]
set trunk_buffer [env_or SRAM_TRUNK_BUFFER BUFx12f_ASAP7_75t_L]
set leaf_buffer [env_or SRAM_LEAF_BUFFER BUFx12f_ASAP7_75t_L]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

proc pin_point {iterm} {
  set box [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getBox]
  set point [odb::Point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  [[$iterm getInst] getTransform] apply $point
  list [$point getX] [$point getY]
}

proc new_cell {block master name x y} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc launch_mean {launch scene} { mean [lmap pin $launch { clock_arrival $pin $scene }] }

# The gate moves beside the tap and takes its clock there; an earlier chain of the same name goes first.
proc build_chain {block label gate tap leaf_net stages centre master} {
  foreach inst [$block getInsts] {
    if {[string match ${label}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne $leaf_net} { odb::dbNet_destroy $net }
    }
  }
  lassign [[[$tap getFirstOutput] getInst] getLocation] x0 y0
  lassign $centre x1 y1
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} { $clock disconnect }
  $clock connect $tap
  $gate setLocation $x0 [expr {$y0 + 270}]
  set from [[$gate findITerm GCLK] getNet]
  for {set k 0} {$k < $stages} {incr k} {
    set x [expr {int($x0 + ($x1 - $x0) * ($k + 1) / double($stages + 1))}]
    set y [expr {int($y0 + ($y1 - $y0) * ($k + 1) / double($stages + 1))}]
    set stage [new_cell $block $master ${label}_$k $x $y]
    [$stage findITerm A] connect $from
    if {$k < $stages - 1} {
      set from [new_clock_net $block ${label}_${k}_net]
      [$stage findITerm Y] connect $from
    } else {
      [$stage findITerm Y] connect $leaf_net
    }
  }
}

# Candidates: the nets of the root tree, from the clock port through buffers up to the gates.
set candidates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$master isCoreAutoPlaceable]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
    incr loads
  }
  if {!$loads || [$net getFirstOutput] eq "NULL"} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lappend candidates [list $net [clock_arrival [driver_pin $net] fast] $x $y]
}

set by_gate [dict create]
dict for {name gate_name} $macro_gate { dict lappend by_gate $gate_name $name }
set trunks [dict create]
dict for {net_name names} $by_gate {
  set unit_gate [$block findInst $net_name]
  set label sram_clock_[regsub -all {[^A-Za-z0-9]} [$unit_gate getName] _]
  if {[$unit_gate getName] in $idle_gates} {
    set gate $unit_gate
  } else {
    set gate [new_cell $block [[$unit_gate getMaster] getName] ${label}_gate {*}[$unit_gate getLocation]]
    foreach pin {ENA SE} { [$gate findITerm $pin] connect [[$unit_gate findITerm $pin] getNet] }
    [$gate findITerm GCLK] connect [new_clock_net $block ${label}_gate_net]
  }
  set leaf_net [new_clock_net $block ${label}_net]
  set members {}
  set xs {}
  set ys {}
  foreach name $names {
    set macro [$block findInst $name]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name/clk]]
    set launch {}
    foreach origin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $origin is_register_clock]} { lappend launch $origin }
    }
    if {![llength $launch]} { error "cts: no register launches into $name" }
    lassign [pin_point [$macro findITerm clk]] x y
    lappend xs $x
    lappend ys $y
    set leaf [new_cell $block $leaf_buffer sram_clock_[regsub -all {[^A-Za-z0-9]} $name _] $x $y]
    [$leaf findITerm A] connect $leaf_net
    set macro_net [new_clock_net $block [$leaf getName]_net]
    [$leaf findITerm Y] connect $macro_net
    [$macro findITerm clk] connect $macro_net
    set extra 0
    foreach {pattern more} [env_or SRAM_CLOCK_LEAD_EXTRA ""] {
      if {[string match $pattern $name]} { set extra $more }
    }
    dict set members $name [dict create launch $launch target [expr {[launch_mean $launch fast] - $lead - $extra}]]
  }
  set centre [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
  set target [mean [lmap {name member} $members { dict get $member target }]]
  dict set trunks $net_name [dict create label ${label}_chain gate $gate leaf_net $leaf_net members $members \
    centre $centre target $target base 45.0 tap "" stages 0 predicted 0]
}

proc report_branches {channel trunks} {
  puts $channel [format "  %-36s %8s %8s %9s %7s %10s" macro "lead SS" "lead FF" "tap FF" stages launching]
  dict for {net_name trunk} $trunks {
    set tap [clock_arrival [driver_pin [dict get $trunk tap]] fast]
    dict for {name member} [dict get $trunk members] {
      set leads [lmap scene {slow fast} {
        expr {[launch_mean [dict get $member launch] $scene] - [clock_arrival [get_pins $name/clk] $scene]}
      }]
      puts $channel [format "  %-36s %8.1f %8.1f %9.1f %7d %10d" $name {*}$leads $tap [dict get $trunk stages] \
        [llength [dict get $member launch]]]
    }
  }
}

# Predicted arrival at the macros: tap, stages of about 15 ps and wire of about 0.05 ps/um at the fast
# corner, and a base for the gate and the leaf buffers that each pass corrects by what it measured.
set stage_delay 15.0
set wire_delay [expr {0.05 / $dbu}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  dict for {net_name trunk} $trunks {
    lassign [dict get $trunk centre] cx cy
    set best {}
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set fewest [expr {max(1, int(ceil($distance / double($spacing))))}]
      for {set stages $fewest} {$stages <= $fewest + 8} {incr stages} {
        set predicted [expr {$arrival + [dict get $trunk base] + $stage_delay * $stages + $wire_delay * $distance}]
        set error [expr {abs($predicted - [dict get $trunk target])}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $stages $predicted]
        }
      }
    }
    lassign $best net stages predicted
    dict set trunks $net_name predicted $predicted
    if {$net eq [dict get $trunk tap] && $stages == [dict get $trunk stages]} continue
    build_chain $block [dict get $trunk label] [dict get $trunk gate] $net [dict get $trunk leaf_net] $stages \
      [dict get $trunk centre] $trunk_buffer
    dict set trunks $net_name tap $net
    dict set trunks $net_name stages $stages
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
  dict for {net_name trunk} $trunks {
    set arrivals [lmap name [dict keys [dict get $trunk members]] { clock_arrival [get_pins $name/clk] fast }]
    dict set trunks $net_name base [expr {[dict get $trunk base] + [mean $arrivals] - [dict get $trunk predicted]}]
  }
}
legalize $block
global_connect
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [$inst getName] in $idle_gates} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
estimate_parasitics -placement
puts $report "\nSRAM clock branches after [expr {$pass - 1}] passes, leads in ps"
report_branches $report $trunks
flush $report

# SCAN ORDER BY CLOCK LEAF
set flow_dir [file dirname [info script]]
if {[file exists $flow_dir/scan_reorder.tcl]} {
  source $flow_dir/scan_reorder.tcl
  lassign [reorder_scan_chains] leaf_hops_before leaf_hops_after
  puts $report "\nscan hops between clock leaves: $leaf_hops_before before reordering, $leaf_hops_after after"
  flush $report
}

# USEFUL SKEW
# CLOCK_EARLY_REGISTERS lists pairs of a register name pattern and a time in ps. Each register that a pattern
# matches takes its clock from the net of its own branch, upstream of its leaf through buffers alone, whose
# driver's output comes nearest to that time before the register's own arrival at the slow corner. The list is
# empty in the base layout.
set early_registers {}
foreach {pattern early} [env_or CLOCK_EARLY_REGISTERS ""] {
  set matched [lmap cell [get_cells -quiet $pattern] { if {![get_property $cell is_sequential]} continue; set cell }]
  if {![llength $matched]} { error "cts: CLOCK_EARLY_REGISTERS names $pattern, which matches no register" }
  foreach cell $matched { lappend early_registers [get_full_name $cell] $early }
}
if {[llength $early_registers]} {
  estimate_parasitics -placement
  puts $report "\nregisters clocked earlier for setup"
  foreach {name early} $early_registers {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set arrival [clock_arrival [get_pins $name/CLK] slow]
    set target [expr {$arrival - $early}]
    set net [$clock_pin getNet]
    set best $net
    set best_arrival $arrival
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      if {[$net getFirstOutput] eq "NULL"} break
      set up [clock_arrival [driver_pin $net] slow]
      if {abs($up - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $up
      }
    }
    if {$best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
    }
    estimate_parasitics -placement
    puts $report [format "  %-40s %7.1f ps -> %7.1f ps at SS, on %s" $name $arrival \
      [clock_arrival [get_pins $name/CLK] slow] [$best getName]]
  }
  flush $report
}

# CLOCK CELLS AND THE SUPPLY RAILS
# Where CLOCK_CELL_RAIL_REACH is set (not in the base layout), clock cells leave the far ends of rails and
# packs of them spread (flow/clock_ir.tcl).
if {[env_or CLOCK_CELL_RAIL_REACH ""] ne ""} {
  source $flow_dir/clock_ir.tcl
  relieve_clock_cells $report
}

# CONSTRAINTS AGAIN
# Port budgets follow the tree once it is built, so the flow constraints are read afresh.
read_constraints
set_propagated_clock [all_clocks]

# The host inputs get a hold margin of their own, paid from their setup: for the repair below their earliest
# arrival comes HOST_HOLD_MARGIN earlier than the budget allows.
set host_hold_margin [env_or HOST_HOLD_MARGIN 0]
set_input_delay {*}$::outside -min [expr {-$host_hold_margin}] $::host_inputs
# The scan inputs of the clk chains likewise by SCAN_HOLD_MARGIN, where it is set (not in the base layout).
set scan_hold_margin [env_or SCAN_HOLD_MARGIN ""]
if {$scan_hold_margin ne ""} {
  set_input_delay {*}$::outside -min [expr {-$scan_hold_margin}] $::core_scan_in
}
estimate_parasitics -placement
puts $report "\nafter the tree, before repair"
puts $report [slack_line slow]
puts $report [slack_line fast]
flush $report

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin [env_or HOLD_SLACK_MARGIN 5]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
legalize $block
check_placement -verbose
estimate_parasitics -placement

# REPORT
puts $report "\nSRAM clock branches after repair"
report_branches $report $trunks
puts $report "\nhold buffers from the repair after the tree: $hold_buffers"
puts $report ""
puts $report [slack_line slow]
puts $report [slack_line fast]
foreach scene {slow fast} {
  puts $report "\n$scene corner"
  puts $report [captured report_clock_latency -scenes $scene -digits 1]
  puts $report [captured report_clock_skew -setup -scenes $scene -digits 1]
}
puts $report [captured report_design_area]
puts $report "instances [llength [$block getInsts]], threads $::env(THREADS), run time [expr {[clock seconds] - $start}] s"
close $report

write_checkpoint
