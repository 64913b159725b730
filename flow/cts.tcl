# Clock hub, trunks, clock trees and timing repair of reims_tts

source [file dirname [info script]]/settings.tcl
set out_dir $build/cts
file mkdir $out_dir

# Slow and fast views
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
read_def $build/place/$design.def
source $root/flow/constraints.tcl

source $root/flow/estimates.tcl
source $root/flow/routing_layers.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc pad_net {pad} {
  return [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
}

proc loads_of {net master_pattern pin} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc group_of {inst} {
  if {![regexp {g_group\\?\[([0-3])\\?\]} [$inst getName] -> group]} {
    error "cts: [$inst getName] belongs to no scan group"
  }
  return $group
}

# Clock hub cells, found from the pads. The SRAM gates are the clock gates
# whose output reaches a macro clock pin. Every other gate belongs to the
# register trees of a FIFO entry or a descriptor.
set core_muxes [loads_of [pad_net u_pad_core_clk] sg13g2_mux2_* A0]
set ref_muxes [loads_of [pad_net u_pad_ref_clk] sg13g2_mux2_* A0]
set sram_gates {}
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    lappend sram_gates $inst
  } else {
    lappend register_gates $inst
  }
}
set stagger_cells {}
set stagger_net [pad_net u_pad_scan_clk]
while {[llength [set next [loads_of $stagger_net sg13g2_dlygate* A]]] == 1} {
  lappend stagger_cells [lindex $next 0]
  set stagger_net [[[lindex $next 0] findITerm X] getNet]
}
if {[llength $core_muxes] != 4 || [llength $ref_muxes] != 4 || [llength $sram_gates] != 4} {
  error "cts: hub has [llength $core_muxes] core muxes, [llength $ref_muxes] RMII muxes\
    and [llength $sram_gates] SRAM gates, 4 of each expected"
}
puts "cts: [llength $register_gates] register clock gates below the hub"
if {[llength $stagger_cells] == 0 || [llength $stagger_cells] % 3 != 0} {
  error "cts: stagger line of [llength $stagger_cells] cells is not three equal steps"
}

# Hub placement. The group muxes sit in one row at the centre with the
# RMII muxes above and the SRAM gates below, so every group tree starts
# from the same point. Legalization moves them by a few sites at most.
set hub_pitch 8.0
foreach {cells row} [list $core_muxes 0 $ref_muxes 2 $sram_gates -2] {
  foreach inst $cells {
    set x [expr {$center_x + ([group_of $inst] - 2) * $hub_pitch}]
    set y [expr {$center_y + $row * $row_height}]
    place_inst -name [$inst getName] -location [list $x $y]
  }
}
set steps [expr {[llength $stagger_cells] / 3}]
set index 0
foreach inst $stagger_cells {
  set x [expr {$center_x + ($index % $steps - $steps / 2) * $hub_pitch}]
  set y [expr {$center_y - (4 + $index / $steps) * $row_height}]
  place_inst -name [$inst getName] -location [list $x $y]
  incr index
}

# Trunks. Each clock pad drives a chain of buffers laid along the straight
# line from its pin to the hub. A buffer that would land on a macro slides
# along the line to the first free place.
proc on_macro {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin 15.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($dbu) - $margin && $x < [$box xMax] / double($dbu) + $margin
        && $y > [$box yMin] / double($dbu) - $margin && $y < [$box yMax] / double($dbu) + $margin} {
      return 1
    }
  }
  return 0
}

proc build_trunk {name pad target_x target_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $pad] findITerm p2c]
  set box [$iterm getBBox]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set length [expr {abs($target_x - $start_x) + abs($target_y - $start_y)}]
  set count [expr {int(ceil($length / $::trunk_spacing))}]
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {($index - 0.5) / $count}]
    set x [expr {$start_x + $share * ($target_x - $start_x)}]
    set y [expr {$start_y + $share * ($target_y - $start_y)}]
    while {[on_macro $x $y] && $share < 1.0} {
      set share [expr {$share + 0.01}]
      set x [expr {$start_x + $share * ($target_x - $start_x)}]
      set y [expr {$start_y + $share * ($target_y - $start_y)}]
    }
    set buffer [insert_buffer -net [[$iterm getNet] getName] -buffer_cell $::trunk_cell -location [list $x $y] \
      -buffer_name ${name}_trunk_$index -net_name ${name}_trunk_$index]
    lappend buffers [$buffer getName]
    set iterm [$buffer findITerm X]
  }
  set_dont_touch [get_cells $buffers]
  puts [format "cts: %s trunk of %d buffers over %.0f um from %s" $name $count $length $pad]
  return $buffers
}

