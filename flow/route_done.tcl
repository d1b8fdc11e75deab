# Slack on global-route estimates, after the stage's repairs
source flow/stage_slack.tcl
estimate_parasitics -global_routing
report_stage_slack "global route"
