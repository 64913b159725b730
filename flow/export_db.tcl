# Routed database for sign-off: the DEF with every LEF it was made with

source [file dirname [info script]]/settings.tcl
set def_file [env_or EXPORT_DEF $build/route/$design.def]
set db_file [env_or EXPORT_DB $build/route/$design.odb]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
write_db $db_file
puts "export: wrote $db_file"
