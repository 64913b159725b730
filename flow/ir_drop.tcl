# Static IR drop of VDD and VSS in one mode, fed only at the core supply pads

source [file dirname [info script]]/settings.tcl
set mode [env_or IR_MODE func]
set corner [env_or IR_CORNER slow]
set def_file [env_or IR_DEF $build/route/$design.def]
set spef_file [env_or IR_SPEF $build/route/$design.spef]
set activity_file [env_or IR_ACTIVITY ""]
set activity_scope [env_or IR_SCOPE ""]
set out_dir [env_or IR_OUT $build/power_check]
set stem $out_dir/ir_${mode}_$corner
file mkdir $out_dir

# Views and parasitics of one corner
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $def_file
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Activity
set activity_kind default
set scope_option {}
if {$activity_scope ne ""} {
  set scope_option [list -scope $activity_scope]
}
if {$activity_file ne ""} {
  if {![file readable $activity_file]} {
    error "ir_drop: activity file $activity_file cannot be read"
  }
  switch -glob -- $activity_file {
    *.tcl {
      # The sign-off command's annotation of the sustained run, read as
      # data: set "::so::activity(PIN)" {DENSITY DUTY}, one line a pin, the
      # density in transitions per second and PIN with dots for slashes
      set table [open $activity_file]
      while {[gets $table line] >= 0} {
        if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
          set activity([string map {\\ {}} $name]) [list [expr {$density * 1e-9}] $duty]
        }
      }
      close $table
      set annotated 0
      foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
          lassign $activity($name) density duty
          set_power_activity -pins $pin -density $density -duty $duty
          incr annotated
        }
      }
      foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
          lassign $activity($name) density duty
          set_power_activity -input_ports $port -density $density -duty $duty
        }
      }
      puts "ir: $mode activity on $annotated pins from [array size activity] entries of $activity_file"
      set activity_kind table
    }
    *.vcd {
      read_vcd {*}$scope_option $activity_file
      set activity_kind vcd
    }
    *.saif {
      read_saif {*}$scope_option $activity_file
      set activity_kind saif
    }
    default {
      error "ir_drop: activity file $activity_file is neither a .tcl table, a VCD nor a SAIF"
    }
  }
} elseif {$mode eq "shift"} {
  # An alternating pattern toggles every scan register once per scan_clk
  # period. The functional clocks and other inputs stand still, and the
  # SRAM clock gates are shut.
  set shift_density [expr {1.0 / 40.0}]
  set_power_activity -input -activity 0.0 -duty 0.0
  set_power_activity -input_ports [get_ports {rmii*_rxd[0]}] -density $shift_density -duty 0.5
  set scan_outputs {}
  set sram_clocks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend scan_outputs [get_pins [$inst getName]/$pin]
        }
      }
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend sram_clocks [get_pins [$inst getName]/A_CLK]
    }
  }
  set_power_activity -pins $scan_outputs -density $shift_density -duty 0.5
  set_power_activity -pins $sram_clocks -density 0.0 -duty 0.0
  puts "ir: $mode default activity on [llength $scan_outputs] scan register outputs, [llength $sram_clocks] SRAM clocks held"
} else {
  set_power_activity -input -activity 0.1 -duty 0.5
  puts "ir: $mode default activity 0.1 a clock period on the inputs"
}

# Origin of each pin's activity. A dump whose names missed the design
# leaves the timer's own guesses on most pins, and the check rejects that.
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts "ir: $mode activity origins [join [lmap {origin count} $origins {list $origin $count}] {, }]"

# Power at this corner
set report_file $stem.power.rpt
sta::redirect_file_begin $report_file
report_power -digits 4
sta::redirect_file_end
set report [open $report_file]
set power_text [read $report]
close $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total_power]} {
  error "ir_drop: no Total line in $report_file"
}

# Pads draw most of their power, the drivers' switching, from the I/O
# supply, so all of it is left out of the core drop
set pad_power 0.0
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_power [expr {$pad_power + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]}]
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
puts [format "ir: %s %s activity %s, power %.3f mW, pads %.3f mW left out, core %.3f mW" $mode $corner \
  $activity_kind [expr {$total_power * 1e3}] [expr {$pad_power * 1e3}] [expr {($total_power - $pad_power) * 1e3}]]

