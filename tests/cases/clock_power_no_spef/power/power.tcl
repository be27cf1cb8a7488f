# ----------------------------------------------------------------------------
# power.tcl
# Power check inputs without a SPEF line
# ----------------------------------------------------------------------------

namespace eval ::so {}
set ::so::libs [list "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"]
set ::so::odb "final.odb"
set ::so::annotate "activity.tcl"
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
source ports.sdc
source $::so::annotate
