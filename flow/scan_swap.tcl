# The floorplan step sources this file, so its variables stay inside a proc.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set top [$block getName]

  # SYNCHRONIZER INSTANCES FROM THE RTL
  # The netlist is flat, so the reset and two-flop synchronizers are found by the
  # instance paths of their modules in the RTL hierarchy and matched against the
  # flat register names. Their flops stay plain, so that no chain runs through a
  # synchronizer stage.
  set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
  set sync_modules {reset_sync sync_2ff}
  set rtl_files [lsort [glob -nocomplain -directory $rtl_dir *.sv *.v]]
  if {[llength $rtl_files] == 0} {
    error "scan_swap: no RTL found in $rtl_dir"
  }

  set module_body [dict create]
  foreach file $rtl_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    foreach {whole name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
      dict set module_body $name $body
    }
  }
  foreach module $sync_modules {
    if {![dict exists $module_body $module]} {
      error "scan_swap: module $module is not in the RTL"
    }
  }

  set instance_pattern {\m([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(}
  set children [dict create]
  dict for {name body} $module_body {
    set found {}
    foreach {whole module instance} [regexp -all -inline $instance_pattern $body] {
      if {[dict exists $module_body $module]} {
        lappend found $module $instance
      }
    }
    dict set children $name $found
  }

  # Generate blocks and instance arrays add path parts that the RTL text does
  # not name, so each level may be followed by any such parts.
  set separator {\\?[./]}
  set any_parts {(?:[^./]+\\?[./])*?}
  set any_index {(?:\\?\[[0-9]+\\?\])?}
  set sync_paths {}
  set sync_regexps {}
  set pending [list $top {}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending module path]
    foreach {child instance} [dict get $children $module] {
      set child_path [concat $path [list $instance]]
      if {[lsearch -exact $sync_modules $child] >= 0} {
        lappend sync_paths "[join $child_path .] ($child)"
        set parts [lmap part $child_path {string cat $part $any_index}]
        lappend sync_regexps "^$any_parts[join $parts $separator$any_parts]$separator"
      } else {
        lappend pending $child $child_path
      }
    }
  }
  if {[llength $sync_paths] == 0} {
    error "scan_swap: no synchronizer instance below $top"
  }
  puts "scan_swap: synchronizer instances: [join $sync_paths {, }]"

  # SWAP FLOPS
  set scan_en_term [$block findBTerm scan_en]
  if {$scan_en_term eq "NULL"} {
    error "scan_swap: no port scan_en"
  }
  set scan_en_net [$scan_en_term getNet]
  if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en_net
  }

  set swapped [dict create]
  set kept [dict create]
  set other [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }

    set is_sync 0
    foreach pattern $sync_regexps {
      if {[regexp $pattern $name]} {
        set is_sync 1
        break
      }
    }
    if {$is_sync} {
      dict incr kept $master_name
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      dict incr other $master_name
      continue
    }

    set scan_master_name SDFHx${drive}_ASAP7_75t_$vt
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master $scan_master_name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    $scan_inst setDoNotTouch $dont_touch

    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    set qn_net [dict get $nets QN]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
      [$scan_inst findITerm QN] connect $qn_net
    }

    # SI loops back to the flop's own QN until the chains are stitched
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $qn_net
    dict incr swapped $scan_master_name
  }

  # REPORT
  set total 0
  dict for {master count} $swapped {
    puts [format "scan_swap: %-24s %7d swapped" $master $count]
    incr total $count
  }
  puts [format "scan_swap: %-24s %7d" "scan flops" $total]
  dict for {master count} $kept {
    puts [format "scan_swap: %-24s %7d in synchronizers, kept" $master $count]
  }
  dict for {master count} $other {
    puts [format "scan_swap: %-24s %7d not swapped" $master $count]
  }
  if {$total == 0} {
    error "scan_swap: no flop was swapped"
  }
}

swap_scan_flops
