# ----------------------------------------------------------------------------
# readback_budgets.tcl
# Resolved SDC's port budgets against sign-off's own
# ----------------------------------------------------------------------------

# Usage: READBACK_RESOLVED=<sdc> READBACK_ODB=<db> READBACK_SPEF=<spef>
#        READBACK_SIGNOFF_TIMING=<sign-off timing folder of the mode and corner>
#        READBACK_REPORT=<file> $(ORFS) run RUN_SCRIPT=scripts/readback_budgets.tcl CORNERS=<corner>
# Sign-off's folder holds the constraints as its timer read them
# (effective.sdc) and its session's facts (sta.tsv), whose "reference" rows
# give the arrival at each budget's reference pin. A budget is compared as
# the edge that it counts from plus its delay.

set tolerance 2.0

proc fail {message} {
  puts "readback_budgets: FAIL $message"
  exit 1
}

foreach name {READBACK_RESOLVED READBACK_ODB READBACK_SPEF READBACK_SIGNOFF_TIMING READBACK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set signoff_sdc   [file join $::env(READBACK_SIGNOFF_TIMING) effective.sdc]
set signoff_facts [file join $::env(READBACK_SIGNOFF_TIMING) sta.tsv]
foreach path [list $::env(READBACK_RESOLVED) $::env(READBACK_ODB) $::env(READBACK_SPEF) $signoff_sdc $signoff_facts] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  fail "one corner expected, CORNERS is $::env(CORNERS)"
}
set view_corner $::env(CORNERS)

# ============================================================================
# Budgets as written
# ============================================================================

# Each file is read in a safe interpreter, in which an object query returns
# its kind and names and every other command is dropped. Gives
# {clocks {name period} budgets {key {value reference}}}, with the key
# "port way clock launch edge side" and the reference pin or "".
proc collect {args} {
  global collected
  lappend collected $args
}

proc read_budgets {path} {
  global collected
  set collected {}
  set reader [interp create -safe]
  foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $reader eval [list proc get_$kind {args} "return \[concat $kind \[lindex \$args end\]\]"]
  }
  $reader alias unknown collect
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    error "$path: $message"
  }
  interp delete $reader

  set clocks {}
  set budgets {}
  foreach call $collected {
    set words [lassign $call command]
    if {$command eq "create_clock"} {
      set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
      set period [lindex $words [expr {[lsearch -exact $words -period] + 1}]]
      dict set clocks $name $period
      continue
    }
    if {$command ni {set_input_delay set_output_delay}} {
      continue
    }
    set way [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set value {}
    set clock {}
    set reference {}
    set flags {}
    for {set index 0} {$index < [llength $words] - 1} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock          { set clock [lindex $words [incr index] 1] }
        -reference_pin  { set reference [string map {\\ {}} [lindex $words [incr index] 1]] }
        default {
          if {[string match -* $word] && ![string is double $word]} {
            lappend flags $word
          } else {
            set value $word
          }
        }
      }
    }
    set target [lindex $words end]
    if {[lindex $target 0] ne "ports" || $value eq "" || $clock eq ""} {
      error "$path: cannot read $command $words"
    }
    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    set launch [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    foreach port [lrange $target 1 end] {
      set port [string map {\\ {}} $port]
      foreach side [expr {[llength $sides] ? $sides : {-min -max}}] {
        foreach edge [expr {[llength $edges] ? $edges : {-rise -fall}}] {
          dict set budgets [list $port $way $clock $launch [string range $edge 1 end] [string range $side 1 end]] \
            [list $value $reference]
        }
      }
    }
  }
  return [list clocks $clocks budgets $budgets]
}

if {[catch {read_budgets $::env(READBACK_RESOLVED)} resolved]} {
  fail $resolved
}
if {[catch {read_budgets $signoff_sdc} signoff]} {
  fail $signoff
}
if {![dict size [dict get $resolved budgets]]} {
  fail "no port budget in $::env(READBACK_RESOLVED)"
}

# Sign-off's facts, which end with an "end" row when complete
set references {}
set periods {}
set nearest {}
set complete 0
set handle [open $signoff_facts r]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    reference { dict set references [lindex $fields 1],[lindex $fields 2] [lindex $fields 3] }
    clock     { dict set periods [lindex $fields 1] [lindex $fields 2] }
    nearest   { lappend nearest [lindex $fields 1] }
    end       { set complete 1 }
  }
}
close $handle
if {!$complete} {
  fail "$signoff_facts is cut off"
}

# Units of each file, from the clock periods, which must agree
set scale {}
dict for {clock period} [dict get $resolved clocks] {
  foreach {label given} [list effective.sdc [dict get $signoff clocks] sta.tsv $periods] {
    if {![dict exists $given $clock]} {
      fail "clock $clock of $::env(READBACK_RESOLVED) is not in sign-off's $label"
    }
    set ratio [expr {$period / [dict get $given $clock]}]
    if {[dict exists $scale $label] && abs($ratio / [dict get $scale $label] - 1) > 1e-6} {
      fail "clock periods of $label do not scale alike"
    }
    dict set scale $label $ratio
  }
}

# ============================================================================
# Arrivals at the reference pins
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Kit Liberty with open clock gates passing both edges
source [file join [file dirname [info script]] readback_liberty.tcl]
mend_clock_gates $view_corner [file join $::env(OBJECTS_DIR) liberty]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  fail "the session's time unit is not 1 ps, so the tolerance does not apply"
}
read_db $::env(READBACK_ODB)
read_spef $::env(READBACK_SPEF)

