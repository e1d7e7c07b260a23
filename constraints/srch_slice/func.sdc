set clk_period 8.477
set test_mode 0
set scan_en 0

source [file join [file dirname [info script]] common.sdc]
