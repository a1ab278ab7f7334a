source [file join [file dirname [info script]] settings.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(IO_LEF)
read_lef $env(BONDPAD_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
set stage [setting IMAGE_STAGE detail_place]
read_def $build_dir/$stage.def

# cells and macros, without the supply wires over them
save_image -width [setting IMAGE_WIDTH 2400] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [setting IMAGE_OUT $build_dir/place.png]
