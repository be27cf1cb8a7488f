# ----------------------------------------------------------------------------
# netlist.tcl
# Netlist and traced chain lengths for the shift simulation
# ----------------------------------------------------------------------------

set database $::env(SCAN_ODB)
set work     $::env(SCAN_WORK)
read_db $database
set block [ord::get_db_block]

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v

# Follow a net through buffers and inverters to the next scan input or port.
# A flop's output may also feed functional inverters and the hold buffers of
# the chain side by side, so every branch is searched, nearest first.
proc next_stop {net} {
  set queue [list $net]
  set visited 0
  while {[llength $queue] > 0 && [incr visited] <= 256} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list none ""]
}

set handle [open $work/lengths.hex w]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [next_stop $net] kind what
    if {$kind eq "flop"} {
      incr length
      set net ""
      foreach iterm [$what getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "" || $length > 4096} {
        set length -1
        break
      }
    } elseif {$kind eq "port" && $what eq "scan_out\[$chain\]"} {
      break
    } else {
      set length -1
      break
    }
  }
  puts "chain $chain traced: $length flops"
  puts $handle [format "%x" [expr {$length < 0 ? 0 : $length}]]
}
close $handle
