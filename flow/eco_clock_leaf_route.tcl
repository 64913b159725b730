# Clock-leaf swaps of eco_clock_leaf.tcl made on the routed design of reims_tts, as an incremental ECO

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
read_sdc $func_sdc
source $platform/setRC.tcl
source $root/flow/estimates.tcl
set layer_adjustment $route_layer_adjustment
source $root/flow/routing_layers.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

set swap_file [open $out_dir/leaf_swaps.txt]
set swaps [split [string trim [read $swap_file]] \n]
close $swap_file
if {[llength $swaps] == 0} {
  puts "leaf route: nothing to swap"
  exit
}

# The swapped inverters keep their sites, so only their nets are routed again
remove_fillers
global_route -start_incremental
foreach swap $swaps {
  lassign $swap leaf cell
  replace_cell $leaf $cell
  puts "leaf route: $leaf to $cell"
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $out_dir/drc_eco.rpt -droute_end_iter $route_iterations
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "leaf route: $antennas antenna violations"
filler_placement $fill_cells
check_placement -verbose
source $root/flow/supplies.tcl
drt::check_drc -output_file $out_dir/drc_final.rpt
set drc_file [open $out_dir/drc_final.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "leaf route: $router_violations router violations after fill"

write_def $out_dir/$design.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $out_dir/$design.v
puts "leaf route: wrote $out_dir/$design.def, to be extracted again"
