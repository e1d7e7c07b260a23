# Written by scripts/frozen_except.py from build/nanay_srch/eco_removed.txt, checked against build/start/build/nanay_srch/finish.def and build/nanay_srch/finish.def.
[frozen]
start = "build/start/build/nanay_srch/finish.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
except = [
]
reason = "cells that the metal-only ECO removed, as its stage listed them beside its database"
