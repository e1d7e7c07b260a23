# Written by scripts/frozen_except.py from build/nanay_srch/eco_removed.txt, checked against build/start/build/nanay_srch/finish.def and build/nanay_srch/finish.def.
[frozen]
start = "build/start/build/nanay_srch/finish.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
except = [
  "spare_054_flop",
  "u_finger_datapath.halted$_DFFE_PP0P_",
]
reason = "start cells that the metal-only ECO removed or whose names it swapped, as its stage listed them beside its database"