foreach {name pad} {core_clk u_pad_core_clk ref_clk u_pad_ref_clk scan_clk u_pad_scan_clk} {
  build_trunk $name $pad $center_x [expr {$center_y - $row_height}]
}
source $root/flow/keep_cells.tcl
detailed_placement
check_placement -verbose

# Register roots. Each core mux output also feeds its SRAM gate and, for
# capture mode, its RMII mux. Those two must hang at the root of the
# group, not at a leaf of its register tree, so the registers get a root
# buffer of their own and the mux output net stays a short hub net.
# The register clock gates hang on a gate root beside it, which drives one
# buffer for the gates of each port. The builder times a gate's input as a
# plain sink and does not add the gate and its own tree, so on one net
# with the registers every gated register came up to 1.3 ns late. One
# tree over all gates of a group reached the far ports on two long leaf
# nets, so each port now gets a tree of its own.
proc root_buffer {name loads x y} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::hub_buffers [$buffer getName]
  return $buffer
}

set gate_names [lmap inst $register_gates {$inst getName}]
set hub_names [concat [lmap inst $sram_gates {$inst getName}] [lmap inst $ref_muxes {$inst getName}]]
set hub_buffers {}
set tree_nets {}
set root_buffers {}
set gate_buffers {}
set gate_hubs {}
foreach mux [concat $core_muxes $ref_muxes] {
  set group [group_of $mux]
  set domain [expr {$mux in $core_muxes ? "core_clk" : "ref_clk"}]
  set registers {}
  set gates {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || $name in $hub_names} {
      continue
    }
    if {$name in $gate_names} {
      lappend gates [$iterm getName]
      dict set gate_hubs $name [expr {$domain eq "core_clk" ? "[$mux getName]/X" : "[$mux getName]/A0"}]
    } else {
      lappend registers [$iterm getName]
    }
  }
  set x [expr {$center_x + ($group - 2) * $hub_pitch}]
  set row [expr {$domain eq "core_clk" ? 1 : 3}]
  set buffer [root_buffer ${domain}_root_g$group $registers $x [expr {$center_y + $row * $row_height}]]
  dict set root_buffers $domain$group $buffer
  lappend tree_nets [[[$buffer findITerm X] getNet] getName]
  # Gates of the shared units (mover, schedule, configuration, status,
  # crossbar) are in no port, so they take a tree of their own beside the
  # port trees.
  set port_gates {}
  foreach pin $gates {
    if {[regexp {g_port\\?\[([0-9])\\?\]} $pin -> port]} {
      dict lappend port_gates $port $pin
    } else {
      dict lappend port_gates 8 $pin
    }
  }
  set port_buffers {}
  foreach port [lsort -integer [dict keys $port_gates]] {
    set suffix [expr {$port == 8 ? "shared" : "p$port"}]
    set buffer [root_buffer ${domain}_root_gates_g${group}_$suffix [dict get $port_gates $port] \
      [expr {$x + ($port - 4) * $site_width * 8}] [expr {$center_y + ($row + 2) * $row_height}]]
    lappend port_buffers "[$buffer getName]/A"
    lappend tree_nets [[[$buffer findITerm X] getNet] getName]
  }
  if {[llength $port_buffers] > 0} {
    set buffer [root_buffer ${domain}_root_gates_g$group $port_buffers $x [expr {$center_y + ($row + 1) * $row_height}]]
    dict set gate_buffers $domain$group $buffer
  }
}
set_dont_touch [get_cells $hub_buffers]
puts "cts: [dict size $gate_buffers] gate roots for [llength $register_gates] register clock gates"
detailed_placement

