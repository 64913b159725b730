# Design revision in reply word 4: functional ECO on the routed layout

source [file dirname [info script]]/settings.tcl
set start_def [env_or ECO_START_DEF $build/route/$design.def]
set eco_build [env_or ECO_BUILD $build/eco/revision]
set out_dir $eco_build/route
file mkdir $out_dir

# Major number in bits 31:28, minor in bits 27:24. make passes the value,
# and a missing one stops the stage rather than stamp a default.
if {![info exists ::env(REVISION)] || ![regexp {^0[xX][0-9a-fA-F]{2}$} $::env(REVISION)]} {
  error "eco: REVISION must be given as 0xNN"
}
set revision $::env(REVISION)
puts "eco: design revision $revision"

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes [open $out_dir/eco_changes.txt w]

# Start cells are fixed for the whole session, so that no step moves one
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
puts "eco: [dict size $start_status] start cells fixed"

# Reply registers of the configuration engine. The word and index registers
# keep their RTL names through synthesis and layout.
array set register {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core\.u_cfg\.(reply_data|reply_index)\[([0-9]+)\]} $plain -> word bit] &&
      [[$inst getMaster] isSequential]} {
    set register($word,$bit) $inst
  }
}
foreach key [concat {reply_index,0 reply_index,1 reply_index,2 reply_index,3 reply_index,4 reply_index,5} \
             {reply_data,24 reply_data,25 reply_data,26 reply_data,27 reply_data,28 reply_data,29 \
              reply_data,30 reply_data,31}] {
  if {![info exists register($key)]} {
    error "eco: no register for $key"
  }
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_cell {master name} {
  set found [$::db findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $found $name]
  puts $::changes "cell $name $master"
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Nets that change their pins lose their wires and are routed again
set touched_nets {}
proc touch {net} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

global_route -start_incremental

# Word 4 is built when reply_index goes from 3 to 4. reply_index is 3 and
# its next value has bit 2 set only on that step: a configuration check
# clears the index, and a reply word not yet taken holds it.
set index_upper_zero [new_net u_core.u_cfg.revision_index_upper_zero]
set decode [new_cell sg13g2_nor4_1 u_core.u_cfg.revision_decode]
foreach pin {A B C D} bit {5 4 3 2} {
  set net [pin_net $register(reply_index,$bit) Q]
  join_pin $decode $pin $net
  touch $net
}
join_pin $decode Y $index_upper_zero

set word4_select [new_net u_core.u_cfg.revision_word4_select]
set select [new_cell sg13g2_and4_1 u_core.u_cfg.revision_select]
join_pin $select A $index_upper_zero
foreach pin {B C} bit {1 0} {
  set net [pin_net $register(reply_index,$bit) Q]
  join_pin $select $pin $net
  touch $net
}
set index_next [pin_net $register(reply_index,2) D]
join_pin $select D $index_next
touch $index_next
join_pin $select X $word4_select

# The kit's Liberty allows a fanout of 8. On the release 2.0 layout
# reply_index[2] and [3] already drive 8 loads each, so the decode's pin
# made 9. Where a tapped net would pass 8, a buffer takes the new pins and
# the old load nearest to the register, and the register keeps 8.
set max_fanout 8
set fanout_buffers {}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
foreach key {reply_index,5 reply_index,4 reply_index,3 reply_index,2 reply_index,1 reply_index,0} {
  set net [pin_net $register($key) Q]
  set loads [net_loads $net]
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set bit [lindex [split $key ,] 1]
  set new_loads {}
  set old_loads {}
  foreach iterm $loads {
    if {[string match u_core.u_cfg.revision_* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      set box [[$iterm getInst] getBBox]
      set register_box [$register($key) getBBox]
      lappend old_loads [list [expr {abs([$box xMin] - [$register_box xMin]) + abs([$box yMin] - [$register_box yMin])}] $iterm]
    }
  }
  set old_loads [lmap item [lsort -integer -index 0 $old_loads] {lindex $item 1}]
  set moved [expr {[llength $loads] - [llength $new_loads] + 1 - $max_fanout}]
  set buffer [new_cell sg13g2_buf_1 u_core.u_cfg.revision_fanout_$bit]
  set buffered [new_net u_core.u_cfg.revision_index_$bit]
  foreach iterm [concat $new_loads [lrange $old_loads 0 [expr {$moved - 1}]]] {
    $iterm disconnect
    $iterm connect $buffered
  }
  join_pin $buffer A $net
  join_pin $buffer X $buffered
  lappend fanout_buffers $buffer
  puts $changes "fanout: reply_index\[$bit\] drove [llength $loads] loads, buffer takes [llength $new_loads] new and $moved old"
}

# One multiplexer a bit, ahead of the word register's D pin. Each bit is
# driven by a tie cell of its value with a tie cell of the other value
# beside it, so a later revision is a metal-only change of that net.
foreach bit {24 25 26 27 28 29 30 31} {
  set flop $register(reply_data,$bit)
  set word_next [pin_net $flop D]
  touch $word_next
  [$flop findITerm D] disconnect

  set revision_bit [new_net u_core.u_cfg.design_revision_$bit]
  set value [expr {($revision >> ($bit - 24)) & 1}]
  set tie_high [new_cell sg13g2_tiehi u_core.u_cfg.revision_tie_high_$bit]
  set tie_low [new_cell sg13g2_tielo u_core.u_cfg.revision_tie_low_$bit]
  if {$value} {
    join_pin $tie_high L_HI $revision_bit
  } else {
    join_pin $tie_low L_LO $revision_bit
  }

  set mux [new_cell sg13g2_mux2_1 u_core.u_cfg.revision_mux_$bit]
  set mux_out [new_net u_core.u_cfg.revision_data_$bit]
  join_pin $mux A0 $word_next
  join_pin $mux A1 $revision_bit
  join_pin $mux S $word4_select
  join_pin $mux X $mux_out
  join_pin $flop D $mux_out
  puts $changes "bit $bit: value $value, tie [expr {$value ? {high} : {low}}], register [$flop getName]"
}

# Free sites
# Every gap in the rows holds fill cells. A new cell takes a run of
# adjacent fill cells of exactly its width, so no other fill cell changes.
array set row_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend row_fill($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names row_fill] {
  set row_fill($y) [lsort -integer -index 0 $row_fill($y)]
}
set row_pitch [expr {round($row_height * $dbu)}]

# Metal2 wires over the rows near the reply registers. A Metal2 wire over a
# new cell's pin leaves the router no way to reach that pin without moving
# the wire, so such a site costs as much as 200 um more of wire.
set window_margin [expr {100 * $dbu}]
set window_x0 1e18
set window_y0 1e18
set window_x1 -1e18
set window_y1 -1e18
foreach key [array names register] {
  set box [$register($key) getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] - $window_margin)}]
  set window_y0 [expr {min($window_y0, [$box yMin] - $window_margin)}]
  set window_x1 [expr {max($window_x1, [$box xMax] + $window_margin)}]
  set window_y1 [expr {max($window_y1, [$box yMax] + $window_margin)}]
}
set metal2 [[ord::get_db_tech] findLayer Metal2]
set row_origin [lindex [lsort -integer [array names row_fill]] 0]
array set row_metal2 {}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $metal2} {
      continue
    }
    set steps [expr {int(floor(double([$shape yMin] - $row_origin) / $row_pitch))}]
    for {set y [expr {$row_origin + $steps * $row_pitch}]} {$y < [$shape yMax]} {incr y $row_pitch} {
      lappend row_metal2($y) [list [$shape xMin] [$shape xMax]]
    }
  }
}
set crossing_cost [expr {200 * $dbu}]

