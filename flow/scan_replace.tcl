# ----------------------------------------------------------------------------
# scan_replace.tcl
# Swap flops for their scan twins
# ----------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of the same threshold, which also has
# only QN, so the chains invert. The flops of the reset and level
# synchronisers (u_*_sync.*) stay plain, so that shifting never drives a
# crossing. SE goes to scan_en. SI stays open until the chains are stitched
# after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept     {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size threshold]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*_sync.*} $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${threshold}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "No scan twin for $master_name"
  }

  # The scan flop takes the plain one's name and its CLK, D and QN nets
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}

puts "Scan flops: $replaced replaced, [llength $kept] synchroniser flops kept plain"
foreach name [lsort $kept] {
  puts "  kept $name"
}
if {$replaced == 0} {
  utl::error FLW 911 "No flop was replaced by a scan flop"
}

# Exceptions that named a plain flop went with it, so the constraints are read
# again for the scan flops that took their names.
read_sdc $::env(NAROK_SDC)
