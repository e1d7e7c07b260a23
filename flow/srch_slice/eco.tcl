set level srch_slice
source flow/common/eco.tcl
