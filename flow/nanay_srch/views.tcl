source flow/common/views.tcl

# TAP LANDING PINS
# The abstract gets its landing pins only here, after routing, because pins on the slice-bay
# straps under the obstruction stopped the router.
if {$corner eq "slow"} {
  exec python3 scripts/lef_landing_pins.py --lef [stage_file $level $level.lef] \
    --def [stage_file $level $stage.def] --taps [stage_file $level taps.csv] --tech $tech_lef \
    --out [stage_file $level $level.lef] >@ stdout 2>@ stderr
}
