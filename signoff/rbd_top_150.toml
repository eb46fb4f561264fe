# Sign-off of rbd_top at the 150 MHz grade (clk 6.666 ns in func and mbist), on the same
# layout as the 140 MHz grade. Its design file runs the bench at 6.666 ns, so that the
# power window, power and IR are at 150 MHz.
include = ["signoff/rbd_top_150.limits.toml", "signoff/rbd_top_common.toml"]
design = "design_150.json"

# Modes
# The 150 MHz grade: the core period and its setup uncertainty go to the functional and
# BIST constraints as values, since 3% of 6.666 ns worked out in an SDC (0.19998 ns) falls
# below the specification's 0.2 ns. The shift mode runs clk at the tester's 10 ns in
# both grades and takes neither.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.666", CORE_SETUP_UNCERTAINTY = "0.2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD = "6.666", CORE_SETUP_UNCERTAINTY = "0.2" }

