read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IN_DEF)

# cells, macros and pins, and the layers named in IMAGE_LAYERS
set shown {}
if {[info exists ::env(IMAGE_LAYERS)]} {
  set shown $::env(IMAGE_LAYERS)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {[lsearch -exact $shown $layer] < 0} {
    lappend options -display_option [list Layers/$layer false]
  }
}
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(OUT_IMAGE)
