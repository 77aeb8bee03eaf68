source [file join [file dirname [info script]] lib common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [env_or IN_DEF build/pnr/3_place.def]

# Supply wires cover the cells at this scale, so only M4 and M5 stay, for the pins.
set options {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

save_image -width [env_or PICTURE_WIDTH 1600] {*}$options [env_or OUT_PNG build/pnr/place.png]
