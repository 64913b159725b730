# Functional constraints, derates and wire values for placement and timing

# Every object that the SDC names must exist, so a lookup that finds
# nothing stops the run unless the SDC asked for it with -quiet
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraints: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $func_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sdc_$command $command
}

# 5% on-chip variation on cells and nets
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay

source $platform/setRC.tcl
