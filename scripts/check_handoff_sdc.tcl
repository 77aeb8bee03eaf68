package require json

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set label "check-views $mode $corner ($::env(CHECK_PARASITICS) parasitics)"
set failures 0

proc fail {text} {
  puts "$::label FAIL: $text"
  incr ::failures
}

foreach file $::env(CHECK_LIBS) { read_liberty $file }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

# CONSTRAINTS
# Nothing else is read: no helper, no variables, no constraints of the project.
if {[catch { read_sdc -echo $sdc } message]} { fail "$sdc does not read: $message" }
read_spef $::env(CHECK_SPEF)

# Every object pattern of the file must match.
set handle [open $sdc]
set text [read $handle]
close $handle
set patterns 0
foreach {call command words} [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_lib_cells|get_cells|get_nets)\s+(\{[^\}]*\}|[^\]\s]+)\]} $text] {
  if {[string index $words 0] eq "\{"} { set words [lindex $words 0] }
  foreach pattern $words {
    incr patterns
    if {![llength [$command -quiet $pattern]]} { fail "$command $pattern matches nothing" }
  }
}
puts "$label: $patterns object patterns, [expr {$failures == 0 ? "all matched" : "$failures unmatched"}]"

# Every endpoint constrained, every port clocked, no loop.
with_output_to_variable report { check_setup -verbose }
set findings [string trim $report]
if {$findings ne ""} {
  puts $findings
  fail "check_setup reports findings"
} else {
  puts "$label: check_setup clean"
}

# SLACK AGAINST SIGN-OFF
set handle [open $::env(CHECK_REFERENCE)]
set figures [dict get [json::json2dict [read $handle]] figures]
close $handle
set tolerance $::env(CHECK_TOLERANCE_PS)
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fail "the sign-off report has no figure $key"
    continue
  }
  set reference [expr {[dict get $figures $key] * 1000.0}]
  set delta [expr {$slack - $reference}]
  set line [format "%s: %s %.2f ps, sign-off %.2f ps, difference %+.2f ps" $label $check $slack $reference $delta]
  if {$tolerance eq ""} {
    puts "$line (recorded only)"
  } elseif {abs($delta) > $tolerance} {
    fail "$check differs from sign-off by more than $tolerance ps: [format %+.2f $delta] ps"
  } else {
    puts "$line, within $tolerance ps"
  }
}

if {$failures} {
  puts "$label FAIL: $failures findings"
  exit 1
}
puts "$label PASS"
