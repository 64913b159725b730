# Signal layers and their capacity, for every stage that routes or estimates wires

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over the SRAMs only the layers of macro_signal_layers keep their tracks
set tech [ord::get_db_tech]
set first [[$tech findLayer $min_signal_layer] getRoutingLevel]
set last [[$tech findLayer $max_signal_layer] getRoutingLevel]
set blocked_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first && $level <= $last && [$layer getName] ni $macro_signal_layers} {
    lappend blocked_layers [$layer getName]
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blocked_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach layer $blocked_layers {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
  incr blocked_macros
}
if {$blocked_macros != 11} {
  error "routing layers: $blocked_macros SRAMs found, 11 expected"
}
puts "routing layers: $min_signal_layer to $max_signal_layer, only $macro_signal_layers over $blocked_macros SRAMs"
