# ----------------------------------------------------------------------------
# vt_mix.tcl
# Threshold-voltage mix of placed logic cells
# ----------------------------------------------------------------------------

# Usage: VT_ODB=<db> [VT_REPORT=<file>] [VT_ENFORCE=1] openroad -exit scripts/vt_mix.tcl
# Counts placed standard cells without fill, decap and tap cells, and
# states that rule and the limits in its report. With VT_ENFORCE=1 it exits
# non-zero when SLVT exceeds 32% or RVT falls below 35%.

set slvt_limit 32.0
set rvt_limit  35.0

if {![info exists ::env(VT_ODB)] || ![file readable $::env(VT_ODB)]} {
  puts "vt_mix: FAIL no readable database in VT_ODB"
  exit 1
}
read_db $::env(VT_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_mix: FAIL database has no block"
  exit 1
}

# Count by threshold flavour
array set count {RVT 0 LVT 0 SLVT 0}
array set left_out {physical 0 macro 0 unplaced 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    incr left_out(macro)
    continue
  }
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    incr left_out(physical)
    continue
  }
  if {![$inst isPlaced]} {
    incr left_out(unplaced)
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    switch $tag {
      R  { incr count(RVT) }
      L  { incr count(LVT) }
      SL { incr count(SLVT) }
    }
  } else {
    lappend unknown $name
  }
}

if {[llength $unknown] > 0} {
  puts "vt_mix: FAIL [llength $unknown] cells of unknown flavour, first [lindex $unknown 0]"
  exit 1
}

set total [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
if {$total == 0} {
  puts "vt_mix: FAIL no logic cells counted"
  exit 1
}

# Report
set limit(SLVT) [format "at most %.0f%%" $slvt_limit]
set limit(LVT)  "none"
set limit(RVT)  [format "at least %.0f%%" $rvt_limit]

set lines {}
lappend lines "Counted: placed standard cells of the block. Fill, decap and tap cells"
lappend lines "(FILLER*, DECAP*, TAPCELL*) and the macros are left out."
lappend lines [format "Left out: %d fill, decap and tap cells, %d macros, %d unplaced cells" \
  $left_out(physical) $left_out(macro) $left_out(unplaced)]
lappend lines ""
lappend lines [format "%-7s %8s %8s   %s" flavour cells share limit]
foreach flavour {SLVT LVT RVT} {
  set share [expr {100.0 * $count($flavour) / $total}]
  set percent($flavour) $share
  lappend lines [format "%-7s %8d %7.2f%%   %s" $flavour $count($flavour) $share $limit($flavour)]
}
lappend lines [format "%-7s %8d" total $total]
set verdict PASS
if {$percent(SLVT) > $slvt_limit || $percent(RVT) < $rvt_limit} {
  set verdict FAIL
}
lappend lines ""
lappend lines [format "vt_mix: %s SLVT %.2f%% (limit %.0f%%), RVT %.2f%% (limit %.0f%%)" \
  $verdict $percent(SLVT) $slvt_limit $percent(RVT) $rvt_limit]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(VT_REPORT)]} {
  set handle [open $::env(VT_REPORT) w]
  puts $handle "Database: $::env(VT_ODB)"
  puts $handle $text
  close $handle
}

if {$verdict eq "FAIL" && [info exists ::env(VT_ENFORCE)] && $::env(VT_ENFORCE) eq "1"} {
  exit 1
}
