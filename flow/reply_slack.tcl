# Worst setup slack into the reply word's revision bits (reply_data[31:24])
# at the slow corner in functional mode, for the record of each revision stage

source [file dirname [info script]]/settings.tcl
set out_dir $build/route

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $out_dir/$design.def
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/${design}_slow.spef

set endpoints {}
foreach pin [get_pins -hierarchical -filter "name == D"] {
  if {[regexp {u_core\.u_cfg\.reply_data\\?\[(2[4-9]|3[01])\\?\]} [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] != 8} {
  error "reply slack: [llength $endpoints] D pins of reply_data\[31:24\] found, 8 expected"
}
set path [lindex [find_timing_paths -to $endpoints -path_delay max -sort_by_slack -group_path_count 1] 0]
puts [format "reply slack: %.3f ns at %s (func, slow)" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
