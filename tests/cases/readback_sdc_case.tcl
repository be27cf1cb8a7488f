# ----------------------------------------------------------------------------
# readback_sdc_case.tcl
# Resolved SDC case from a template and sign-off's registers
# ----------------------------------------------------------------------------

# Usage: tclsh tests/cases/readback_sdc_case.tcl <template> <resolved SDC> <sign-off sta.tsv> <case SDC>
# The template's budgets replace those of the same ports in the release's
# resolved SDC, so the case differs from a good file in them alone. In the
# template, @CLOCK reference@ stands for sign-off's reference register of
# CLOCK, and @CLOCK neighbour@ for the register of CLOCK whose arrival in
# sign-off is nearest to it.

lassign $argv template resolved facts case
foreach path [list $template $resolved $facts] {
  if {![file readable $path]} {
    puts stderr "readback_sdc_case: cannot read $path"
    exit 1
  }
}

# Sign-off's reference pins and the arrival at every clock sink
set references {}
set sinks {}
set handle [open $facts r]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    reference { dict set references [lindex $fields 1] [lrange $fields 2 3] }
    sink      { dict lappend sinks [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $handle

proc fill {clock role} {
  global references sinks
  if {![dict exists $references $clock]} {
    error "sign-off has no reference register of $clock"
  }
  lassign [dict get $references $clock] reference arrival
  if {$role eq "reference"} {
    puts "readback_sdc_case: $clock reference $reference at $arrival ns"
    return $reference
  }
  set nearest {}
  foreach sink [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}] {
    lassign $sink pin at
    set distance [expr {abs($at - $arrival)}]
    if {$pin ne $reference && ([llength $nearest] == 0 || $distance < [lindex $nearest 1])} {
      set nearest [list $pin $distance $at]
    }
  }
  if {![llength $nearest]} {
    error "sign-off has no register of $clock besides its reference"
  }
  lassign $nearest pin distance at
  puts "readback_sdc_case: $clock neighbour $pin at $at ns, reference $reference at $arrival ns"
  return $pin
}

# Template lines, filled
set handle [open $template r]
set lines {}
set ports {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  while {[regexp {@(\S+) (reference|neighbour)@} $line placeholder clock role]} {
    if {![info exists filled($placeholder)] && [catch {fill $clock $role} filled($placeholder)]} {
      puts stderr "readback_sdc_case: $filled($placeholder)"
      exit 1
    }
    set line [string map [list $placeholder $filled($placeholder)] $line]
  }
  if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> way port]} {
    puts stderr "readback_sdc_case: not a port budget in $template: $line"
    exit 1
  }
  dict set ports $port 1
  lappend lines $line
}
close $handle

# Resolved SDC less the budgets of the template's ports
set handle [open $resolved r]
set kept {}
set dropped 0
while {[gets $handle line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> way port] && [dict exists $ports $port]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $handle
if {$dropped != [llength $lines]} {
  puts stderr "readback_sdc_case: $dropped budgets of [join [dict keys $ports] {, }] in $resolved,\
    [llength $lines] in $template"
  exit 1
}

set handle [open $case w]
puts $handle [join [concat $kept $lines] \n]
close $handle
puts "readback_sdc_case: $case, [llength $lines] budgets of [join [dict keys $ports] {, }] from $template"
