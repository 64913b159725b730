# Power grid: TopMetal ring and mesh fed by the twelve core supply pads,
# Metal5 only in the macro grids over the SRAM strips

source $root/flow/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Every TopMetal line is wider than 5 um, so a VDD and VSS pair
# keeps 5 um between them to meet the kit's TopMetal2 spacing for long
# parallel runs (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
# The rail vias to TopMetal1 are kept to a few cuts across. Stacks as wide
# as the 6 um strap left three vertical tracks per gcell under every strap
# and overflowed the global route there. Each junction carries about 10 uA,
# so the narrower stack adds well under a millivolt.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs. Upright ones (north and south banks, slot-table copies) have their
# Metal4 supply pins running north-south: horizontal Metal5 straps cross
# them and reach TopMetal1. The turned west and east banks have their pins
# running east-west under the TopMetal1 straps, so stacked vias join them.
set srams [list $bank_master $table_master]
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX R180 MY} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# Each core supply net whole
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out_dir/grid_$net.rpt
}
