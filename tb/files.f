tb/srch_bench_pkg.sv
tb/pilot_source.sv
tb/ring_master.sv
tb/jtag_driver.sv
tb/srch_reference.sv
tb/nanay_srch_tb.sv
