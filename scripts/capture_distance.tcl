# -----------------------------------------------------------------------------
# capture_distance.tcl  Read data registers' distance from SRAM pins
# -----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set limit    $::env(CAPTURE_LIMIT_UM)
set result   $::env(CAPTURE_RESULT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(CAPTURE_DEF)

proc dbu {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# -----------------------------------------------------------------------------
# Distance by bank
# -----------------------------------------------------------------------------

# Manhattan distance from the centre of each A_DOUT pin to the centre of the
# register that it feeds, through any buffers on the way
set block [ord::get_db_block]
array set total {}
array set count {}
array set worst {}
foreach inst [$block getInsts] {
  if {![regexp {^u_((level|state)_bank\d)\.rdata\\?\[\d+\\?\]} [$inst getName] -> bank]} continue
  set net [[$inst findITerm D] getNet]
  set pin ""
  for {set stage 0} {$stage < 6 && $pin eq ""} {incr stage} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    if {[string match A_DOUT* [[$driver getMTerm] getName]]} {
      set pin $driver
    } else {
      set input [lindex [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      if {$input eq ""} break
      set net [$input getNet]
    }
  }
  if {$pin eq ""} {
    puts "FAIL capture distance: [$inst getName] is not fed by an A_DOUT pin"
    exit 1
  }
  set pin_box [$pin getBBox]
  set box     [$inst getBBox]
  set distance [dbu [expr {abs(([$pin_box xMin] + [$pin_box xMax]) - ([$box xMin] + [$box xMax])) / 2 \
    + abs(([$pin_box yMin] + [$pin_box yMax]) - ([$box yMin] + [$box yMax])) / 2}]]
  set total($bank) [expr {[info exists total($bank)] ? $total($bank) + $distance : $distance}]
  set count($bank) [expr {[info exists count($bank)] ? $count($bank) + 1 : 1}]
  set worst($bank) [expr {[info exists worst($bank)] ? max($worst($bank), $distance) : $distance}]
}
if {![array size count]} {
  puts "FAIL capture distance: no read data register found"
  exit 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set output [open $result w]
puts $output [format "%-14s %9s %9s %9s" bank registers mean_um max_um]
set all 0.0
set registers 0
foreach bank [lsort [array names count]] {
  puts $output [format "%-14s %9d %9.1f %9.1f" $bank $count($bank) [expr {$total($bank) / $count($bank)}] $worst($bank)]
  set all [expr {$all + $total($bank)}]
  incr registers $count($bank)
}
set mean [expr {$all / $registers}]
puts $output [format "%-14s %9d %9.1f" all $registers $mean]
close $output
puts [exec cat $result]

if {$mean > $limit} {
  puts [format "FAIL capture distance: mean %.1f um over %.1f um" $mean $limit]
  exit 1
}
puts [format "PASS capture distance: mean %.1f um within %.1f um" $mean $limit]
