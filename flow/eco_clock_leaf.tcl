# Clock-leaf swaps for the routed design of reims_tts, for setup misses that sizing cannot close

source [file dirname [info script]]/settings.tcl
set out_dir $build/route

# After the repair rounds a setup miss can stay on a deep path that no
# sizing shortens, such as the schedule engine's flag count, launched
# behind the fetch gate and so about 0.4 ns later than its ungated capture
# register. We then swap the capture register's leaf driver for a weaker
# inverter, which delays the few registers on that leaf. Of the weaker
# inverters we keep the one that leaves the best setup at the slow corner
# with hold there no worse and the leaf's slew within clock_leaf_slew; the
# routed timing after this stage times every mode and corner again. The choice is made in OpenROAD's timer, which
# sign-off uses, because the layout tool's read this path about 0.01 ns
# faster, and eco_clock_leaf_route.tcl makes the swaps and routes them.
define_corners slow
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_def $out_dir/$design.def
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $out_dir/${design}_slow.spef

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "leaf eco: wns %.4f ns, hold %.4f ns before" $setup_before $hold_before]
set swaps {}
if {$setup_before >= 0.0} {
  puts "leaf eco: nothing to repair"
}

# Leaf drivers of the failing registers, weakest inverter first
set weaker {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}
# The paths go stale at the first swap, so their registers are taken first.
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
  lappend failing [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
}
foreach inst $failing {
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL"} {
    continue
  }
  set driver [[$clock_term getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  set leaf_name [$leaf getName]
  if {![string match clkbuf_leaf_* $leaf_name] || [dict exists $swaps $leaf_name]} {
    continue
  }
  set original [[$leaf getMaster] getName]
  if {![string match sg13g2_inv_* $original]} {
    continue
  }
  set chosen ""
  set best $setup_before
  foreach cell [lrange $weaker 0 [expr {[lsearch $weaker $original] < 0 ? "end" : [lsearch $weaker $original] - 1}]] {
    replace_cell $leaf_name $cell
    set setup [sta::worst_slack -max]
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [[$clock_term getNet] getName]]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$setup > $best && [sta::worst_slack -min] >= $hold_before && $slew <= $clock_leaf_slew} {
      set chosen $cell
      set best $setup
    }
  }
  replace_cell $leaf_name [expr {$chosen eq "" ? $original : $chosen}]
  if {$chosen ne ""} {
    dict set swaps $leaf_name $chosen
    puts "leaf eco: $leaf_name $original to $chosen for [$inst getName]"
    set setup_before [sta::worst_slack -max]
  }
}
puts [format "leaf eco: wns %.4f ns, hold %.4f ns after %d swaps" [sta::worst_slack -max] [sta::worst_slack -min] [dict size $swaps]]

set swap_file [open $out_dir/leaf_swaps.txt w]
dict for {leaf cell} $swaps {
  puts $swap_file "$leaf $cell"
}
close $swap_file
puts "leaf eco: wrote $out_dir/leaf_swaps.txt"
