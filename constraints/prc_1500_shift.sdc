# the 1.5 GHz grade: release 1.2's shift constraints with the grade's crossing bound
if {![info exists ::period_ps]} {
  # the flow and synthesis have read the settings already
  source settings/prc_1500.tcl
}
source constraints/prc_shift.sdc
