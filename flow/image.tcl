# Layout picture of a saved stage

source [file dirname [info script]]/settings.tcl
set def_file [env_or IMAGE_DEF $build/place/$design.def]
set image [file normalize [env_or IMAGE_FILE $root/runs/placement.png]]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# The whole die with cells, macros and pads, without wires or names
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 \
  -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Misc/Instances/Names false} $image