source [file join [file dirname [info script]] spef_annotation.tcl]
set annotation [spef_annotation]
set unannotated [concat [dict get $annotation missing] [dict get $annotation partial]]
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets with a load have no parasitics, first [lindex $unannotated 0]"
}

# The resolved file as a chip tool reads it
if {[catch {read_sdc $::env(READBACK_RESOLVED)} message]} {
  fail "read_sdc $::env(READBACK_RESOLVED): $message"
}

# The library's own measure: the rising edge's arrival midway between early
# and late, as sign-off reports it. Arrivals are searched first.
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
proc arrival {clock name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    return ""
  }
  set found [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise]
  if {![dict exists $found $clock]} {
    return ""
  }
  return [expr {[sta::time_sta_ui [lindex [dict get $found $clock] 1]]}]
}

# ============================================================================
# Comparison
# ============================================================================

set resolved_budgets [dict get $resolved budgets]
set signoff_budgets  [dict get $signoff budgets]
set pins_of {}
dict for {key entry} $resolved_budgets {
  dict set pins_of [lindex $key 2] resolved [lindex $entry 1] 1
}
dict for {key entry} $signoff_budgets {
  dict set pins_of [lindex $key 2] signoff [lindex $entry 1] 1
}

set lines {}
set faults {}
lappend lines "Resolved SDC read-back, corner $view_corner"
lappend lines "resolved   $::env(READBACK_RESOLVED)"
lappend lines "sign-off   $::env(READBACK_SIGNOFF_TIMING)"
lappend lines "tolerance  $tolerance ps on each budget's edge plus delay"
lappend lines ""
lappend lines "Reference pins by clock, arrival in ps (this session / sign-off's session)"

# Edge of each reference pin in ps: this session's for the resolved file,
# sign-off's own for its file
set edge_resolved {}
set edge_signoff  {}
dict for {clock sides} $pins_of {
  foreach side {resolved signoff} {
    set pins [expr {[dict exists $sides $side] ? [lsort [dict keys [dict get $sides $side]]] : {}}]
    foreach pin $pins {
      set here [expr {$pin eq "" ? 0.0 : [arrival $clock $pin]}]
      set there [expr {$pin eq "" ? 0.0 : [dict exists $references $clock,$pin]
                        ? [dict get $references $clock,$pin] * [dict get $scale sta.tsv] : ""}]
      if {$side eq "resolved"} {
        if {$here eq ""} {
          lappend faults "$clock reaches no resolved reference pin $pin"
          continue
        }
        dict set edge_resolved $clock,$pin $here
      } else {
        if {$there eq ""} {
          lappend faults "sign-off reports no arrival at its reference pin $pin of $clock"
          continue
        }
        dict set edge_signoff $clock,$pin $there
      }
      lappend lines [format "  %-8s %-8s %-62s %9s / %s" $clock $side [expr {$pin eq "" ? "(no reference pin)" : $pin}] \
        [expr {$here eq "" ? "-" : [format %.3f $here]}] [expr {$there eq "" ? "-" : [format %.3f $there]}]]
    }
    set chosen($side) [lsearch -all -inline -not -exact $pins ""]
  }
  if {$chosen(resolved) ne $chosen(signoff)} {
    lappend faults "$clock refers to [join $chosen(resolved) {, }] in the resolved SDC and to\
      [join $chosen(signoff) {, }] in sign-off"
  }
}
foreach entry $nearest {
  lappend lines "  sign-off's at_mean_arrival chose $entry"
}

set compared 0
set largest 0.0
set largest_at -
set misses {}
set one_side 0
foreach key [lsort -unique -dictionary [concat [dict keys $resolved_budgets] [dict keys $signoff_budgets]]] {
  if {![dict exists $resolved_budgets $key] || ![dict exists $signoff_budgets $key]} {
    incr one_side
    if {$one_side <= 10} {
      lappend faults "budget [join $key { }] only in [expr {[dict exists $resolved_budgets $key] ? "the resolved SDC" : "sign-off"}]"
    }
    continue
  }
  set clock [lindex $key 2]
  lassign [dict get $resolved_budgets $key] value pin
  if {![dict exists $edge_resolved $clock,$pin]} {
    continue
  }
  set mine [expr {$value + [dict get $edge_resolved $clock,$pin]}]
  lassign [dict get $signoff_budgets $key] value pin
  if {![dict exists $edge_signoff $clock,$pin]} {
    continue
  }
  set theirs [expr {$value * [dict get $scale effective.sdc] + [dict get $edge_signoff $clock,$pin]}]
  incr compared
  set difference [expr {$mine - $theirs}]
  if {abs($difference) > $largest} {
    set largest [expr {abs($difference)}]
    set largest_at [join $key { }]
  }
  if {abs($difference) > $tolerance} {
    lappend misses [format "  %-48s resolved %10.3f sign-off %10.3f difference %8.3f" [join $key { }] $mine $theirs $difference]
  }
}
if {$one_side > 10} {
  lappend faults "[expr {$one_side - 10}] more budgets on one side only"
}
if {[llength $misses]} {
  lappend faults "[llength $misses] budgets differ by more than $tolerance ps"
}

lappend lines ""
lappend lines [format "Budgets compared %d, largest difference %.3f ps at %s" $compared $largest $largest_at]
foreach entry [lrange $misses 0 29] {
  lappend lines $entry
}
foreach fault $faults {
  lappend lines "  fault: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
lappend lines "readback_budgets: $verdict $compared budgets compared at $view_corner, [llength $misses] beyond $tolerance ps,\
  $one_side on one side only"

set text [join $lines \n]
puts $text
set handle [open $::env(READBACK_REPORT) w]
puts $handle $text
close $handle

if {$verdict eq "FAIL"} {
  exit 1
}
