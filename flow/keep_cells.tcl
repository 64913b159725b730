# Cells and nets that repairs after placement must leave alone

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Pads and their nets to the bond pads
set pad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pad_cells [$inst getName]
  }
}
set_dont_touch [get_cells $pad_cells]
set_dont_touch [get_nets -of_objects [all_inputs]]
set_dont_touch [get_nets -of_objects [all_outputs]]

# Clock hub: group muxes, SRAM clock gates and the stagger line
set hub_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *u_clock.* [$inst getName]]
      && ([string match sg13g2_mux2_* $master] || [string match sg13g2_slgcp* $master]
          || [string match sg13g2_dlygate* $master])} {
    lappend hub_cells [$inst getName]
  }
}
if {[llength $hub_cells] != 42} {
  error "keep cells: [llength $hub_cells] clock hub cells found, 42 expected"
}
set_dont_touch [get_cells $hub_cells]

# Trunk, root and balance buffers of the clock tree, once it is built
set clock_buffers [get_cells -quiet {*_trunk_* *_clk_root_* clock_balance_*}]
if {[llength $clock_buffers] > 0} {
  set_dont_touch $clock_buffers
}
