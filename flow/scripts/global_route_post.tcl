# ============================================================================
# global_route_post.tcl
# Hold slack and buffers by class after routing repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/hold_classes.tcl
set hold_report $::env(REPORTS_DIR)/5_hold_classes.rpt
file delete $hold_report
report_hold_classes $hold_report "global route, after repair" $::env(HOLD_SLACK_MARGIN)
