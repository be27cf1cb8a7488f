# ----------------------------------------------------------------------------
# readback_liberty.tcl
# Kit Liberty copies with the open clock gate mended
# ----------------------------------------------------------------------------

# The kit's clock gates give CLK to GCLK three arcs: a default one for both
# edges, and two falling arcs under the conditions "(ENA) + (!ENA * SE)" and
# "(!ENA * !SE)". OpenSTA disables a default arc once case analysis makes
# another arc's condition true. The shift mode holds SE at 1, so the default
# arc goes and every register behind a clock gate loses its rising edge.
# The copies drop that one condition, and the open gate then passes both
# edges. Sign-off reads the kit's Liberty mended in the same way.

proc mend_clock_gates {corner folder} {
  set key "[string toupper $corner]_LIB_FILES"
  file mkdir $folder
  set files {}
  foreach path $::env($key) {
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[file extension $path] eq ".gz"} {
      set data [zlib gunzip $data]
    }
    set text [encoding convertfrom utf-8 $data]
    set gates [regexp -all {clock_gating_integrated_cell} $text]
    if {$gates == 0} {
      lappend files $path
      continue
    }
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended != $gates} {
      puts "readback_liberty: FAIL $path has $gates clock gates and $mended open falling arcs"
      exit 1
    }
    set copy [file join $folder [file rootname [file tail [regsub {\.gz$} $path {}]]]_mended.lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend files $copy
    puts stderr "readback_liberty: $mended clock gates mended in $copy"
  }
  set ::env($key) $files
}

# As a script of its own: tclsh readback_liberty.tcl CORNER FOLDER, with the
# corner's library list in CORNER_LIB_FILES, prints the mended list
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  if {[llength $::argv] != 2} {
    puts stderr "readback_liberty: FAIL usage: tclsh readback_liberty.tcl CORNER FOLDER"
    exit 1
  }
  mend_clock_gates {*}$::argv
  puts $::env([string toupper [lindex $::argv 0]]_LIB_FILES)
}
