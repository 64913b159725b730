# Scan-out stage of a chain: the register whose D reads the chain's scan-in
# pad and whose Q reaches the scan-out pad through the test-mode select.
# Synthesis builds that select as a mux or as and-or gates, so the search
# walks back from the pad through a few gates of any kind.

proc scan_out_stage_of {chain register_masters} {
  set block [ord::get_db_block]
  set scan_in [[[$block findInst u_pad_rmii${chain}_rxd_0] findITerm p2c] getNet]
  set cone {}
  set nets [list [[[$block findInst u_pad_rmii${chain}_txd_0] findITerm c2p] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] in $register_masters} {
        lappend cone $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  set found {}
  foreach inst [lsort -unique $cone] {
    if {[[$inst findITerm D] getNet] eq $scan_in} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "scan: chain $chain has [llength $found] scan-out stages, one expected"
  }
  return [lindex $found 0]
}
