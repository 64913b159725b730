# Pad ring from the pad table

set block [ord::get_db_block]
set die [$block getDieArea]
set die_size [expr {[$die dx] / 1000.0}]

# Pad supplies are joined before the ring abuts, so the ring takes the
# design's own supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad rows. The platform's pad LEF has no corner site, so the rows use
# sites of our own with the pads' depth.
make_fake_io_site -name pad_site -width 1 -height $pad_length
make_fake_io_site -name pad_corner_site -width $pad_length -height $pad_length
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
  -corner_site pad_corner_site -offset $ring_offset

# Slots are spread evenly between the corner cells. Slots count from 1,
# west and east sides from south to north, north and south from west to east.
set row_start [expr {$ring_offset + $pad_length}]
set slot_pitch [expr {($die_size - 2.0 * $row_start) / 21.0}]
if {$slot_pitch < $pad_width + 1.0} {
  error "pad ring: slot pitch [format %.2f $slot_pitch] um leaves no filler between pads"
}

set pad_file [open $pad_csv]
gets $pad_file
set pad_names {}
while {[gets $pad_file line] >= 0} {
  lassign [split $line ,] side slot signal instance cell direction
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "pad ring: $instance ($signal) is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "pad ring: $instance is [[$inst getMaster] getName], the pad table says $cell"
  }
  set start [expr {round($row_start + ($slot - 0.5) * $slot_pitch - $pad_width / 2.0)}]
  place_pad -row IO_[string toupper $side] -location $start $instance
  lappend pad_names $instance
}
close $pad_file

set netlist_pads [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_IOPad*]]
if {[llength $pad_names] != 84 || $netlist_pads != 84} {
  error "pad ring: [llength $pad_names] pads in the table, $netlist_pads in the netlist, 84 expected"
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_names
remove_io_rows

