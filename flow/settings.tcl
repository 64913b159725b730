# Layout settings for reims_tts, by stage

set design reims_tts
set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [env_or LAYOUT_BUILD $root/build]
set netlist [env_or NETLIST $build/synth/reims_tts.v]
set func_sdc [env_or FUNC_SDC $root/constraints/func.sdc]

# Views. The layout is read with the flow platform's LEFs and timed with its
# Liberty, which sign-off reads too, so that vias and cells are checked
# against the rules they were made with and the flow's slack is sign-off's.
# The kit's own cell Liberty is a later revision with other delays. The
# SRAMs and pads come from the kit: the platform has no 512x32 SRAM, and its
# 512x64 view gives the output pins a limit of 6.4e-14 pF, a unit slip that
# makes repair buffer every read data pin. The kit's view is otherwise the
# same file, with 0.064 pF there.
set tech_lef $platform/lef/sg13g2_tech.lef
set lef_files [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]

# Floorplan
# The close flags of release 2.1 added about 4,000 cells, the passing over
# of release 2.2 about 1,000 and the write handling and hold check of the
# schedule engine about 6,200 more. At 55.7% the core stays at release 2.0's
# 2098 um (555 rows), so the die and the pad ring do not change (54.1% gave
# a core that left no room for a VDD strap beside the port 4 bank's pins,
# and 55.5% gave 556 rows and a 2862 um die, over the die-area goal).
set target_utilization 0.557
set site CoreSite
set row_height 3.78
set site_width 0.48
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Pad ring: bond pads and seal ring lie outside the pads, and the core keeps
# clear of the pads' inner edge by the core ring and its spacing.
set pad_csv $root/doc/pads.csv
set pad_width 80.0
set pad_length 180.0
set bondpad_size 70.0
set sealring_space 70.0
set ring_offset [expr {$bondpad_size + $sealring_space}]
set pad_to_core 60.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros: channels in microns. A slot-table copy escapes about 140 nets
# (64 read bits, 64 write bits, address and controls) sideways on Metal3
# and Metal5 only, 2.4 tracks per micron each. At 60% of the tracks that
# needs 49 um, and three rows of capture registers take another 12 um.
set table_channel 70.0
set free_channel 40.0
set bank_channel 50.0

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set strap_width 6.0
set strap_spacing 5.0
set strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set rail_via_columns 4

# Scan
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_strip 40.0

# Placement and routing layers. The SRAMs block Metal1 in their LEF and
# only part of Metal2 to Metal4, so every stage that routes takes the
# capacity of the other signal layers away over each macro.
set min_signal_layer Metal2
set max_signal_layer Metal5
set macro_signal_layers {Metal5}
set place_density 0.62
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}

# Timing
set derate_early 0.95
set derate_late 1.05

# Cells that no repair or tree may use. Decap cells break Metal1 spacing
# once routed, and the latch clock gates belong to the RTL's wrappers.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_decap_* sg13g2_antennanp sg13g2_fill_* sg13g2_dfrbp_2}

# Clock tree. The clock hub (group muxes, SRAM clock gates and the stagger
# line) sits at the core centre, and each clock pad reaches it over a trunk
# of buffers a fixed distance apart on Metal4 and Metal5.
set trunk_cell sg13g2_buf_16
set trunk_spacing 750.0
set trunk_layers Metal4-Metal5
set clock_max_skew 0.25
set clock_max_slew 0.15
set clock_cluster_size 8
set balance_cell sg13g2_buf_8
set gate_balance_cell sg13g2_buf_2
set balance_step 0.08
set balance_rounds 12
set hold_margin 0.05
set sram_hold_margin 0.10
set capture_setup_margin 0.8

# Routing
set route_setup_margin 0.1
# Slew at a clock leaf's pins at the slow corner after a leaf swap. Sign-off
# holds clock pins to 150 ps at the typical corner, which the slow corner
# reads about 1.3 times slower.
set clock_leaf_slew 0.19
# percent below Liberty's slew and capacitance limits
set route_slew_margin 20
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The routing stages give Metal2 to Metal5 a smaller reserve than placement
# does. At 0.5 on Metal2 the global route overflowed by 300 tracks in the
# strip between the east core edge and the pads, where the slot-table nets
# leave the stack sideways and no cell pin needs the reserve. The detailed
# router cleared the same layout in five passes, so the reserve was wider
# than pin access needs.
set route_layer_adjustment {Metal2 0.4 Metal3 0.4 Metal4 0.15 Metal5 0.15}