# Outline for the maps: die, SRAMs and pads
set outline [open $out_dir/outline.csv w]
puts $outline "kind,name,x1,y1,x2,y2"
set die [$block getDieArea]
puts $outline [format "die,%s,%.3f,%.3f,%.3f,%.3f" $design [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind sram
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    set kind [string map {sg13g2_IOPad pad_} [$master getName]]
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $outline [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outline

# Sources: the core-side supply pin of each core supply pad on TopMetal1,
# where the ring's straps land, split into squares as deep as the pin.
# Only the straps that land on these twelve pads are fed, never the rest
# of the ring.
# supply of each corner, as its Liberty files are named
set supply_volts [dict create slow 1.08 typ 1.20 fast 1.32]
set volts [dict get $supply_volts $corner]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts "ir: $mode $corner supply $volts V"

set pad_pins [dict create VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}]
# where each orientation sends a cell's own x and y: x' = a x + b y, y' = c x + d y
set orient_matrix [dict create R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0} \
  MY {-1 0 0 1} MX {1 0 0 -1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}]
foreach net {VDD VSS} {
  lassign [dict get $pad_pins $net] pad_master pad_pin
  set source_file ${stem}_$net.sources.csv
  set sources [open $source_file w]
  set pad_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    incr pad_count
    set box [$inst getBBox]
    set pad_depth [expr {min([$box getDX], [$box getDY])}]
    lassign [dict get $orient_matrix [$inst getOrient]] a b c d
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set shift_x [expr {[$box xMin] - min(0, $a * $width, $b * $height, $a * $width + $b * $height)}]
    set shift_y [expr {[$box yMin] - min(0, $c * $width, $d * $height, $c * $width + $d * $height)}]
    set outer [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax], [$box yMin] - [$die yMin], [$die yMax] - [$box yMax])}]
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $pad_pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set xs {}
        set ys {}
        foreach x [list [$shape xMin] [$shape xMax]] {
          foreach y [list [$shape yMin] [$shape yMax]] {
            lappend xs [expr {$shift_x + $a * $x + $b * $y}]
            lappend ys [expr {$shift_y + $c * $x + $d * $y}]
          }
        }
        set rect [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        # the core side is the half of the pad away from the die edge
        lassign $rect x1 y1 x2 y2
        set centre_x [expr {($x1 + $x2) / 2}]
        set centre_y [expr {($y1 + $y2) / 2}]
        set to_edge [expr {min($centre_x - [$die xMin], [$die xMax] - $centre_x, $centre_y - [$die yMin], [$die yMax] - $centre_y)}]
        if {$to_edge - $outer > $pad_depth / 2} {
          lappend pins $rect
        }
      }
    }
    if {[llength $pins] == 0} {
      error "ir_drop: pad [$inst getName] has no core-side $pad_pin pin on TopMetal1"
    }
    foreach rect $pins {
      lassign $rect x1 y1 x2 y2
      set size [expr {min($x2 - $x1, $y2 - $y1)}]
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      set count [expr {int(ceil(double($length) / $size))}]
      set step [expr {double($length - $size) / max($count - 1, 1)}]
      for {set i 0} {$i < $count} {incr i} {
        if {$x2 - $x1 > $y2 - $y1} {
          set x [expr {$x1 + $size / 2.0 + $i * $step}]
          set y [expr {($y1 + $y2) / 2.0}]
        } else {
          set x [expr {($x1 + $x2) / 2.0}]
          set y [expr {$y1 + $size / 2.0 + $i * $step}]
        }
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] \
          [expr {double($size) / $dbu}] [expr {$net eq "VDD" ? $volts : 0.0}]]
      }
    }
  }
  close $sources
  if {$pad_count != 6} {
    error "ir_drop: $pad_count $pad_master pads on $net, 6 expected"
  }

  analyze_power_grid -net $net -vsrc $source_file -voltage_file ${stem}_$net.csv -error_file ${stem}_$net.grid.rpt
}
puts "ir: $mode $corner done"
