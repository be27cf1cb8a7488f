# ----------------------------------------------------------------------------
# clock_power.tcl
# Clock network power of a sign-off run by part
# ----------------------------------------------------------------------------

# Usage: CLOCK_POWER_RUN=<sign-off run folder> CLOCK_POWER_OUT=<folder>
#        [CLOCK_POWER_MAX_MW=<limit>] openroad -threads 4 -exit scripts/clock_power.tcl
# Writes clock_power.rpt and clock_instances.tsv into CLOCK_POWER_OUT.

proc fail {message} {
  puts "clock_power: FAIL $message"
  exit 1
}

foreach name {CLOCK_POWER_RUN CLOCK_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run [file normalize $::env(CLOCK_POWER_RUN)]
set out [file normalize $::env(CLOCK_POWER_OUT)]
set max_mw ""
if {[info exists ::env(CLOCK_POWER_MAX_MW)] && $::env(CLOCK_POWER_MAX_MW) ne ""} {
  set max_mw $::env(CLOCK_POWER_MAX_MW)
  if {![string is double -strict $max_mw]} {
    fail "CLOCK_POWER_MAX_MW '$max_mw' is not a number"
  }
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "no readable $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ============================================================================
# Sign-off's figure
# ============================================================================

# The figures object of report.json is flat, so its text ends at the first
# closing brace
set report [read_file $run/report.json]
if {![regexp {"figures"\s*:\s*\{([^{}]*)\}} $report -> figures]} {
  fail "$run/report.json has no flat figures object"
}
set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
if {![regexp "\"clock_power_mw\"\\s*:\\s*($number)\\s*(,|\$)" $figures -> signoff_mw]} {
  fail "$run/report.json has no numeric figures.clock_power_mw"
}

# ============================================================================
# Inputs of sign-off's power check
# ============================================================================

# The library list and the paths come from the run's own power.tcl. Each
# setting is taken from its single line and evaluated in a safe interpreter.
set power_dir $run/power
set power_script [read_file $power_dir/power.tcl]
set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
foreach name {libs odb spef annotate} {
  set lines [regexp -all -inline -line "^set ::so::$name .*\$" $power_script]
  if {[llength $lines] != 1} {
    fail "$power_dir/power.tcl has [llength $lines] lines that set ::so::$name"
  }
  if {[catch {$settings eval [lindex $lines 0]} value]} {
    fail "cannot parse [lindex $lines 0]: $value"
  }
  set input($name) $value
}
interp delete $settings

# The loading below repeats power.tcl step by step. Should sign-off change
# one of these steps, the figures would no longer be comparable.
set steps {
  {foreach lib $::so::libs { read_liberty $lib }}
  {read_db $::so::odb}
  {sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]}
  {read_spef $::so::spef}
  {sta::set_path_divider /}
  {set_cmd_units -time ns -capacitance pF -resistance kOhm}
  {source ports.sdc}
  {source $::so::annotate}
  {sta::instance_power $inst [sta::cmd_scene]}
}
foreach step $steps {
  if {[string first $step $power_script] < 0} {
    fail "$power_dir/power.tcl lacks the step '$step'"
  }
}
if {[llength $input(libs)] == 0} {
  fail "$power_dir/power.tcl lists no Liberty file"
}
foreach path [concat $input(libs) [list $input(odb) $input(spef) $input(annotate) $power_dir/ports.sdc]] {
  if {![file readable $path]} {
    fail "no readable $path"
  }
}

# ============================================================================
# Load as sign-off does
# ============================================================================

suppress_message STA 1212
foreach lib $input(libs) {
  read_liberty $lib
}
read_db $input(odb)
if {![regexp {^\*DIVIDER\s+(\S)} [exec grep -m1 DIVIDER $input(spef)] -> divider]} {
  fail "$input(spef) has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef $input(spef)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
set start_dir [pwd]
cd $power_dir
source ports.sdc
namespace eval ::so {}
source $input(annotate)
cd $start_dir

# ============================================================================
# Clock network
# ============================================================================

# Every cell that an edge of a clock port passes, found from the netlist:
# buffers, inverters and clock gates are followed, and a register or macro
# clock pin ends a branch. Dummy loads have no output net. The level of a
# cell is its number of stages after the port, the first cell being level 0.
set scene [sta::cmd_scene]
set clock_ports {core_clk apb_clk}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc output_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

array set cell_of {}
array set sink_cap {}
set other_cells {}
foreach clock $clock_ports {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    fail "no port $clock"
  }
  foreach kind {register macro} {
    set sink_count($clock,$kind) 0
    set sink_cap($clock,$kind) 0.0
  }
  set port_net [get_nets -quiet $clock]
  if {$port_net eq "" || [lsearch -exact [lmap object [get_ports -quiet -of_objects $port_net] {plain $object}] $clock] < 0} {
    fail "no net $clock on port $clock"
  }
  set queue [list [list $port_net 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level gated
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst  [$pin instance]
      set name  [plain $inst]
      set cell  [get_property $inst ref_name]
      set port_of_pin [$pin liberty_port]
      if {$port_of_pin eq "NULL"} {
        fail "$name ($cell) has no Liberty cell"
      }
      set pin_cap [$port_of_pin capacitance $scene max]

      if {[is_macro $inst]} {
        incr sink_count($clock,macro)
        set sink_cap($clock,macro) [expr {$sink_cap($clock,macro) + $pin_cap}]
        continue
      }
      if {[get_property $pin is_register_clock] && ![string match ICG* $cell]} {
        incr sink_count($clock,register)
        set sink_cap($clock,register) [expr {$sink_cap($clock,register) + $pin_cap}]
        continue
      }
      if {[info exists cell_of($name)]} {
        fail "$name is reached twice in the clock network"
      }
      set outputs [output_pins $inst]
      set leaf [regsub {^.*/} $name {}]
      if {[string match ICG* $cell]} {
        set kind gate
      } elseif {[string match clkload* $leaf]} {
        set kind load
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] && [llength $outputs] == 1} {
        set kind buffer
      } else {
        set kind other
        lappend other_cells "$name ($cell)"
      }
      set cell_of($name) [list $inst $clock $kind $level $gated $cell $pin_cap]
      foreach output $outputs {
        set next [$output net]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$level + 1}] [expr {$gated || $kind eq "gate"}]]
        }
      }
    }
  }
}
if {[array size cell_of] == 0} {
  fail "no cell found behind the clock ports"
}

