# ----------------------------------------------------------------------------
# pending.tcl
# The project's own rows of the pending list, for the own checks' limits
# ----------------------------------------------------------------------------

# A release target that three attempts have missed stands in the pending
# list under a key of the project's own (sign-off reads only its own keys
# there). A check that is given such a key for one of its figures reports a
# miss of that figure as OPEN with the row's reason, and fails if the row is
# listed while the figure is met, as sign-off does with its own rows. A
# miss without a row, a key without a readable list, or an unparsed row
# fails.
#
#   pending_load KEYS      reads ::env(PENDING_FILE); KEYS is a list of
#                          figure=key pairs, or empty
#   pending_miss FIGURE    whether a miss of FIGURE is listed
#   pending_reason FIGURE  the reason of FIGURE's row
#   pending_stale MISSED   lines for listed figures that were not missed;
#                          MISSED is a list of the figures missed

proc pending_load {pairs} {
  array unset ::pending_key
  array unset ::pending_row
  if {[llength $pairs] == 0} {
    return
  }
  if {![info exists ::env(PENDING_FILE)] || ![file readable $::env(PENDING_FILE)]} {
    error "no readable pending list in PENDING_FILE"
  }
  foreach pair $pairs {
    if {![regexp {^([a-z_]+)=([A-Za-z0-9_:*.-]+)$} $pair -> figure key]} {
      error "pending pair '$pair' is not FIGURE=KEY"
    }
    set ::pending_key($figure) $key
  }
  set handle [open $::env(PENDING_FILE)]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      close $handle
      error "pending list line $number has no key and reason: $line"
    }
    set ::pending_row($key) $reason
  }
  close $handle
}

proc pending_miss {figure} {
  return [expr {[info exists ::pending_key($figure)] && [info exists ::pending_row($::pending_key($figure))]}]
}

proc pending_reason {figure} {
  return "listed as $::pending_key($figure): $::pending_row($::pending_key($figure))"
}

proc pending_stale {missed} {
  set lines {}
  foreach figure [lsort [array names ::pending_key]] {
    if {[pending_miss $figure] && $figure ni $missed} {
      lappend lines "FAIL pending row $::pending_key($figure) lists $figure, which is met: remove the row"
    }
  }
  return $lines
}
