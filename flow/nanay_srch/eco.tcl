set level nanay_srch
source flow/common/eco.tcl
