# Scan flops: every register becomes its scan twin with SCE on scan_en

set db [ord::get_db]
set block [ord::get_db_block]

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan: $inst_name/$pin is not connected"
  }
  return $net
}

# True where a clock net reaches an SRAM, directly or through buffers
proc reaches_sram {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
      return 1
    }
    if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"
        && [reaches_sram [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

set scan_enable [net_of u_pad_scan_en p2c]

# Scan-out stages. Each is swapped like every register and keeps its D, the
# scan-in pad, so the stitched chain ends on its SCD and functional and
# capture modes see the logic of the RTL.
source $root/flow/scan_ends.tcl
set scan_out_stages {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_out_stages [scan_out_stage_of $chain [dict keys $scan_twin]]
}

# Swap. The twin has the same D, CLK, RESET_B and outputs plus SCD and SCE,
# so the instance is made again under its own name. SCD stays open until
# the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred get their test enable on scan_en.
# The SRAM clock gate keeps its own: it must stay closed in shift.
set gates_on_scan 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL" || [reaches_sram $gclk]} {
    continue
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne "NULL"} {
    set driver [[$sce getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    $sce disconnect
  }
  $sce connect $scan_enable
  incr gates_on_scan
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    incr plain
  }
  if {[regexp {^sg13g2_dl[hl]} $master]} {
    error "scan: latch [$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $swapped registers swapped, $gates_on_scan clock gates on scan_en, $plain plain registers left"
if {$plain != 0} {
  error "scan: $plain plain registers left, none expected"
}
