# ----------------------------------------------------------------------------
# final_report.tcl
# Hook ahead of the flow's final report
# ----------------------------------------------------------------------------

# The final report deletes every obstruction before it writes the DEF. The
# die is an L polygon, and the database holds the obstructions that stand
# for the area outside it as system-reserved ones, which cannot be deleted
# (ODB-1111 stopped the report after the first final database of the L was
# written). Deletion therefore passes those by; the project's own
# obstructions over the notch are deleted as before.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_any $obstruction
  }
}
