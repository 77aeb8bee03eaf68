# The layout from its DEF, extracted as sign-off extracts it. The technology LEF gives the cuts no
# resistance, so each via layer takes the platform's figure from its parasitics settings.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
