// Slice 1 and every cell below it come from the gate library, the rest of the bench from work.
config glitch_cfg;
  design work.glitch_top;
  default liblist work;
  instance glitch_top.tb.dut.u_slice1 liblist gate;
endconfig
