# ---------------------------------------------------------------------------
# report_stage.tcl: slack summary of a saved stage
# ---------------------------------------------------------------------------
# REPORT_DB and REPORT_SDC name the stage's database and constraints,
# REPORT_LIBS the Liberty files of the slow corner and REPORT_ENDS how many
# failing endpoints to list.
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Worst endpoint of each path group
report_checks -path_delay max -format end -group_path_count 1
report_worst_slack -max
report_tns
report_worst_slack -min

# Failing endpoints
report_checks -path_delay max -format end -group_path_count $::env(REPORT_ENDS) -slack_max 0