# ============================================================================
# Parts
# ============================================================================

# Part of a clock cell and its rank in the report: the tree by level, the
# ungated trunk first, then the cells that the flow adds by name
proc part_of {name clock kind level gated} {
  set leaf [regsub {^.*/} $name {}]
  switch -- $kind {
    gate  { return [list 2 "$clock clock gates (ICG)"] }
    load  { return [list 8 "$clock dummy loads (clkload)"] }
    other { return [list 7 "$clock other logic"] }
  }
  if {[string match delaybuf_* $leaf]} {
    return [list 3 "$clock delay buffers (delaybuf)"]
  }
  if {[string match clkbuf_reach_* $leaf]} {
    return [list 4 "$clock long-leaf copies (clkbuf_reach)"]
  }
  if {[regexp {^clkbuf_macro_[0-9]+$} $leaf]} {
    return [list 5 "$clock macro feeds (clkbuf_macro)"]
  }
  if {[regexp {^clkbuf_macro_pad_[0-9]+$} $leaf]} {
    return [list 6 "$clock macro pad stages (clkbuf_macro_pad)"]
  }
  if {$gated} {
    return [list 1 [format "%s tree, gated, level %d" $clock $level]]
  }
  return [list 0 [format "%s tree, trunk, level %d" $clock $level]]
}

# Switching power of a clock cell is its output net's charge. It is split
# between the wire and the load pins in proportion to the net's wire and
# pin capacitance from the SPEF, as the Net methods wire_capacitance and
# pin_capacitance give them (OpenSTA's connected capacitance at the TT
# scene, max, the figures that report_net prints). The pin share is split
# further by the Liberty capacitance of each load pin.
set load_kinds {wire register macro cell load}
array set load_label {
  wire     "wire"
  register "register clock pins"
  macro    "macro clock pins"
  cell     "buffer and gate inputs"
  load     "dummy load inputs"
}

