# FLAVOURS AFTER THE ROUTE
# The post-route ECO swaps RVT cells on failing setup paths for their LVT
# twins, and LVT cells on paths that still fail for their SLVT twins, so the
# ECO and every stage or view that reads its database load all three
# flavours. Synthesis and placement use RVT alone.
foreach vt {L SL} {
  if {$vt ni $vts} {
    lappend vts $vt
  }
}
