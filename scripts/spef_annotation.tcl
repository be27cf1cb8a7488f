# ----------------------------------------------------------------------------
# spef_annotation.tcl
# Nets left without parasitics after read_spef
# ----------------------------------------------------------------------------

# Returns {loaded N annotated N unloaded {pins} missing {pins} partial {pins}}
# from the timer's own report. A driver whose net has no load, such as a
# clock tree's dummy load or an input that no cell reads, has no wire to
# extract and is listed apart. A report that cannot be read raises an
# error, so it is never a pass.
proc spef_annotation {} {
  set loads_of {}
  set loaded 0
  foreach net [get_nets *] {
    set drivers {}
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set direction [sta::pin_direction $pin]
      set outward [expr {[$pin is_top_level_port] ? $direction eq "input" : $direction in {output tristate}}]
      set inward [expr {[$pin is_top_level_port] ? $direction eq "output" : $direction eq "input"}]
      if {$outward} {
        lappend drivers [string map {\\ {}} [get_full_name $pin]]
      } elseif {$inward} {
        incr loads
      }
    }
    $pins finish
    foreach driver $drivers {
      dict set loads_of $driver $loads
    }
    if {[llength $drivers] && $loads} {
      incr loaded
    }
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
    error "cannot read report_parasitic_annotation: [string range $text 0 200]"
  }

  set unloaded {}
  set missing {}
  set partial {}
  set section ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "whole" : "part"}]
      continue
    }
    if {$line eq "" || $section eq ""} {
      continue
    }
    set bare [string map {\\ {}} $line]
    if {$section eq "part"} {
      lappend partial $line
    } elseif {[dict exists $loads_of $bare] && [dict get $loads_of $bare] > 0} {
      lappend missing $line
    } else {
      lappend unloaded $line
    }
  }
  if {[llength $unloaded] + [llength $missing] != $unannotated || [llength $partial] != $partly} {
    error "report_parasitic_annotation lists [expr {[llength $unloaded] + [llength $missing]}] and\
      [llength $partial] drivers for its counts $unannotated and $partly"
  }
  return [list loaded $loaded annotated [expr {$loaded - [llength $missing] - [llength $partial]}] \
    unloaded $unloaded missing $missing partial $partial]
}
