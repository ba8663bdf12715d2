source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl

# No ECO has been asked for on the partition. This stage stops rather than
# pass an unchanged database on as patched.
utl::error FLW 601 "no ECO is defined for $design_name"
