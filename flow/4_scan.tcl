# -----------------------------------------------------------------------------
# 4_scan.tcl  Scan flop swap and clock gate test enables
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 3_pins

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# True if the net is driven from the port, through buffers only
proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Done before the grid: the kit's scan_replace crashes once it exists, so the
# swap is made here by database edits. Each scan flop keeps its name and pins,
# takes SCE from scan_en and loops SCD to its own Q until the chains are made.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set q [[$twin findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect $q
  }
  [$twin findITerm SCD] connect $q
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "Scan flops swapped in: $swapped"

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low. Join every gate
# to scan_en, so that shift clocks every register.
set hooked 0
set gates  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set test_enable [$inst findITerm SCE]
  if {[driven_by_port [$test_enable getNet] scan_en]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr hooked
}
puts "Clock gates: $gates, test enables joined to scan_en: $hooked"

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

save_stage 4_scan