proc load_kind {pin} {
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  if {[is_macro $inst]} {
    return macro
  }
  if {[get_property $pin is_register_clock] && ![string match ICG* $cell]} {
    return register
  }
  if {[string match clkload* [regsub {^.*/} [plain $inst] {}]]} {
    return load
  }
  return cell
}

array set part {}
array set split {}
set rows {}
set unloaded {}
foreach name [lsort -dictionary [array names cell_of]] {
  lassign $cell_of($name) inst clock kind level gated cell
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    fail "no power for $name: $power"
  }
  lassign $power internal switching leakage total
  lassign [part_of $name $clock $kind $level $gated] rank label
  if {![info exists part($label)]} {
    set part($label) [list 0 0.0 0.0 0.0 0.0]
    lappend order($clock) [list $rank $level $label]
  }
  lassign $part($label) count sum_internal sum_switching sum_leakage sum_total
  set part($label) [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]

  # Load split of this cell's switching. A buffer whose loads all went to
  # other drivers is left with a net of its own output alone.
  set nets {}
  foreach output [output_pins $inst] {
    set net [$output net]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {[llength $nets] > 1} {
    fail "$name drives [llength $nets] nets, so its switching cannot be split"
  }
  set shares [dict create]
  set wire 0.0
  set pins 0.0
  if {[llength $nets] == 1} {
    set net  [lindex $nets 0]
    set wire [$net wire_capacitance $scene max]
    set pins [$net pin_capacitance $scene max]
  }
  if {$wire + $pins <= 0.0} {
    if {$switching != 0.0} {
      fail "$name has switching power without a loaded output net"
    }
    if {$kind ne "load"} {
      lappend unloaded $name
    }
  } else {
    set caps [dict create]
    set liberty_sum 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set pin_cap [[$pin liberty_port] capacitance $scene max]
      dict update caps [load_kind $pin] sum {
        set sum [expr {[info exists sum] ? $sum + $pin_cap : $pin_cap}]
      }
      set liberty_sum [expr {$liberty_sum + $pin_cap}]
    }
    if {$pins > 0.0 && $liberty_sum <= 0.0} {
      fail "net [plain $net] of $name has pin capacitance but no Liberty load pin"
    }
    dict set shares wire [list $wire [expr {$switching * $wire / ($wire + $pins)}]]
    dict for {load_kind pin_cap} $caps {
      set fraction [expr {$pin_cap / $liberty_sum}]
      dict set shares $load_kind [list [expr {$pins * $fraction}] \
        [expr {$switching * $pins * $fraction / ($wire + $pins)}]]
    }
  }
  dict for {load_kind share} $shares {
    lassign $share share_cap share_power
    if {![info exists split($clock,$load_kind)]} {
      set split($clock,$load_kind) [list 0.0 0.0]
    }
    lassign $split($clock,$load_kind) sum_cap sum_power
    set split($clock,$load_kind) [list [expr {$sum_cap + $share_cap}] [expr {$sum_power + $share_power}]]
  }

  lappend rows [list $name $cell $clock $label $level $gated $internal $switching $leakage $total]
}

# ============================================================================
# Report
# ============================================================================

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

set lines {}
lappend lines "Clock network power of $run"
lappend lines "Inputs of its power check: [file tail $input(odb)], [file tail $input(spef)],\
[llength $input(libs)] Liberty files, ports.sdc, [file tail $input(annotate)]"
lappend lines ""
lappend lines "Levels count the stages after the clock port, the first buffer being level 0."
set format "%-48s %6s %9s %9s %9s %9s"
lappend lines [format $format part count internal switching leakage "total mW"]

