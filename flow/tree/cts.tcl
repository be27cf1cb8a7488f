# ----------------------------------------------------------------------------
# cts.tcl
# Leaf balance, then the release's tree steps and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [file dirname [info script]]] cts.tcl]
