proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "$variable: $::env($variable) is missing"
  }
  return $::env($variable)
}

# INPUTS
foreach variable {PLATFORM_DIR DESIGN_NAME POWER_RESULT POWER_LIMIT_PCT POWER_UNANNOTATED_LIMIT_PCT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}

# VIEWS
# Typical corner of every Vt in the netlist, and the macros' own views so that they link. The macros
# are taken out of both figures below. The typical views repeat a timing group on the outputs of some
# cells, which is harmless here.
suppress_message STA 1212
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach library [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    if {![file readable $nldm/asap7sc7p5t_$library]} {
      fail "missing Liberty $nldm/asap7sc7p5t_$library"
    }
    read_liberty $nldm/asap7sc7p5t_$library
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $nldm/$macro.lib
}

# DESIGN AND PARASITICS
# A routed layout brings its extracted SPEF and its own netlist. A placed one is read from its DEF,
# which holds the same netlist as the simulated one, and the wires are estimated from the placement.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set netlist [require_file POWER_NETLIST]
  set spef [require_file POWER_SPEF]
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  read_sdc [require_file POWER_SDC]
  read_spef $spef
  set measured "netlist $netlist, extracted $spef"
} else {
  set def [require_file POWER_DEF]
  read_def $def
  read_sdc [require_file POWER_SDC]
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set measured "netlist $def, estimated from the placement"
}

# NET NAMES
# The simulator writes one entry for each net of the flat netlist, with SAIF escapes. Both sides are
# compared with every backslash removed.
set net_by_name [dict create]
foreach net [get_nets *] {
  dict set net_by_name [string map {\\ {}} [get_full_name $net]] $net
}
set port_by_name [dict create]
foreach port [get_ports *] {
  dict set port_by_name [string map {\\ {}} [get_full_name $port]] $port
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ACTIVITY
# Each net's toggle count and time at one become the density and duty of every pin on it. A net that
# only the previous file named would keep that file's values and pass for annotated, so its pins are
# cleared.
set annotated_nets [dict create]

proc annotate {file scope} {
  global net_by_name port_by_name clock_ports annotated_nets
  if {![file readable $file]} {
    fail "activity file $file is missing"
  }
  set previous_nets $annotated_nets
  set annotated_nets [dict create]

  set stream [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream

  set unit_ps 1.0
  if {[regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)} $text -> multiplier unit]} {
    set unit_ps [expr {$multiplier * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0} $unit]}]
  }
  if {![regexp {\(DURATION\s+(\d+)\s*\)} $text -> duration] || $duration == 0} {
    fail "$file has no duration"
  }
  set window_ps [expr {$duration * $unit_ps}]

  set path {}
  set blocks {}
  set in_scope 0
  set read_nets 0
  set matched 0
  set missing {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    set depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    if {$depth > 0} {
      if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [string map {\\ {}} $name]
        lappend blocks instance
      } else {
        lappend blocks other
      }
      set in_scope [expr {[join $path /] eq $scope}]
      continue
    }
    if {$depth < 0} {
      for {set i 0} {$i > $depth} {incr i -1} {
        if {[lindex $blocks end] eq "instance"} {
          set path [lrange $path 0 end-1]
        }
        set blocks [lrange $blocks 0 end-1]
      }
      set in_scope [expr {[join $path /] eq $scope}]
      continue
    }
    if {!$in_scope || ![regexp {^\((\S+)\s+(\(.*\))\)$} $line -> name fields]} {
      continue
    }
    incr read_nets
    set name [string map {\\ {}} $name]
    set toggles 0
    set high 0
    regexp {\(TC\s+(\d+)\)} $fields -> toggles
    regexp {\(T1\s+(\d+)\)} $fields -> high
    set density [expr {$toggles / $window_ps}]
    set duty [expr {double($high) / $duration}]

    if {[dict exists $net_by_name $name]} {
      set net [dict get $net_by_name $name]
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
      }
      dict set annotated_nets $name $net
    }
    if {[dict exists $port_by_name $name] && [lsearch -exact $clock_ports $name] < 0} {
      set port [dict get $port_by_name $name]
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
    if {[dict exists $net_by_name $name] || [dict exists $port_by_name $name]} {
      incr matched
    } else {
      lappend missing $name
    }
  }
  if {$read_nets == 0} {
    fail "$file holds no nets under the scope $scope"
  }
  dict for {name net} $previous_nets {
    if {![dict exists $annotated_nets $name]} {
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] > 0} {
        unset_power_activity -pins $pins
      }
    }
  }
  puts [format "power: %s, scope %s, %.1f ns, %d nets read, %d matched, %d not in the netlist" \
          $file $scope [expr {$window_ps / 1000.0}] $read_nets $matched [llength $missing]]
  return $window_ps
}

