# ============================================================================
# report_timing.tcl : timing of a saved stage at SS and FF
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set out   $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)

estimate_parasitics -placement

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/${stage}_setup.rpt
report_checks -scenes ss -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/${stage}_setup_ends.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $out/${stage}_hold.rpt

write_summary $out/${stage}_timing.rpt
