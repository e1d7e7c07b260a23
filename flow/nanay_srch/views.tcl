source flow/common/views.tcl