# MEASUREMENT
# Standard-cell power is the design total less the macro group, read from the power report.
proc report_row {file group} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $text -> internal switching leakage total]} {
    fail "$file has no $group row"
  }
  return [list $internal $switching $leakage $total]
}

proc annotation_share {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins 0
  set unannotated -1
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
      incr pins $count
      if {$origin eq "unannotated"} {
        set unannotated $count
      }
    }
  }
  if {$pins == 0} {
    fail "$file counts no pins"
  }
  return [list $pins [expr {max($unannotated, 0)}]]
}

set report_dir [file dirname $::env(POWER_RESULT)]
file mkdir $report_dir
set failures {}
set results {}
foreach run {full idle} {
  set variable [string toupper $run]
  set window_ps [annotate [require_file POWER_${variable}_ACTIVITY] $::env(POWER_${variable}_SCOPE)]

  report_activity_annotation -report_unannotated > $report_dir/${run}_annotation.rpt
  lassign [annotation_share $report_dir/${run}_annotation.rpt] pins unannotated
  set unannotated_pct [expr {100.0 * $unannotated / $pins}]
  if {$unannotated_pct > $::env(POWER_UNANNOTATED_LIMIT_PCT)} {
    lappend failures [format "%s: %.2f%% of %d pins unannotated" $run $unannotated_pct $pins]
  }

  report_power -digits 6 > $report_dir/${run}_power.rpt
  set total [lindex [report_row $report_dir/${run}_power.rpt Total] 3]
  set macro [lindex [report_row $report_dir/${run}_power.rpt Macro] 3]
  set cells_mw [expr {($total - $macro) * 1000.0}]
  dict set results $run [list $cells_mw $window_ps $pins $unannotated_pct]
  puts [format "power: %s window %.1f ns, %d pins, %.2f%% unannotated, standard cells %.4f mW, macros %.4f mW left out" \
          $run [expr {$window_ps / 1000.0}] $pins $unannotated_pct $cells_mw [expr {$macro * 1000.0}]]
}

# VERDICT
set full_mw [lindex [dict get $results full] 0]
set idle_mw [lindex [dict get $results idle] 0]
if {$full_mw <= 0.0} {
  fail "full load shows no standard-cell power"
}
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
if {$ratio_pct > $::env(POWER_LIMIT_PCT)} {
  lappend failures [format "ratio %.2f%% above %s%%" $ratio_pct $::env(POWER_LIMIT_PCT)]
}

set stream [open $::env(POWER_RESULT) w]
foreach line [list "measured $measured" [format "idle_mw %.4f" $idle_mw] [format "full_mw %.4f" $full_mw] \
                [format "ratio_pct %.2f" $ratio_pct] [format "limit_pct %s" $::env(POWER_LIMIT_PCT)]] {
  puts $line
  puts $stream $line
}
if {[llength $failures] > 0} {
  puts $stream "FAIL"
  close $stream
  fail [join $failures "; "]
}
puts $stream "PASS"
close $stream
puts "POWER PASS"
