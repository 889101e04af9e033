# ==============================================================================
# eco_report.tcl : timing of the routed database on its own extraction
# ==============================================================================

# The figures of the second round's result. eco_extract.tcl has extracted
# ECO_ODB (5_5_round.odb) in a session of its own, and eco_timing.tcl times
# it with sign-off's set-up. On R12's final layout this gave sign-off's worst
# setup and hold slack to 0.1 ps (run records, section 2.22).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)

source [file join [file dirname [info script]] eco_timing.tcl]

report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3
