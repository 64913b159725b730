# Macro placement: receive banks at their ports, slot-table stack north-east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Generate indices sort the banks by port and the copies as A, B, C
set banks [macros_of $bank_master]
set tables [macros_of $table_master]
if {[llength $banks] != 8 || [llength $tables] != 3} {
  error "macros: [llength $banks] banks and [llength $tables] slot-table copies, 8 and 3 expected"
}

set bank_master_db [[ord::get_db] findMaster $bank_master]
set table_master_db [[ord::get_db] findMaster $table_master]
set bank_long [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_deep [expr {[$bank_master_db getHeight] / double($dbu)}]
set table_w [expr {[$table_master_db getWidth] / double($dbu)}]
set table_h [expr {[$table_master_db getHeight] / double($dbu)}]

# Places a macro by the lower-left corner of its outline, in core coordinates
proc put_macro {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + round($x * $dbu / 5.0) * 5}] [expr {[$core yMin] + round($y * $dbu / 5.0) * 5}]
  $inst setPlacementStatus FIRM
}

# Slot-table stack: A against the north edge, then B and C, every copy with
# its pins down. Each pin edge faces a channel of its own, and the one below
# C faces the schedule engine and voter.
set stack_x [expr {$core_w - $table_w}]
set orient_of {}
set pin_side {}
foreach name $tables copy {0 1 2} {
  set y [expr {$core_h - ($copy + 1) * $table_h - $copy * $table_channel}]
  put_macro $name $stack_x $y R0
  dict set orient_of $name R0
  dict set pin_side $name south
}
set stack_bottom [expr {$core_h - 3 * $table_h - 2 * $table_channel}]

# Where each port's pads sit along their side, in core coordinates
proc pad_centre {port axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_pad_rmii${port}_* [$inst getName]]} {
      set box [$inst getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + ([$box xCenter] - [$core xMin]) / double($dbu)}]
      } else {
        set sum [expr {$sum + ([$box yCenter] - [$core yMin]) / double($dbu)}]
      }
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Receive banks, two a side, each flush with its edge and as near its
# port's pads as the corners allow. The north-west corner belongs to the
# north banks, the south-east corner to the east banks, the south-west corner
# stays free for the core clock entry and the north-east holds the stack.
set sides {
  west  {0 1} y R90
  north {2 3} x R0
  east  {5 4} y R270
  south {7 6} x MX
}
set span(west)  [list [expr {$bank_deep + $free_channel}] [expr {$core_h - $bank_deep - $free_channel}]]
set span(north) [list 0.0 [expr {$stack_x - $free_channel}]]
set span(east)  [list 0.0 [expr {$stack_bottom - $table_channel - $free_channel}]]
set span(south) [list [expr {$bank_deep + $free_channel}] [expr {$core_w - $bank_deep - $free_channel}]]

set soft_blockages {}
foreach {side ports axis orient} $sides {
  lassign $span($side) low high
  lassign $ports first second
  if {$high - $low < 2 * $bank_long + $bank_channel} {
    error "macros: the $side edge has [format %.1f [expr {$high - $low}]] um for two banks, [format %.1f [expr {2 * $bank_long + $bank_channel}]] needed"
  }
  # Starts sit on the 0.48 um track grid, rounded away from their limits
  set low [expr {ceil($low / 0.48 - 1e-6) * 0.48}]
  set high [expr {$high - 0.48}]
  set bank_start(first) [expr {[pad_centre $first $axis] - $bank_long / 2.0}]
  set bank_start(first) [expr {max($low, min($bank_start(first), $high - 2 * $bank_long - $bank_channel))}]
  set bank_start(first) [expr {floor($bank_start(first) / 0.48 + 1e-6) * 0.48}]
  set bank_start(second) [expr {[pad_centre $second $axis] - $bank_long / 2.0}]
  set bank_start(second) [expr {max($bank_start(first) + $bank_long + $bank_channel, min($bank_start(second), $high - $bank_long))}]
  set bank_start(second) [expr {ceil($bank_start(second) / 0.48 - 1e-6) * 0.48}]
  foreach port $ports which {first second} {
    set along $bank_start($which)
    set name [lindex $banks $port]
    switch $side {
      west  { put_macro $name 0.0 $along $orient }
      east  { put_macro $name [expr {$core_w - $bank_deep}] $along $orient }
      north { put_macro $name $along [expr {$core_h - $bank_deep}] $orient }
      south { put_macro $name $along 0.0 $orient }
    }
    dict set orient_of $name $orient
    dict set pin_side $name [dict get {west east north south east west south north} $side]
    set bank_end($which) [expr {$along + $bank_long}]
    set bank_begin($which) $along
  }
  # the gap between the two banks faces no pins
  switch $side {
    west  { lappend soft_blockages [list 0.0 $bank_end(first) $bank_deep $bank_begin(second)] }
    east  { lappend soft_blockages [list [expr {$core_w - $bank_deep}] $bank_end(first) $core_w $bank_begin(second)] }
    north { lappend soft_blockages [list $bank_end(first) [expr {$core_h - $bank_deep}] $bank_begin(second) $core_h] }
    south { lappend soft_blockages [list $bank_end(first) 0.0 $bank_begin(second) $bank_deep] }
  }
}

# The gap between the east north bank and copy A faces no pins either
set north_east_bank [$block findInst [lindex $banks 3]]
set gap_west [expr {([[$north_east_bank getBBox] xMax] - [$core xMin]) / double($dbu)}]
lappend soft_blockages [list $gap_west [expr {$core_h - $table_h}] $stack_x $core_h]

foreach box $soft_blockages {
  lassign $box x1 y1 x2 y2
  if {$x2 - $x1 < $free_channel - 0.01 && $y2 - $y1 < $free_channel - 0.01} {
    error "macros: channel at ($x1, $y1) is narrower than $free_channel um"
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}] \
    [expr {round(($core_x0 + $x2) * $dbu)}] [expr {round(($core_y0 + $y2) * $dbu)}]]
  $blockage setSoft
}

# Capture registers go in a region in front of their macro's pins
set region_depth(bank) 30.0
set region_depth(table) [expr {$table_channel - 10.0}]
foreach name [concat $banks $tables] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set kind [expr {$name in $tables ? "table" : "bank"}]
  set depth [expr {round($region_depth($kind) * $dbu)}]
  switch [dict get $pin_side $name] {
    south { set region_box [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { set region_box [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    east  { set region_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    west  { set region_box [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
  }
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "D"} {
        lappend captures [$sink getInst]
      }
    }
  }
  if {[llength $captures] == 0} {
    error "macros: no capture registers found at the pins of $name"
  }
  set region_name capture_[llength [$block getRegions]]
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $region $region_name]
  foreach capture $captures {
    $group addInst $capture
  }
  puts "macros: $name [dict get $orient_of $name], [llength $captures] capture registers in $region_name"
}

# Legality: inside the core, on the manufacturing grid, no overlap
set placed [concat $banks $tables]
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "macros: $name is off the 5 nm grid"
  }
  foreach other $placed {
    if {$other eq $name} {
      continue
    }
    set obox [[$block findInst $other] getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
}

# Rows stop short of every macro. The kit's NW.b1 wants 1.8 um of PWell
# between a macro's NWell and a cell's of another net; at 2 um the row
# ends beside the turned banks left 223 markers, so rows stop 4 um short
# of a macro's left and right sides.
cut_rows -halo_width_x 4 -halo_width_y 2
