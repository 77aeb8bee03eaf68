source [file join [file dirname [info script]] lib common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [env_or IN_DEF build/pnr/3_place.def]

# Supply wires cover the cells at this scale, so a placed design shows only M4 and M5, for the pins, and a
# routed one its signal layers without the M8 and M9 grid.
set hidden [env_or PICTURE_HIDDEN_LAYERS {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

save_image -width [env_or PICTURE_WIDTH 1600] {*}$options [env_or OUT_PNG build/pnr/place.png]
