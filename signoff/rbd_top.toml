# Sign-off of rbd_top at the requirements' 140 MHz grade (clk 7.142 ns)
include = ["signoff/rbd_top.limits.toml", "signoff/rbd_top_common.toml"]
design = "design.json"

# Modes
# The 140 MHz grade: the core period and its setup uncertainty go to the functional and
# BIST constraints as values, since 3% of 7.142 ns worked out in an SDC (0.21426 ns) falls
# below the specification's 0.215 ns. The shift mode runs clk at the tester's 10 ns in
# both grades and takes neither.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.142", CORE_SETUP_UNCERTAINTY = "0.215" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD = "7.142", CORE_SETUP_UNCERTAINTY = "0.215" }

