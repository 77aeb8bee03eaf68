source [file join flow lib common.tcl]
source [file join flow lib scan.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
# The kit's fast XOR and XNOR views lack an arc group of the slow ones, which the timer passes by.
suppress_message STA 1122
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set report [open [file rootname $::env(OUT_DB)]_summary.rpt w]
source $::env(ECO_PATCH)

proc captured {args} {
  with_output_to_variable text { uplevel 1 $args }
  return $text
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

# Names from the netlist keep their brackets escaped in the database, as the start layout's do.
proc escaped {name} {
  return [string map {\\\[ \\\[ \\\] \\\] \[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

# A net of the patch: a new net, the net on a pin of the start layout, or a port's net.
proc patch_net {spec} {
  set block [ord::get_db_block]
  lassign $spec kind name pin
  switch $kind {
    new {
      set net [$block findNet [escaped $name]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [escaped $name]] }
    }
    pin {
      set net [[find_iterm [find_inst $name] $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      set net [$bterm getNet]
    }
    default { error "eco: unknown net kind $kind" }
  }
  if {$net eq "NULL"} { error "eco: $spec has no net" }
  return $net
}

# START CELLS
# Fill gives way to the new cells and is placed again by the final step.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
remove_fillers
global_route -start_incremental

# NEW FLOPS
# Each takes the clock leaf, scan enable, group and place of its sibling, a register of the same clock
# branch in the resynthesized netlist.
set touched [dict create]
foreach flop $eco_flops {
  lassign $flop name master_name sibling_name
  set sibling [find_inst $sibling_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  $inst setOrient [$sibling getOrient]
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  if {[$sibling getGroup] ne "NULL"} { [$sibling getGroup] addInst $inst }
  foreach pin {CLK SE} {
    set net [[find_iterm $sibling $pin] getNet]
    [find_iterm $inst $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# CONE CELLS
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# A changed register's D pin leaves its old cone, whose dead gates are swept below.
set old_nets {}
foreach connection $eco_pins {
  lassign $connection name pin spec
  set iterm [find_iterm [find_inst $name] $pin]
  set net [patch_net $spec]
  if {[$iterm getNet] ne "NULL"} {
    if {[$iterm getNet] eq $net} continue
    lappend old_nets [[$iterm getNet] getName]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# DEAD GATES
# Gates of the old cones that now drive nothing, back to the registers, ports and gates still in use.
set removed {}
proc sweep_dead {pending} {
  set block [ord::get_db_block]
  while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} { set busy 1 }
        }
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
    lappend ::removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    dict unset ::touched $net_name
    odb::dbNet_destroy $net
  }
}
sweep_dead $old_nets

# SCAN CHAINS
# Each new flop goes into a chain just ahead of a flop of its own clock leaf, so the hop from the previous flop
# keeps its leaf and hold buffers and the new hop stays on one leaf. Of the chains that pass the leaf, the
# shortest takes it, which keeps the chains of one clock within one flop of each other, and in that chain the
# flop nearest to the sibling.
set chains_header [dict create]
set chains [dict create]
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[lindex $line 0] eq "chain"} {
    dict set chains_header [lindex $line 1] $line
  } else {
    lassign $line chain position name inversions
    dict lappend chains $chain $name
  }
}
close $handle
set on_leaf [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict lappend on_leaf [[[find_iterm [find_inst $name] CLK] getNet] getName] [list $chain $name]
  }
}
set placed_in_chain {}
foreach flop $eco_flops {
  lassign $flop name master_name sibling_name
  set inst [find_inst $name]
  set leaf [[[find_iterm $inst CLK] getNet] getName]
  if {![dict exists $on_leaf $leaf]} { error "eco: no chain passes the clock leaf $leaf of $name" }
  lassign [[find_inst $sibling_name] getLocation] sibling_x sibling_y
  set best ""
  foreach member [dict get $on_leaf $leaf] {
    lassign $member chain member_name
    lassign [[find_inst $member_name] getLocation] x y
    set key [list [llength [dict get $chains $chain]] [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
        || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $chain $member_name]
    }
  }
  lassign $best key chain next_name
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $next_name]
  set next [find_inst $next_name]
  set next_si [find_iterm $next SI]
  set previous [$next_si getNet]
  [find_iterm $inst SI] connect $previous
  $next_si disconnect
  set out [[find_iterm $inst QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block [escaped eco_net.scan.$name]]
    [find_iterm $inst QN] connect $out
  }
  $next_si connect $out
  dict set touched [$previous getName] 1
  dict set touched [$out getName] 1
  dict set chains $chain [linsert $names $position $name]
  dict lappend on_leaf $leaf [list $chain $name]
  lappend placed_in_chain [list $name $chain $position $leaf]
}

# CHAIN BALANCE
# The chains of one clock stay within one flop of each other. Where the new flops leave them uneven, flops
# at the end of one chain move to the end of its neighbour in chain order, head or tail, whichever pairing
# keeps one clock branch across the joint. Each move rewires the scan-in or scan-out path of two chains.
# The input pin to rewire when a scan output takes a new last flop: walking back from the port through
# buffers and inverters to the old last flop's net, the pin of the first net on the way that other cells
# share, so that repair cells which also feed functional logic keep their input. The cells left behind
# between that net and the flop must not invert.
proc scan_out_load {net port} {
  set block [ord::get_db_block]
  set current [[$block findBTerm $port] getNet]
  set cut ""
  set inversions 0
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} { error "eco: no driver on the path of $port" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { error "eco: the path of $port passes [$inst getName], a $master" }
    if {$cut ne "" && [string match INV* $master]} { incr inversions }
    set input [$inst getFirstInput]
    set input_net [$input getNet]
    set loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$cut eq "" && ($loads > 1 || $input_net eq $net)} { set cut $input }
    if {$input_net eq $net} {
      if {$inversions % 2} { error "eco: the path of $port inverts behind the pin that moves" }
      return $cut
    }
    set current $input_net
  }
}

proc header_word {chain word} {
  set header [dict get $::chains_header $chain]
  return [lindex $header [expr {[lsearch $header $word] + 1}]]
}

proc flop_branch {name} {
  return [clock_branch [[find_iterm [find_inst $name] CLK] getNet]]
}

proc move_flops {donor donor_end receiver receiver_end count} {
  set from [dict get $::chains $donor]
  set to [dict get $::chains $receiver]
  if {$donor_end eq "head"} {
    set moved [lrange $from 0 $count-1]
    set rest [lrange $from $count end]
  } else {
    set moved [lrange $from end-[expr {$count - 1}] end]
    set rest [lrange $from 0 end-$count]
  }
  set moved_first [find_inst [lindex $moved 0]]
  set moved_last [find_inst [lindex $moved end]]

  # The donor closes over the gap.
  if {$donor_end eq "head"} {
    set in_net [[find_iterm $moved_first SI] getNet]
    set rest_first [find_iterm [find_inst [lindex $rest 0]] SI]
    lappend ::balance_dropped [[$rest_first getNet] getName]
    $rest_first disconnect
    $rest_first connect $in_net
    dict set ::touched [$in_net getName] 1
  } else {
    set out_load [scan_out_load [[find_iterm $moved_last QN] getNet] [header_word $donor scan_out]]
    set rest_out [[find_iterm [find_inst [lindex $rest end]] QN] getNet]
    lappend ::balance_dropped [[$out_load getNet] getName] [[[find_iterm $moved_first SI] getNet] getName]
    $out_load disconnect
    $out_load connect $rest_out
    dict set ::touched [$rest_out getName] 1
  }

  # The moved flops join the receiver.
  set moved_si [find_iterm $moved_first SI]
  $moved_si disconnect
  if {$receiver_end eq "inner"} {
    set last_si [find_iterm [find_inst [lindex $to end]] SI]
    set in_net [$last_si getNet]
    set moved_out [[find_iterm $moved_last QN] getNet]
    $last_si disconnect
    $last_si connect $moved_out
    $moved_si connect $in_net
    foreach net [list $in_net $moved_out] { dict set ::touched [$net getName] 1 }
    dict set ::chains $receiver [concat [lrange $to 0 end-1] $moved [lindex $to end]]
  } elseif {$receiver_end eq "tail"} {
    set last_out [[find_iterm [find_inst [lindex $to end]] QN] getNet]
    set out_load [scan_out_load $last_out [header_word $receiver scan_out]]
    set moved_out [[find_iterm $moved_last QN] getNet]
    $out_load disconnect
    $out_load connect $moved_out
    $moved_si connect $last_out
    foreach net [list $last_out $moved_out] { dict set ::touched [$net getName] 1 }
    dict set ::chains $receiver [concat $to $moved]
  } else {
    set first_si [find_iterm [find_inst [lindex $to 0]] SI]
    set in_net [$first_si getNet]
    set moved_out [[find_iterm $moved_last QN] getNet]
    $first_si disconnect
    $first_si connect $moved_out
    $moved_si connect $in_net
    foreach net [list $in_net $moved_out] { dict set ::touched [$net getName] 1 }
    dict set ::chains $receiver [concat $moved $to]
  }
  dict set ::chains $donor $rest
}

# Whether a scan output's path can take a new last flop: 0 where the cells left behind the cut invert.
proc scan_out_movable {net port} {
  if {[catch {scan_out_load $net $port} message]} {
    if {[string match "*inverts behind*" $message]} { return 0 }
    error $message
  }
  return 1
}

# Moves of count flops between neighbours, donor first. Each move takes the longest run of flops at one end of
# the donor that shares the clock branch of the receiver's joint flop and whose rewired scan outputs leave no
# inverting cells behind, so a count that no single pairing holds is moved in parts. Where the receiver's scan
# output can't move, the run can go in just ahead of its last flop ("inner"), if the last two flops share the
# run's branch.
proc balance_move {donor receiver count} {
  set moves {}
  while {$count > 0} {
    set best ""
    foreach {donor_end receiver_end} {head tail tail head tail tail head head head inner tail inner} {
      set from [dict get $::chains $donor]
      set to [dict get $::chains $receiver]
      set joint [expr {$receiver_end eq "head" ? [lindex $to 0] : [lindex $to end]}]
      set branch [flop_branch $joint]
      if {$receiver_end eq "inner" && [flop_branch [lindex $to end-1]] ne $branch} continue
      set run 0
      while {$run < $count && $run < [llength $from] - 1} {
        set name [expr {$donor_end eq "head" ? [lindex $from $run] : [lindex $from end-$run]}]
        if {[flop_branch $name] ne $branch} break
        incr run
      }
      if {$run == 0 || ($best ne "" && $run <= [lindex $best 2])} continue
      if {$donor_end eq "tail" &&
          ![scan_out_movable [[find_iterm [find_inst [lindex $from end]] QN] getNet] [header_word $donor scan_out]]} continue
      if {$receiver_end eq "tail" &&
          ![scan_out_movable [[find_iterm [find_inst [lindex $to end]] QN] getNet] [header_word $receiver scan_out]]} continue
      set best [list $donor_end $receiver_end $run]
    }
    if {$best eq ""} {
      set ends {}
      foreach chain [list $donor $receiver] {
        set names [dict get $::chains $chain]
        lappend ends "chain $chain head [lmap name [lrange $names 0 5] { flop_branch $name }] tail [lmap name [lrange $names end-5 end] { flop_branch $name }]"
      }
      error "eco: no end of chain $donor shares a branch with an end of chain $receiver without an inverting scan-out cut, $count flops left to move ([join $ends {; }])"
    }
    lassign $best donor_end receiver_end run
    move_flops $donor $donor_end $receiver $receiver_end $run
    lappend moves [list $donor $donor_end $receiver $receiver_end $run]
    incr count -$run
  }
  return $moves
}

set balance_moves {}
set balance_dropped {}
set clocks [lsort -unique [lmap chain [dict keys $chains_header] { header_word $chain clock }]]
foreach clock $clocks {
  set members {}
  foreach chain [dict keys $chains_header] {
    if {[header_word $chain clock] eq $clock} { lappend members $chain }
  }
  set members [lsort -integer $members]
  if {[llength $members] < 2} continue
  set total 0
  foreach chain $members { incr total [llength [dict get $chains $chain]] }
  set base [expr {$total / [llength $members]}]
  set extra [expr {$total % [llength $members]}]
  set index 0
  foreach chain [lrange $members 0 end-1] next [lrange $members 1 end] {
    set target [expr {$base + ($index < $extra ? 1 : 0)}]
    set flow [expr {[llength [dict get $chains $chain]] - $target}]
    if {$flow > 0} {
      lappend balance_moves {*}[balance_move $chain $next $flow]
    } elseif {$flow < 0} {
      lappend balance_moves {*}[balance_move $next $chain [expr {-$flow}]]
    }
    incr index
  }
}

sweep_dead $balance_dropped

# Chain file: positions, inversions (each flop inverts), branch runs and hops between leaves.
set out_handle [open $::env(ECO_CHAINS_OUT) w]
set flop_lines {}
dict for {chain names} $chains {
  set header [dict get $chains_header $chain]
  set header_words [dict create {*}[lrange $header 2 end]]
  set base [expr {[dict get $header_words inversions] - [dict get $header_words length]}]
  set hops 0
  set branch_hops 0
  set previous ""
  set position 0
  foreach name $names {
    set inst [find_inst $name]
    set net [[find_iterm $inst CLK] getNet]
    if {$previous ne ""} {
      if {$net ne $previous} { incr hops }
      if {[clock_branch $net] ne [clock_branch $previous]} { incr branch_hops }
    }
    set previous $net
    incr position
    lappend flop_lines "$chain [expr {$position - 1}] [$inst getName] [expr {$base + $position}]"
  }
  dict set header_words length [llength $names]
  dict set header_words inversions [expr {$base + [llength $names]}]
  dict set header_words branches [expr {$branch_hops + 1}]
  dict set header_words hops $branch_hops
  dict set header_words leaf_hops $hops
  puts $out_handle [concat [lrange $header 0 1] $header_words]
}
puts $out_handle [join $flop_lines "\n"]
close $out_handle

# PLACEMENT
# Cone cells start at the mean place of the cells they connect to, then every start cell is locked
# while legalization places the new ones.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { lappend new_insts $inst }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $eco_cells {
    set inst [find_inst [lindex $cell 0]]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $start_cells [$peer getName]] || $pass > 0 || [$peer getName] in [lmap f $eco_flops {lindex $f 0}]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

# A cone cell joins the group of the cells it connects to, where they agree on one.
foreach cell $eco_cells {
  set inst [find_inst [lindex $cell 0]]
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set group [$peer getGroup]
      lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "none"} { [$block findGroup $groups] addInst $inst }
}

proc legalize_new {start_cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new $start_cells
global_connect
if {[info exists ::env(ECO_PLACED_DEF)]} { write_def $::env(ECO_PLACED_DEF) }

# REPAIR OF THE NEW AND TOUCHED NETS
# Every start cell is left alone, and so is every start net whose pins did not change, so repair sizes and
# buffers only the patch and the nets it rewired. Clock and scan enable nets are never buffered here.
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
estimate_parasitics -placement
puts $report "after the patch, before repair (placement estimates)"
puts $report [slack_line slow]
puts $report [slack_line fast]

# The repair legalizes its own buffers and can shift a neighbour by a site, so start cells are locked too.
set repair_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend repair_locked $inst
    }
  }
}
proc repairable {net} {
  if {[$net getSigType] ne "SIGNAL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SE GCLK ENA}} { return 0 }
  }
  return 1
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && !([dict exists $touched [$net getName]] && [repairable $net])} {
    $net setDoNotTouch 1
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}
# Repair cells join the group of the cells they serve, as in the flow's repair steps.
foreach inst $repair_cells {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set group [$peer getGroup]
      lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "none"} { [$block findGroup $groups] addInst $inst }
}
legalize_new $start_cells
destroy_wires [dict keys $touched]
global_route -end_incremental
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst $repair_locked { $inst setPlacementStatus PLACED }
foreach net [$block getNets] { $net setDoNotTouch 0 }
estimate_parasitics -global_routing
puts $report "\nafter repair (global routes of the patch): [llength $repair_cells] repair cells"
puts $report [slack_line slow]
puts $report [slack_line fast]
flush $report

