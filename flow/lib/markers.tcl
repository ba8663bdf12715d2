# ROUTER MARKER GATE
# A level's last detailed route writes its markers to a report with one
# "violation type" line each. A marker left there is a short, an open or a
# spacing miss in the GDS, so the final stage stops on any, and on a report
# that is missing or unreadable.
proc gate_router_markers {report stage} {
  if {![file readable $report]} {
    utl::error FLW 909 "the $stage stage's router report $report is missing; no final database is written"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$markers} {
    utl::error FLW 908 "the $stage stage's reroute left $markers router markers ($report); no final database is written"
  }
  utl::info FLW 910 "the $stage stage's reroute left no router marker ($report)"
}
