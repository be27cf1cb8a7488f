# ----------------------------------------------------------------------------
# readback_figures.tcl
# Port margins and clock-to-output, shared by both read-back sessions
# ----------------------------------------------------------------------------

# Figures in ps, keyed by port and then by "setup CLOCK", "hold CLOCK",
# "late CLOCK" and "early CLOCK". An input margin is data delay plus the
# register's check less the clock's delay to that register, the worst over
# the paths from the port. An output figure is the arrival at the port after
# the launching clock edge at time 0. Ports whose paths all end at a path
# delay exception (the raw resets) get the value "exception".

set path_limit 20

proc to_ps {seconds} {
  return [expr {round($seconds * 1e15) / 1000.0}]
}

proc input_margin {port clock side} {
  global path_limit
  set role  [expr {$side eq "max" ? "setup" : "hold"}]
  set ends  [find_timing_paths -from $port -to $clock -path_delay $side \
               -group_path_count $path_limit -endpoint_path_count 1]
  set worst {}
  set excepted 0
  foreach end $ends {
    if {[$end is_path_delay] || ![$end is_check]} {
      incr excepted
      continue
    }
    if {[$end check_role] ne $role} {
      continue
    }
    set start [[$end path] start_path]
    set data  [expr {[$end data_arrival_time] - [$start arrival]}]
    if {$side eq "max"} {
      set margin [expr {$data + [$end margin] - [$end target_clk_delay]}]
    } else {
      set margin [expr {[$end target_clk_delay] + [$end margin] - $data}]
    }
    if {$worst eq {} || $margin > $worst} {
      set worst $margin
    }
  }
  if {$worst eq {}} {
    return [expr {$excepted ? "exception" : ""}]
  }
  return [to_ps $worst]
}

proc output_arrival {port clock side} {
  global path_limit
  set ends [find_timing_paths -from $clock -to $port -path_delay $side \
              -group_path_count $path_limit -endpoint_path_count 1]
  set extreme {}
  foreach end $ends {
    if {![$end is_output_delay]} {
      continue
    }
    set arrival [$end data_arrival_time]
    if {$extreme eq {} || ($side eq "max" ? $arrival > $extreme : $arrival < $extreme)} {
      set extreme $arrival
    }
  }
  return [expr {$extreme eq {} ? "" : [to_ps $extreme]}]
}

proc port_figures {{clocks {}}} {
  if {![llength $clocks]} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach object [get_ports *] {
    lappend ports [list [get_full_name $object] $object]
  }
  set figures [dict create]
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port object
    if {$port in $clock_ports} {
      continue
    }
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    dict set figures $port direction $direction
    foreach clock $clocks {
      if {$direction eq "input"} {
        set keys [list "setup $clock" max "hold $clock" min]
      } else {
        set keys [list "late $clock" max "early $clock" min]
      }
      foreach {key side} $keys {
        if {$direction eq "input"} {
          set value [input_margin $object [get_clocks $clock] $side]
        } else {
          set value [output_arrival $object [get_clocks $clock] $side]
        }
        if {$value ne ""} {
          dict set figures $port $key $value
        }
      }
    }
  }
  return $figures
}
