# ============================================================================
# check_slvt.tcl : SLVT share of the engine's logic cells
# ============================================================================

source $::env(FLOW_ROOT)/flow/ame_engine/check_limits.tcl

if { [info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne "" } {
  set slvt_share_limit $::env(SLVT_LIMIT)
}

read_db $::env(ODB)

# Macros, taps, fill and decap are left out of the count
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    dict incr counts $vt
  }
}

set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
set share [expr { double([dict get $counts SL]) / $total }]
foreach vt {L R SL} {
  puts [format "  %-5s %8d cells %6.1f%%" ${vt}VT [dict get $counts $vt] \
    [expr { 100.0 * [dict get $counts $vt] / $total }]]
}

set state [expr { $share <= $slvt_share_limit ? "PASS" : "FAIL" }]
puts [format "%s SLVT share %.1f%% of %d cells, limit %.1f%%" $state \
  [expr { 100 * $share }] $total [expr { 100 * $slvt_share_limit }]]
if { $state eq "FAIL" } {
  utl::error FLW 81 "SLVT share over its limit"
}
