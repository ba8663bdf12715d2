source [file join [file dirname [info script]] setup.tcl]
source flow/lib/design.tcl

# The partition's flow ends at detailed placement for now. This stage stops
# rather than pass an untreed database on.
utl::error FLW 501 "the clock tree stage of $design_name is not written yet; the flow ends at 5_dpl"
