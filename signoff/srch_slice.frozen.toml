# Written by scripts/frozen_except.py from build/base/build/srch_slice/route.def and the patched layout.
[frozen]
start = "build/base/build/srch_slice/route.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
]
reason = "gates of the old logic that drove only the patched endpoints, left dead by the functional patch and removed by its sweep"
