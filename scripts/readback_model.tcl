# ----------------------------------------------------------------------------
# readback_model.tcl
# Liberty view against the flat block's port timing
# ----------------------------------------------------------------------------

# Usage: READBACK_LIB=<lib> READBACK_FIGURES=<flat figures> READBACK_REPORT=<file>
#        READBACK_WORK=<folder> sta -exit scripts/readback_model.tcl

# The view's constraints are single values at the input slew of the flat
# session, and its clock-to-output is a table over load, so at the same load
# the two should agree to interpolation error.
set tolerance 2.0

proc fail {message} {
  puts "readback_model: FAIL $message"
  exit 1
}

foreach name {READBACK_LIB READBACK_FIGURES READBACK_REPORT READBACK_WORK} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {READBACK_LIB READBACK_FIGURES} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

set handle [open $::env(READBACK_FIGURES) r]
set flat [read $handle]
close $handle
regsub -all -line {^#.*$} $flat {} flat
foreach key {corner mode clocks loads mean_arrival figures signoff idle} {
  if {[catch {dict get $flat $key}]} {
    fail "no $key in $::env(READBACK_FIGURES)"
  }
}
set block_figures [dict get $flat figures]

# ============================================================================
# View in a wrapper
# ============================================================================

if {[catch {read_liberty $::env(READBACK_LIB)} message]} {
  fail "read_liberty: $message"
}
set cells [get_lib_cells -quiet */narok_tad]
if {[llength $cells] != 1} {
  fail "no cell narok_tad in $::env(READBACK_LIB)"
}

# Buses keep their width, taken from the flat block's bit names
set widths [dict create]
set directions [dict create]
dict for {port entry} $block_figures {
  if {[dict get $entry direction] ni {input output}} {
    dict unset block_figures $port
    continue
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
    set name $bus
  } else {
    set name $port
    set bit -1
  }
  set direction [dict get $entry direction]
  if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
    dict set widths $name $bit
  }
  dict set directions $name $direction
}
foreach clock [dict keys [dict get $flat clocks]] {
  dict set widths $clock -1
  dict set directions $clock input
}

