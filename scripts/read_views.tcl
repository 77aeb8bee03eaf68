read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
foreach file $::env(VIEW_LIBS) { read_liberty $file }

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  puts "check-views layout FAIL: $::env(VIEW_LEF) holds no macro $::env(DESIGN_NAME)"
  exit 1
}
set pins [llength [$master getMTerms]]
set libraries [lsearch -all -inline [lmap lib [get_libs *] { get_name $lib }] $::env(DESIGN_NAME)_*]
puts [format "check-views layout: macro %s, class %s, %.3f x %.3f um, %d pins; models %s" [$master getName] \
  [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $pins [join [lsort $libraries] ", "]]
if {[llength $libraries] != [llength $::env(VIEW_LIBS)]} {
  puts "check-views layout FAIL: [llength $libraries] of [llength $::env(VIEW_LIBS)] models read"
  exit 1
}
