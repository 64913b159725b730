# Supply connections of cells and SRAMs, and the check that none is open

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "supplies: $open_supplies supply pins are not connected"
}