set grand [list 0 0.0 0.0 0.0 0.0]
foreach clock $clock_ports {
  if {![info exists order($clock)]} {
    fail "no clock cell behind $clock"
  }
  set sum [list 0 0.0 0.0 0.0 0.0]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order($clock)]] {
    set label [lindex $entry 2]
    lassign $part($label) count internal switching leakage total
    lappend lines [format $format $label $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
    set sum [lmap a $sum b $part($label) {expr {$a + $b}}]
  }
  lassign $sum count internal switching leakage total
  lappend lines [format $format "$clock total" $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  lappend lines ""
  set grand [lmap a $grand b $sum {expr {$a + $b}}]
}
lassign $grand count internal switching leakage total
lappend lines [format $format "clock network" $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
set measured_mw [expr {$total * 1e3}]
set difference [expr {100.0 * ($measured_mw - $signoff_mw) / $signoff_mw}]
lappend lines [format "%-48s %6s %9s %9s %9s %9.4f" "sign-off clock_power_mw" "" "" "" "" $signoff_mw]
lappend lines [format "%-48s %+.4f%%" "difference" $difference]
lappend lines ""

lappend lines "Switching power by load, from the net capacitance of each clock cell"
set format "%-48s %12s %12s"
lappend lines [format $format load "cap fF" "switching mW"]
foreach clock $clock_ports {
  set sum_cap   0.0
  set sum_power 0.0
  foreach load_kind $load_kinds {
    if {![info exists split($clock,$load_kind)]} {
      continue
    }
    lassign $split($clock,$load_kind) cap power
    lappend lines [format $format "$clock $load_label($load_kind)" [format %.2f [expr {$cap * 1e15}]] [mw $power]]
    set sum_cap   [expr {$sum_cap + $cap}]
    set sum_power [expr {$sum_power + $power}]
  }
  lappend lines [format $format "$clock total" [format %.2f [expr {$sum_cap * 1e15}]] [mw $sum_power]]
}
lappend lines ""

# Buffers here are every buffer and inverter of the tree, the delay, copy
# and macro stages included, without the clock gates and dummy loads
lappend lines "Cells and pins on the clock nets"
set format "%-48s %6s %12s"
lappend lines [format $format "" count "input cap fF"]
foreach clock $clock_ports {
  foreach kind {buffer gate load other} {
    set cell_count($kind) 0
    set cell_cap($kind) 0.0
  }
  foreach name [array names cell_of] {
    lassign $cell_of($name) - cell_clock kind - - - input_cap
    if {$cell_clock eq $clock} {
      incr cell_count($kind)
      set cell_cap($kind) [expr {$cell_cap($kind) + $input_cap}]
    }
  }
  foreach {kind label} {buffer "tree buffers and inverters" gate "clock gates" load "dummy loads" other "other logic"} {
    if {$kind eq "other" && $cell_count(other) == 0} {
      continue
    }
    lappend lines [format $format "$clock $label" $cell_count($kind) [format %.2f [expr {$cell_cap($kind) * 1e15}]]]
  }
  lappend lines [format $format "$clock register clock pins" $sink_count($clock,register) \
    [format %.2f [expr {$sink_cap($clock,register) * 1e15}]]]
  lappend lines [format $format "$clock macro clock pins" $sink_count($clock,macro) \
    [format %.2f [expr {$sink_cap($clock,macro) * 1e15}]]]
}
lappend lines ""
lappend lines "Clock cells that drive no load: [llength $unloaded]"
foreach name $unloaded {
  lappend lines "  $name ([lindex $cell_of($name) 5])"
}
lappend lines ""

# Verdict
set failures {}
if {abs($difference) > 1.0} {
  lappend failures [format "parts sum to %.4f mW, %.2f%% off sign-off's %.4f mW" $measured_mw $difference $signoff_mw]
}
if {[llength $other_cells] > 0} {
  lappend failures "[llength $other_cells] clock cells of no known kind, first [lindex $other_cells 0]"
}
if {$max_mw ne ""} {
  if {$measured_mw > $max_mw} {
    lappend failures [format "clock power %.4f mW above the limit of %s mW" $measured_mw $max_mw]
  } else {
    lappend lines [format "Limit CLOCK_POWER_MAX_MW %s mW met" $max_mw]
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    lappend lines "clock_power: FAIL $failure"
  }
} else {
  lappend lines [format "clock_power: PASS %.4f mW in %d parts, within 1%% of sign-off" $measured_mw [array size part]]
}

# One puts for each line, because a long string written at once comes out
# of the tool's logger mangled
foreach line $lines {
  puts $line
}
file mkdir $out
set handle [open $out/clock_power.rpt w]
puts $handle [join $lines \n]
close $handle

set handle [open $out/clock_instances.tsv w]
puts $handle [join {instance cell clock part level gated internal_w switching_w leakage_w total_w} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

exit [expr {[llength $failures] > 0 ? 1 : 0}]
