# Slow-corner timing of the placed design and a trial global route

source [file dirname [info script]]/settings.tcl
set out_dir $build/place

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $out_dir/$design.def
source $root/flow/constraints.tcl

set summary [open $out_dir/timing_summary.txt w]

# The 5000 worst endpoints grouped by unit: the endpoint's hierarchy with
# generate indices folded, so the eight port slices count as one unit
proc unit_of {pin_name} {
  set path [split [regsub -all {\\?\[[0-9]+\\?\]} $pin_name {[*]}] ./]
  return [join [lrange $path 0 end-2] .]
}

proc report_by_unit {title channel} {
  set worst {}
  set count {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set unit [unit_of $endpoint]
    if {$unit eq ""} {
      set unit ports
    }
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }
  puts $channel "$title: worst endpoint of each unit among the 5000 worst"
  puts $channel [format "%-60s %6s %9s  %s" unit count "wns (ns)" "worst path"]
  foreach unit [lsort -command [list apply {{worst a b} {
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
  }} $worst] [dict keys $worst]] {
    lassign [dict get $worst $unit] slack start end
    puts $channel [format "%-60s %6d %9.3f  %s -> %s" $unit [dict get $count $unit] $slack $start $end]
  }
}

# The SRAM read into its capture register has 2.3 ns after the access time
proc report_sram_reads {title channel} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getName]
    }
  }
  set paths [find_timing_paths -from [get_cells $macros] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "timing: no timed path leaves the SRAMs"
  }
  set path [lindex $paths 0]
  puts $channel [format "%s: SRAM read worst slack %.3f ns, %s" $title [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Placement estimate
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts $summary [format "placement: wns %.3f ns, tns %.3f ns, hold %.3f ns" $wns $tns $hold]
report_sram_reads placement $summary
report_by_unit placement $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1

# Trial global route
source $root/flow/routing_layers.tcl
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts $summary [format "global route: wns %.3f ns, tns %.3f ns, hold %.3f ns" $wns $tns $hold]
report_sram_reads "global route" $summary
report_by_unit "global route" $summary
close $summary

set summary [open $out_dir/timing_summary.txt]
puts [read $summary]
close $summary