set declarations {}
set connections  {}
foreach name [lsort [dict keys $widths]] {
  set range [expr {[dict get $widths $name] < 0 ? "" : "\[[dict get $widths $name]:0\] "}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections  "    .$name\($name\)"
}
set wrapper [file join $::env(READBACK_WORK) "readback_top_[dict get $flat mode]_[dict get $flat corner].v"]
set handle [open $wrapper w]
puts $handle "module readback_top ([join [lsort [dict keys $widths]] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  narok_tad u_block ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

if {[catch {read_verilog $wrapper; link_design readback_top} message]} {
  fail "wrapper does not link: $message"
}

# ============================================================================
# Constraints
# ============================================================================

# Each clock in turn times every input arriving at 0 and every output
# required at 0, so that each arc of the view is timed within one clock and
# its launching edge stands at time 0.
set port_objects [dict create]
foreach object [get_ports *] {
  dict set port_objects [get_full_name $object] $object
}
dict for {clock period} [dict get $flat clocks] {
  create_clock -name $clock -period $period [dict get $port_objects $clock]
}

# With ideal clocks OpenSTA takes the view's own clock tree latency out of
# its clock-to-output, as for any ideal network, so the clocks propagate.
set_propagated_clock [all_clocks]
set inputs  {}
set outputs {}
dict for {port entry} $block_figures {
  if {![dict exists $port_objects $port]} {
    fail "port $port of the block is not on the wrapper"
  }
  if {[dict get $entry direction] eq "input"} {
    lappend inputs [dict get $port_objects $port]
  } else {
    lappend outputs [dict get $port_objects $port]
  }
}
dict for {port load} [dict get $flat loads] {
  set_load $load [dict get $port_objects $port]
}

source [file join [file dirname [info script]] readback_figures.tcl]
set view_figures [dict create]
foreach clock [dict keys [dict get $flat clocks]] {
  set_input_delay  0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  dict for {port entry} [port_figures [list $clock]] {
    dict for {key value} $entry {
      dict set view_figures $port $key $value
    }
  }
  unset_input_delay  -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# ============================================================================
# Comparison
# ============================================================================

# Setup, hold and the late clock-to-output are checked against the block's
# nominal figures. The view holds one clock-to-output table, which serves
# the early analysis too, so the early figure and the sign-off derates are
# reported as the margin that the view leaves to the chip, without a check.
set checked {setup hold late}
set signoff_figures [dict get $flat signoff]

set one_side {}
set excepted {}
set misses   {}
foreach kind {setup hold late early} {
  set compared($kind) 0
  set largest($kind) 0.0
  set largest_at($kind) -
  set optimism($kind) {}
  set optimism_at($kind) -
}

# Amount by which the view is more optimistic than a figure of the block
proc optimism_of {kind view block} {
  return [expr {$kind eq "early" ? $view - $block : $block - $view}]
}

dict for {port entry} $block_figures {
  set keys [dict keys $entry]
  if {[dict exists $view_figures $port]} {
    set keys [lsort -unique [concat $keys [dict keys [dict get $view_figures $port]]]]
  }
  foreach key $keys {
    if {$key eq "direction"} {
      continue
    }
    set kind [lindex $key 0]
    set block_value [expr {[dict exists $entry $key] ? [dict get $entry $key] : ""}]
    set view_value  [expr {[dict exists $view_figures $port $key] ? [dict get $view_figures $port $key] : ""}]
    if {$block_value eq "exception"} {
      lappend excepted "$port ($key)"
      continue
    }
    if {$block_value eq "" || $view_value eq ""} {
      lappend one_side [format "%-22s %-14s block %-10s view %s" $port $key \
        [expr {$block_value eq "" ? "none" : $block_value}] [expr {$view_value eq "" ? "none" : $view_value}]]
      continue
    }
    if {[dict exists $signoff_figures $port $key]} {
      set gap [optimism_of $kind $view_value [dict get $signoff_figures $port $key]]
      if {$optimism($kind) eq {} || $gap > $optimism($kind)} {
        set optimism($kind) $gap
        set optimism_at($kind) "$port ($key)"
      }
    }
    if {$kind ni $checked} {
      continue
    }
    incr compared($kind)
    set difference [expr {$view_value - $block_value}]
    if {abs($difference) > $largest($kind)} {
      set largest($kind) [expr {abs($difference)}]
      set largest_at($kind) "$port ($key)"
    }
    if {abs($difference) > $tolerance} {
      lappend misses [format "%-22s %-14s block %9.3f view %9.3f difference %8.3f" \
        $port $key $block_value $view_value $difference]
    }
  }
}

# A port without a figure on either side is excused only when the mode
# holds it constant or, for an input, when no cell reads its net.
set idle_facts [dict get $flat idle]
set held      {}
set unread    {}
set unfigured {}
dict for {port entry} $block_figures {
  if {[dict size $entry] > 1 || ([dict exists $view_figures $port] && [dict size [dict get $view_figures $port]] > 1)} {
    continue
  }
  set facts [expr {[dict exists $idle_facts $port] ? [dict get $idle_facts $port] : {}}]
  set value [expr {[dict exists $facts constant] ? [dict get $facts constant] : "unknown"}]
  set readers [expr {[dict exists $facts readers] ? [dict get $facts readers] : "unknown"}]
  if {$value in {0 1}} {
    lappend held [format "%-22s held at %s" $port $value]
  } elseif {[dict get $entry direction] eq "input" && $readers eq "0"} {
    lappend unread [format "%-22s read by no cell" $port]
  } else {
    lappend unfigured [format "%-22s %-6s value %s, %s readers" $port [dict get $entry direction] $value $readers]
  }
}

set sample_ports {desc_valid {desc_src_addr[0]} desc_ready verdict_valid {verdict_alarm[2]}
                  apb_psel {apb_pwdata[0]} {apb_prdata[0]} irq {scan_in[0]} {scan_out[0]} {scan_out[15]}}

set lines {}
lappend lines "Liberty read-back, mode [dict get $flat mode], corner [dict get $flat corner]"
lappend lines "view       $::env(READBACK_LIB)"
lappend lines "block      $::env(READBACK_FIGURES)"
lappend lines "tolerance  $tolerance ps on setup, hold and late clock-to-output, against the nominal block"
lappend lines "mean clock arrival at the block's registers, sign-off derates: [dict get $flat mean_arrival] ps"
lappend lines ""
lappend lines [format "%-7s %8s %14s  %-34s %14s  %s" figure compared "largest diff" "at" "optimism over" "at"]
lappend lines [format "%-7s %8s %14s  %-34s %14s" "" "" "ps" "" "sign-off, ps"]
foreach kind {setup hold late early} {
  set shown_count [expr {$kind in $checked ? $compared($kind) : "not"}]
  set shown_largest [expr {$kind in $checked ? [format %.3f $largest($kind)] : "-"}]
  set shown_optimism [expr {$optimism($kind) eq {} ? "-" : [format %.3f $optimism($kind)]}]
  lappend lines [format "%-7s %8s %14s  %-34s %14s  %s" $kind $shown_count $shown_largest \
    [expr {$kind in $checked ? $largest_at($kind) : "-"}] $shown_optimism $optimism_at($kind)]
}
lappend lines ""
lappend lines "Selected ports (ps)"
lappend lines [format "%-20s %-14s %10s %10s %10s" port figure nominal sign-off view]
foreach port $sample_ports {
  if {![dict exists $block_figures $port]} {
    continue
  }
  foreach key [lsort [dict keys [dict get $block_figures $port]]] {
    if {$key eq "direction"} {
      continue
    }
    set view_value [expr {[dict exists $view_figures $port $key] ? [dict get $view_figures $port $key] : "none"}]
    set signoff_value [expr {[dict exists $signoff_figures $port $key] ? [dict get $signoff_figures $port $key] : "none"}]
    lappend lines [format "%-20s %-14s %10s %10s %10s" $port $key [dict get $block_figures $port $key] \
      $signoff_value $view_value]
  }
}
lappend lines ""
lappend lines "Not compared, path delay exceptions on the raw resets: [llength $excepted]"
foreach entry $excepted {
  lappend lines "  $entry"
}
lappend lines "On one side only: [llength $one_side]"
foreach entry [lrange $one_side 0 29] {
  lappend lines "  $entry"
}
lappend lines "Without a figure on either side: [expr {[llength $held] + [llength $unread] + [llength $unfigured]}],\
  [llength $held] held constant, [llength $unread] read by no cell, [llength $unfigured] neither"
foreach entry [concat $held $unread] {
  lappend lines "  $entry"
}
foreach entry [lrange $unfigured 0 29] {
  lappend lines "  $entry  NO FIGURE"
}
lappend lines "Beyond the tolerance: [llength $misses]"
foreach entry [lrange $misses 0 29] {
  lappend lines "  $entry"
}
set verdict [expr {[llength $one_side] || [llength $misses] || [llength $unfigured] ? "FAIL" : "PASS"}]
set total [expr {$compared(setup) + $compared(hold) + $compared(late)}]
lappend lines "readback_model: $verdict $total figures compared, [llength $misses] beyond $tolerance ps,\
  [llength $one_side] on one side only, [llength $unfigured] ports without a figure on either side"

set text [join $lines \n]
puts $text
set handle [open $::env(READBACK_REPORT) w]
puts $handle $text
close $handle

if {$verdict eq "FAIL"} {
  exit 1
}
