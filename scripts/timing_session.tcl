proc fail {message} {
  puts "PATHS FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {name} {
  set file [setting $name]
  if {![file readable $file]} {
    fail "$name: $file is missing"
  }
  return $file
}

set mode [setting PATHS_MODE]
set corner [setting PATHS_CORNER]
set out [setting PATHS_OUT]
set spef [readable PATHS_SPEF]

# VIEWS AND LAYOUT
# One corner a session, as sign-off times it. The kit's views repeat a timing group on some outputs.
suppress_message STA 1212
suppress_message STA 1122

# The kit's clock gate makes its clock arc conditional on ENA or SE. With scan_en tied to 1 in shift, the
# timer drops that arc and the gated branches lose their clock, so the arc is read without the condition.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $out/liberty_${mode}_$corner
foreach library [setting PATHS_LIBS] {
  if {![file readable $library]} {
    fail "library $library is missing"
  }
  if {[file extension $library] eq ".lib"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {[string first $gate_condition $text] >= 0} {
      set library $out/liberty_${mode}_$corner/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle [string map [list $gate_condition ""] $text]
      close $handle
    }
  }
  read_liberty $library
}

# The layout tool writes a newer database schema than OpenROAD reads, so the layout comes from the DEF.
foreach lef [setting PATHS_LEFS] {
  if {![file readable $lef]} {
    fail "LEF $lef is missing"
  }
  read_lef $lef
}
read_def [readable PATHS_DEF]

# CONSTRAINTS AND PARASITICS
# The mode's SDC is sourced from the repository root after the tree is built, so that the port budgets
# count from the mean clock arrival. It asks for arrivals, after which the timer keeps each net's reduced
# model, so the SPEF is read once more behind it.
read_spef $spef
set ::clock_tree_built 1
foreach sdc [setting PATHS_SDC] {
  if {[catch {source $sdc} message]} {
    fail "$sdc: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