# DETAILED ROUTING
set route_start [clock seconds]
detailed_route -output_drc [file rootname $::env(OUT_DB)]_drc.rpt -or_seed $::env(DRT_SEED) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
set route_seconds [expr {[clock seconds] - $route_start}]

# REPORT
set moved 0
set moved_names {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    lappend moved_names "$name $master $location $orient to [$inst getLocation] [$inst getOrient]"
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} { incr added }
}
puts $report "\ncells added $added (flops [llength $eco_flops], cone cells [llength $eco_cells], repair [llength $repair_cells]), removed [llength $removed], resized $resized, moved $moved"
puts $report "nets routed again [dict size $touched]"
puts $report "router violations $violations, detailed route [expr {$route_seconds}] s"
foreach line $moved_names { puts $report "  moved $line" }
puts $report "\nremoved gates"
foreach line $removed { puts $report "  $line" }
puts $report "\nflops moved between neighbouring chains for balance (from chain and end, to chain and end, flops)"
foreach line $balance_moves { puts $report "  $line" }
puts $report "\nnew flops: chain, position, clock leaf"
foreach line $placed_in_chain { puts $report "  $line" }
puts $report "\nrepair cells"
foreach inst $repair_cells { puts $report "  [$inst getName] [[$inst getMaster] getName]" }
puts $report "\nnets routed again"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
puts $report "\nthreads $::env(THREADS), run time [expr {[clock seconds] - $start}] s"
close $report
if {$moved || $resized} { error "eco: $moved start cells moved and $resized resized" }
if {$violations} { error "eco: $violations router violations" }

write_db [file rootname $::env(OUT_DB)].odb.part
write_def $::env(OUT_DEF)
file rename -force [file rootname $::env(OUT_DB)].odb.part $::env(OUT_DB)
