# Trial of a metal-only revision change on the stamped layout
#
# Each revision bit of the stamp is driven by one of a pair of tie cells.
# This stage moves every bit whose value differs between TRIAL_FROM and
# TRIAL_VALUE to the other tie cell of its pair, routes only those nets
# again and checks that no cell was added, removed, resized, moved or
# turned. It is a trial of the procedure, not a release: its database stays
# under build/eco/.

source [file dirname [info script]]/settings.tcl
set start_def [env_or TRIAL_START_DEF $build/eco/revision/route/$design.def]
set out_dir [env_or TRIAL_DIR $build/eco/revision_metal]/route
foreach name {TRIAL_FROM TRIAL_VALUE} {
  if {![info exists ::env($name)] || ![regexp {^0[xX][0-9a-fA-F]{2}$} $::env($name)]} {
    error "trial: $name must be given as 0xNN"
  }
}
set from_value $::env(TRIAL_FROM)
set to_value $::env(TRIAL_VALUE)
file mkdir $out_dir

define_corners slow fast
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_def $start_def
source $root/flow/constraints.tcl
source $root/flow/estimates.tcl
set layer_adjustment $route_layer_adjustment
source $root/flow/routing_layers.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set changes [open $out_dir/trial_changes.txt w]

# Every cell as it stands before the change: master, place, orientation
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set before [cell_states]
puts "trial: [dict size $before] cells before the change"

# Every cell stays where it is
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}

proc tie_pin {bit value} {
  set cell [expr {$value ? "revision_tie_high_$bit" : "revision_tie_low_$bit"}]
  set inst [$::block findInst u_core.u_cfg.$cell]
  if {$inst eq "NULL"} {
    error "trial: no cell u_core.u_cfg.$cell"
  }
  return [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]]
}

global_route -start_incremental
set routed_nets {}
foreach bit {24 25 26 27 28 29 30 31} {
  set old [expr {($from_value >> ($bit - 24)) & 1}]
  set new [expr {($to_value >> ($bit - 24)) & 1}]
  set net [$block findNet u_core.u_cfg.design_revision_$bit]
  if {$net eq "NULL"} {
    error "trial: no net u_core.u_cfg.design_revision_$bit"
  }
  set old_pin [tie_pin $bit $old]
  if {[$old_pin getNet] ne $net} {
    error "trial: design_revision_$bit is not driven by the tie cell of value $old"
  }
  if {$old == $new} {
    continue
  }
  set new_pin [tie_pin $bit $new]
  if {[$new_pin getNet] ne "NULL"} {
    error "trial: the spare tie cell of bit $bit is connected"
  }
  $old_pin disconnect
  $new_pin connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed_nets [$net getName]
  puts $changes "bit $bit: $old to $new, net [$net getName] from [[$old_pin getInst] getName] to [[$new_pin getInst] getName]"
}
if {[llength $routed_nets] == 0} {
  error "trial: revision $to_value changes no bit of $from_value"
}
puts "trial: [llength $routed_nets] nets to route"
global_route -end_incremental

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $out_dir/drc_trial.rpt -droute_end_iter $route_iterations
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "trial: $antennas antenna violations"

# Placement status back as it was, then the comparison of every cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 4]
  }
}
set after [cell_states]
set differences 0
foreach name [lsort [dict keys $before]] {
  if {![dict exists $after $name]} {
    puts $changes "cell removed $name"
    incr differences
  } elseif {[dict get $before $name] ne [dict get $after $name]} {
    puts $changes "cell changed $name: [dict get $before $name] -> [dict get $after $name]"
    incr differences
  }
}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    puts $changes "cell added $name"
    incr differences
  }
}
puts "trial: $differences cells added, removed, resized, moved or turned"

drt::check_drc -output_file $out_dir/drc_final.rpt
set drc_file [open $out_dir/drc_final.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "trial: $router_violations router violations"
close $changes

write_def $out_dir/$design.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $out_dir/$design.v
if {$differences > 0 || $antennas > 0 || $router_violations > 0} {
  error "trial: not a metal-only change ($differences cells, $antennas antennas, $router_violations router violations)"
}
puts "trial: wrote $out_dir/$design.def"
