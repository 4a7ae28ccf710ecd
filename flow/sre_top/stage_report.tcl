# ============================================================================
# stage_report.tcl   Top stage timed in one mode at both corners
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl
source flow/sre_top/reports.tcl

set stage $::env(TOP_STAGE)
set mode  $::env(TOP_MODE)
read_db $top_build/$stage.odb
read_tree_constraints
top_parasitics $stage

set report_dir $top_build/reports
file mkdir $report_dir
report_stage $report_dir/${stage}_$mode
write_slack $report_dir/${stage}_${mode}.slack.txt
check_top_constrained
