# Floorplan of reims_tts: core, pad ring, macros, scan flops and power grid

source [file dirname [info script]]/settings.tcl
set out_dir $build/floorplan
file mkdir $out_dir

# Design
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Core size. Flops count at the area of their scan twin, since they are
# swapped before placement, and the pads stay out of the sum.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set core_rows [expr {round($core_side / $row_height)}]
set core_sites [expr {round($core_rows * $row_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Die. The ring needs 21 slots a side with a filler between pads. The core
# offset is a multiple of 3.36 um across and of the row height upwards, so
# rows and tracks share one grid.
set die_size [expr {ceil($core_width + 2.0 * ($ring_offset + $pad_length + $pad_to_core))}]
set ring_limited [expr {ceil(21.0 * ($pad_width + 1.0) + 2.0 * ($ring_offset + $pad_length))}]
if {$die_size < $ring_limited} {
  set die_size $ring_limited
}
set core_x [expr {floor(($die_size - $core_width) / 2.0 / 3.36) * 3.36}]
set core_y [expr {floor(($die_size - $core_height) / 2.0 / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_size]
puts [format "floorplan: utilization %.1f%% of the core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' own grid: 0.48 um across the rows, 0.42 um along them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Scan flops go in before the grid, then pads, macros and grid
source $root/flow/scan_swap.tcl
source $root/flow/pads.tcl
source $root/flow/macros.tcl
source $root/flow/pdn.tcl

write_def $out_dir/$design.def
puts "floorplan: wrote $out_dir/$design.def"
