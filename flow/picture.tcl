# PICTURE OF A PLACED LEVEL
# Drawn by OpenROAD from the stage's DEF, since the layout database is the layout tool's own.
set build_dir [file normalize $::env(BUILD_DIR)]
set stage $::env(STAGE)
if {![info exists ::env(PICTURE_WIDTH)]} {
  set ::env(PICTURE_WIDTH) 1600
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Supply wires would hide the cells, so they are left out.
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins false}} {
  lappend options -display_option $control
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $build_dir/$stage.png