# Spans of the signal pins of a run of cells, from the run's left edge,
# widened by the Metal2 spacing. Mirroring about the x axis keeps them.
set metal2_spacing [$metal2 getSpacing]
proc pin_spans {cells} {
  global metal2_spacing
  set spans {}
  set offset 0
  foreach inst $cells {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend spans [list [expr {$offset + [$box xMin] - $metal2_spacing}] [expr {$offset + [$box xMax] + $metal2_spacing}]]
        }
      }
    }
    incr offset [$master getWidth]
  }
  return $spans
}

proc metal2_crossings {y x0 spans} {
  global row_metal2
  set count 0
  if {[info exists row_metal2($y)]} {
    foreach wire $row_metal2($y) {
      lassign $wire wire_x0 wire_x1
      foreach span $spans {
        if {$wire_x1 > $x0 + [lindex $span 0] && $wire_x0 < $x0 + [lindex $span 1]} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

proc free_site {width spans target_x target_y} {
  global row_fill row_pitch crossing_cost
  set best {}
  set best_cost 1e18
  foreach y [array names row_fill] {
    set row_cost [expr {abs($y + $row_pitch / 2 - $target_y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set fills $row_fill($y)
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x0 w0
      set cost [expr {$row_cost + abs($x0 + $width / 2 - $target_x)}]
      if {$cost >= $best_cost} {
        continue
      }
      set covered $w0
      set last $first
      while {$covered < $width && $last + 1 < $count} {
        lassign [lindex $fills $last] xl wl
        lassign [lindex $fills [expr {$last + 1}]] xn wn
        if {$xn != $xl + $wl} {
          break
        }
        incr last
        incr covered $wn
      }
      if {$covered != $width} {
        continue
      }
      set cost [expr {$cost + $crossing_cost * [metal2_crossings $y $x0 $spans]}]
      if {$cost < $best_cost} {
        set best [list $y $first $last]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Each cell, or pair of cells side by side, goes to the run of fill cells
# nearest to its target
proc place_on_fill {cells target_x target_y} {
  global row_fill block changes
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set site [free_site $width [pin_spans $cells] $target_x $target_y]
  if {$site eq ""} {
    error "eco: no run of fill cells fits [lmap inst $cells {$inst getName}]"
  }
  lassign $site y first last
  set fills [lrange $row_fill($y) $first $last]
  lassign [lindex $fills 0] x first_width first_fill
  set orient [$first_fill getOrient]
  foreach fill $fills {
    set fill_inst [lindex $fill 2]
    puts $changes "fill removed [$fill_inst getName] [[$fill_inst getMaster] getName]"
    odb::dbInst_destroy $fill_inst
  }
  set row_fill($y) [lreplace $row_fill($y) $first $last]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $changes [format "placed %s at %.2f %.2f %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]
    incr x [[$inst getMaster] getWidth]
  }
}

proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The decoder among the index registers, the select gate beside it, each
# multiplexer beside its word register and the tie pair beside the
# multiplexer
place_on_fill $decode {*}[pin_centre $decode]
place_on_fill $select {*}[box_centre $decode]
foreach buffer $fanout_buffers {
  place_on_fill $buffer {*}[pin_centre $buffer]
}
foreach bit {24 25 26 27 28 29 30 31} {
  set mux [$block findInst u_core.u_cfg.revision_mux_$bit]
  place_on_fill $mux {*}[box_centre $register(reply_data,$bit)]
  set ties [list [$block findInst u_core.u_cfg.revision_tie_high_$bit] [$block findInst u_core.u_cfg.revision_tie_low_$bit]]
  place_on_fill $ties {*}[box_centre $mux]
}
check_placement -verbose
source $root/flow/supplies.tcl

# Routing of the touched and new nets only
set routed_nets {}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed_nets [$net getName]
}
foreach net [$block getNets] {
  if {[string match u_core.u_cfg.revision_* [$net getName]] || [string match u_core.u_cfg.design_revision_* [$net getName]]} {
    lappend routed_nets [$net getName]
  }
}
foreach name $routed_nets {
  puts $changes "net routed $name"
}
puts "eco: [llength $routed_nets] nets to route"
global_route -end_incremental

set round 0
while {1} {
  incr round
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $out_dir/drc_eco.rpt -droute_end_iter $route_iterations
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  puts "eco: round $round: $antennas antenna violations"
  if {$antennas == 0 || $round == 3} {
    break
  }
  # Port nets are dont_touch, which keeps diodes off them, so the nets in
  # the report lose the guard for the repair
  set report [open $out_dir/antenna.rpt]
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $report]] {
    set nets [get_nets -quiet $name]
    if {[llength $nets] > 0} {
      unset_dont_touch $nets
    }
  }
  close $report
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_route -end_incremental
  set_dont_touch [get_nets -of_objects [all_inputs]]
  set_dont_touch [get_nets -of_objects [all_outputs]]
}
if {$antennas > 0} {
  error "eco: $antennas antenna violations after $round rounds"
}

# Start cells keep their placement status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
drt::check_drc -output_file $out_dir/drc_final.rpt
set drc_file [open $out_dir/drc_final.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "eco: $router_violations router violations"
if {$router_violations > 0} {
  error "eco: $router_violations router violations"
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added"
close $changes

write_def $out_dir/$design.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers $fill_cells] $out_dir/$design.v
puts "eco: wrote $out_dir/$design.def"
