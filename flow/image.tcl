source [file join [file dirname [info script]] settings.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(IO_LEF)
read_lef $env(BONDPAD_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build_dir/detail_place.def

# cells and macros, without the supply wires over them
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/place.png