# Group trees below the hub: the register roots, the gate roots, the SRAM
# gates and the nets behind every gate, which the builder leaves alone
# unless they are listed. The skew limit is given so that the builder does
# not spend skew on setup slack, which costs hold buffers at every group
# boundary. The options for the skew and slew limits are the layout tool's
# own, so tools/layout.mk names them.
foreach inst [concat $sram_gates $register_gates] {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tree_limits {}
foreach {option value} [list TREE_SKEW_OPTION $clock_max_skew TREE_SLEW_OPTION $clock_max_slew] {
  if {![info exists ::env($option)]} {
    error "cts: $option is not set, so the tree would have no limit"
  }
  if {$::env($option) ne ""} {
    lappend tree_limits $::env($option) $value
  }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_cluster_size {*}$tree_limits

# The builder may leave an SRAM's leaf buffer by the macro's centre, up to
# 500 um from its clock pin on the macro's edge, which gave 160 ps of
# clock-pin slew at the typical corner. Such a buffer moves to the pin,
# and legalization puts it beside the macro.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[$driver getInst] getLocation] buffer_x buffer_y
  if {$found && abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y) > 50 * [$block getDbUnitsPerMicron]} {
    [$driver getInst] setLocation $pin_x $pin_y
    incr moved_leaves
  }
}
puts "cts: $moved_leaves SRAM leaf buffers moved to their clock pins"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out_dir/cts.rpt

# Tree balance. The builder balances each tree on its own, so the trees
# of the hub end at different times. Each is timed from the hub to the
# mean of its sinks at the slow corner, and the early ones get buffers at
# their entry until all lie within one step of the latest.
# Timing from the hub balances both functional domains and capture mode,
# in which the RMII trees run on core_clk.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match sg13g2_slgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}

proc tree_latency {hub sinks} {
  set sum 0.0
  foreach pin $sinks {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks] - [get_property [get_pins $hub] arrival_max_rise]}]
}

# A tree is {name hub entry sinks}: the entry pins are where balance
# buffers go in, ahead of everything that the tree builder made. An RMII
# tree is timed from its mux input, because in capture mode its registers
# see that mux after the core mux, and the core trees do not.
set trees {}
foreach mux [concat $core_muxes $ref_muxes] {
  set group [group_of $mux]
  if {$mux in $core_muxes} {
    set domain core_clk
    set prefix registers
    set hub "[$mux getName]/X"
  } else {
    set domain ref_clk
    set prefix rmii
    set hub "[$mux getName]/A0"
  }
  set buffer [dict get $root_buffers $domain$group]
  lappend trees [list ${prefix}_g$group $hub [list "[$buffer getName]/A"] [tree_sinks [[$buffer findITerm X] getNet]]]
  if {[dict exists $gate_buffers $domain$group]} {
    set buffer [dict get $gate_buffers $domain$group]
    lappend trees [list ${prefix}_gated_g$group $hub [list "[$buffer getName]/A"] \
      [tree_sinks [[$buffer findITerm X] getNet]]]
  }
}
foreach mux $core_muxes {
  set gate ""
  foreach inst $sram_gates {
    if {[[[$inst findITerm CLK] getNet] getName] eq [[[$mux findITerm X] getNet] getName]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    error "cts: no SRAM gate hangs on [$mux getName]"
  }
  lappend trees [list sram_g[group_of $mux] "[$mux getName]/X" [list "[$gate getName]/CLK"] \
    [tree_sinks [[$gate findITerm GCLK] getNet]]]
}
foreach tree $trees {
  if {[llength [lindex $tree 3]] == 0} {
    error "cts: tree [lindex $tree 0] has no sinks"
  }
}

set entry_cells [lmap inst [concat [dict values $root_buffers] [dict values $gate_buffers] $sram_gates] {$inst getName}]
unset_dont_touch [get_cells $entry_cells]
set balance_buffers {}
set balance_steps 0

# The aim is fixed before the first round, by default at the latest
# tree. Aiming at the latest of each round let every overshoot pull all
# trees later.
proc balance_trees {trees {latest ""} {cell ""}} {
  if {$cell eq ""} {
    set cell $::balance_cell
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[lmap tree $trees {tree_latency [lindex $tree 1] [lindex $tree 3]}]]
  }
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set latencies [lmap tree $trees {tree_latency [lindex $tree 1] [lindex $tree 3]}]
    set changed 0
    set index 0
    foreach tree $trees latency $latencies {
      if {$latency < $latest - $::balance_step} {
        lassign $tree name hub entry sinks
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $entry] \
          -load_pins_on_diff_nets -buffer_name clock_balance_$name -net_name clock_balance_$name]
        lset trees $index 2 [list "[$buffer getName]/A"]
        lappend ::balance_buffers [$buffer getName]
        incr changed
        incr ::balance_steps
      }
      incr index
    }
    if {$changed == 0} {
      return $trees
    }
    estimate_parasitics -placement
  }
  puts "cts: tree balance stopped after $::balance_rounds rounds with trees still early"
  return $trees
}

