# Repair of one mode on the routed design of reims_tts, as an incremental ECO

source [file dirname [info script]]/settings.tcl
set mode [env_or ECO_MODE capture]
set out_dir $build/route

# Each mode gets one round on the extracted wires. Long nets, such as the
# reset pads' trees through the synchronizer bypass in capture mode, come
# out slower than the global route foretold. Functional and capture modes
# are repaired for setup and hold, shift mode for hold only, as at the clock
# stage. A mode is repaired when it misses (capture: keeps less than the
# routing margin) or a pin misses its slew or capacitance limit.
#
# A hold round (ECO_CORNER set) loads that corner alone and repairs hold
# only. With the slow and fast views in one session, the gated clock of an
# SRAM came out later at the fast corner than it does alone, so a hold miss
# into the slot table showed only in one-corner timing, as sign-off times
# it, and the typical corner is not loaded at all in the mode rounds.
set hold_corner [env_or ECO_CORNER ""]
set corners [expr {$hold_corner eq "" ? {slow fast} : [list $hold_corner]}]
define_corners {*}$corners
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $out_dir/$design.def
read_sdc $root/constraints/$mode.sdc
source $platform/setRC.tcl
source $root/flow/estimates.tcl
set layer_adjustment $route_layer_adjustment
source $root/flow/routing_layers.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
source $root/flow/keep_cells.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# Slew and capacitance misses on the extracted wires, apart from the
# output pads' board pins, whose 10 pF lies beyond their Liberty limits.
# Hold buffers on long nets into the SRAMs were seen to miss here.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match u_pad_* $pin]} {
      incr count
    }
  }
  return $count
}

set round [expr {$hold_corner eq "" ? $mode : "$mode $hold_corner hold"}]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [electrical_misses]
puts [format "route: %s eco: wns %.3f ns, hold %.3f ns, %d slew or capacitance misses before" $round \
  $setup_before $hold_before $electrical_before]
set setup_floor [dict get [list func 0.0 capture $route_setup_margin shift -1e9] $mode]
if {$hold_corner ne ""} {
  set setup_floor -1e9
  set electrical_before 0
}
if {$setup_before >= $setup_floor && $hold_before >= $hold_margin && $electrical_before == 0} {
  puts "route: $round eco: nothing to repair"
  exit
}

# Sizing and buffering on the failing paths, then an incremental route of
# the nets that changed
remove_fillers
global_route -start_incremental
if {$hold_corner eq ""} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  if {$mode ne "shift"} {
    repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin -hold_margin $hold_margin
  }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $out_dir/drc_eco.rpt -droute_end_iter $route_iterations
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $round eco: $antennas antenna violations"

# Antenna rounds. A hold buffer placed far from its input pad can leave the
# pad's net over the ratio, and that net is dont_touch, which keeps diodes
# off it. The nets in the report take diodes with the guard lifted, and the
# port nets are guarded again before the next route.
set antenna_round 0
while {$antennas > 0 && $antenna_round < 3} {
  incr antenna_round
  set report [open $out_dir/antenna.rpt]
  set violating [regexp -all -inline -line {^Net: (\S+)} [read $report]]
  close $report
  foreach {line name} $violating {
    set nets [get_nets -quiet $name]
    if {[llength $nets] > 0} {
      unset_dont_touch $nets
    }
  }
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_route -end_incremental
  set_dont_touch [get_nets -of_objects [all_inputs]]
  set_dont_touch [get_nets -of_objects [all_outputs]]
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $out_dir/drc_eco.rpt -droute_end_iter $route_iterations
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  puts "route: $round eco: antenna round $antenna_round: $antennas antenna violations"
}

filler_placement $fill_cells
check_placement -verbose
source $root/flow/supplies.tcl
drt::check_drc -output_file $out_dir/drc_final.rpt
set drc_file [open $out_dir/drc_final.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "route: $round eco: $router_violations router violations after fill"

write_def $out_dir/$design.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $out_dir/$design.v
puts "route: $round eco: wrote $out_dir/$design.def, to be extracted again"
