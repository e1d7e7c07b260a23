# The BIST engine runs on the core clock, and the SRAMs' functional and BIST
# pins are timed alike in every mode, so this mode differs from func only by name.
set clk_period 8.477
set test_mode 0
set scan_en 0

source [file join [file dirname [info script]] common.sdc]
