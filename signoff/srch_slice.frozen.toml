# Written by scripts/frozen_except.py from build/srch_slice/eco_removed.txt, checked against build/start/build/srch_slice/finish.def and build/srch_slice/finish.def.
[frozen]
start = "build/start/build/srch_slice/finish.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
except = [
]
reason = "start cells that the metal-only ECO removed or whose names it swapped, as its stage listed them beside its database"
