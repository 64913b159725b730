# Global placement, scan stitching and legal placement of reims_tts

source [file dirname [info script]]/settings.tcl
set out_dir $build/place
file mkdir $out_dir

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $build/floorplan/$design.def
source $root/flow/constraints.tcl
source $root/flow/routing_layers.tcl

# The stagger line, the group muxes and the clock gates keep their cells:
# placement repair may neither size nor remove them
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master] || [string match sg13g2_slgcp* $master]} {
    lappend clock_cells [$inst getName]
  }
}
foreach pad {u_pad_core_clk u_pad_ref_clk} {
  set clock_net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $clock_cells]

# Pads and the nets between pads and bond pads are never buffered
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pad_cells [$inst getName]
  }
}
set_dont_touch [get_cells $pad_cells]
set_dont_touch [get_nets -of_objects [all_inputs]]
set_dont_touch [get_nets -of_objects [all_outputs]]

# Scan-out stages, found before placement may buffer their nets
source $root/flow/scan_ends.tcl
set scan_out_stages {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set scan_out_stages $chain [scan_out_stage_of $chain [dict values $scan_twin]]
}
if {[dict size $scan_out_stages] != 8} {
  error "place: [dict size $scan_out_stages] scan-out stages found, 8 expected"
}

# Global placement
global_placement -density $place_density -timing_driven

# Chains by location, then a tree for scan_en and the legal placement.
# Regrouping moves clock pins, so the clock cells are free for that moment.
unset_dont_touch [get_cells $clock_cells]
source $root/flow/scan_stitch.tcl
set_dont_touch [get_cells $clock_cells]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# New buffers take their supplies like every other cell
source $root/flow/supplies.tcl

# Macros stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getPlacementStatus] ne "FIRM"} {
    error "place: macro [$inst getName] has moved"
  }
}

# Every endpoint is timed and every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock > $out_dir/check_setup.rpt
set check_file [open $out_dir/check_setup.rpt]
set unchecked [string trim [read $check_file]]
close $check_file
if {$unchecked ne ""} {
  puts [string range $unchecked 0 2000]
  error "place: the constraints leave endpoints or clock pins untimed"
}

write_def $out_dir/$design.def

# The netlist leaves out the cells that are only physical: bond pads,
# corner cells and pad fillers
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers] $out_dir/$design.v
puts "place: wrote $out_dir/$design.def and $out_dir/$design.v"
