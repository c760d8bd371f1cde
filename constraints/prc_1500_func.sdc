# the 1.5 GHz grade: release 1.2's constraints at the grade's period
if {![info exists ::period_ps]} {
  source settings/prc_1500.tcl
}
source constraints/prc_func.sdc