# The ungated trees of the hub are balanced first. Then every early
# register gate gets buffers of its own up to the latest of them. The
# gates of one root lie across the whole die and their trees differ by up
# to 0.3 ns, so a buffer at the gate root would make its late gates later
# and the insertion delay longer. A gate with a few hundred registers
# behind it has two levels of tree more than one with a counter's 16, and
# with 296 gates the latest gate trees came 0.3 ns after the latest hub
# tree, which put 0.81 ns of skew on the core clock. So the aim is the
# latest of all trees, and the hub trees are brought up to it as well.
# A gate's balance buffers drive only its clock pin and switch in every
# cycle: at the hub trees' buf_8, 980 of them took 8.6 mW of the sustained
# workload's power, so the gates get a smaller cell.
set hub_trees [lsearch -all -inline -not -glob -index 0 $trees *_gated_*]
set hub_trees [balance_trees $hub_trees]
set aim [tcl::mathfunc::max {*}[lmap tree $hub_trees {tree_latency [lindex $tree 1] [lindex $tree 3]}]]
set gate_trees {}
foreach inst $register_gates {
  lappend gate_trees [list gate[llength $gate_trees] [dict get $gate_hubs [$inst getName]] \
    [list "[$inst getName]/CLK"] [tree_sinks [[$inst findITerm GCLK] getNet]]]
}
set gate_latest [tcl::mathfunc::max {*}[lmap tree $gate_trees {tree_latency [lindex $tree 1] [lindex $tree 3]}]]
if {$gate_latest > $aim} {
  puts [format "cts: latest gate tree %.3f ns after the hub, %.3f ns after the latest hub tree" \
    $gate_latest [expr {$gate_latest - $aim}]]
  set aim $gate_latest
  set hub_trees [balance_trees $hub_trees $aim]
}
set gate_trees [balance_trees $gate_trees $aim $gate_balance_cell]
set_dont_touch [get_cells [concat $entry_cells $balance_buffers]]
set summary [open $out_dir/clock_summary.txt w]
puts $summary "tree balance: $balance_steps buffers of $balance_cell and $gate_balance_cell"
puts $summary [format "%-18s %6s %12s" tree sinks "latency (ns)"]
foreach tree $trees {
  lassign $tree name hub entry sinks
  puts $summary [format "%-18s %6d %12.3f" $name [llength $sinks] [tree_latency $hub $sinks]]
}
set gate_latencies [lmap tree $gate_trees {tree_latency [lindex $tree 1] [lindex $tree 3]}]
puts $summary [format "%-18s %6d %6.3f to %.3f" "register gates" [llength $gate_trees] \
  [tcl::mathfunc::min {*}$gate_latencies] [tcl::mathfunc::max {*}$gate_latencies]]
detailed_placement

proc report_tree {title channel} {
  foreach corner {slow fast} {
    puts $channel "$title, $corner corner"
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -scenes $corner -digits 3
    report_clock_skew -hold -scenes $corner -digits 3
    puts $channel [sta::redirect_string_end]
  }
}
report_tree "clock tree" $summary

# Timing repair at both corners. Hold into the SRAMs is repaired with a
# wider margin, because their A_DIN hold of up to 0.8 ns moves more with
# the extracted tree than a register's does. The margin rides on the
# clock pins' own hold uncertainty for this session only, which takes the
# place of the constraints' 0.05 ns there.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_clock_pins "[$inst getName]/A_CLK"
  }
}
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [get_pins $sram_clock_pins]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
source $root/flow/supplies.tcl
estimate_parasitics -placement

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
puts $summary [format "after repair: wns %.3f ns, tns %.3f ns, hold %.3f ns slow, %.3f ns fast" \
  $wns $tns $hold_slow $hold_fast]
report_tree "after repair" $summary
close $summary

write_def $out_dir/$design.def
puts [format "cts: wns %.3f ns, tns %.3f ns, hold %.3f ns slow, %.3f ns fast" $wns $tns $hold_slow $hold_fast]
puts "cts: wrote $out_dir/$design.def"
