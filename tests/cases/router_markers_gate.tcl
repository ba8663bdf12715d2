# Runs the final stages' router marker gate on the report named by
# MARKER_REPORT (make router-markers-bad).
source flow/lib/markers.tcl
gate_router_markers $::env(MARKER_REPORT) case
