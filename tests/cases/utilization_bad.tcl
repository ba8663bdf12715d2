read_db $::env(PARTITION_ODB)
set block [ord::get_db_block]

# MISSING CHECK MACROS
# The eight 256x32 macros take about 2,800 um2, which moves utilization
# about four points below the target.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 8} {
  error "found $removed check macros to remove, not 8"
}

write_db $::env(BAD_DB)
