include = "signoff/rbd_top_eco1.limits.toml"
design = "eco/design.json"
patience = 4

# Metal revision 1: the release 1.2 base with the fix of eco/ applied by the fix stage
[vars]
base = "build/pnr/results/ihp-sg13g2/rbd_top/eco"
layout = "build/pnr/results/ihp-sg13g2/rbd_top/eco1"

[files]
synth = "build/eco1/synth/rbd_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Against the rebuilt base: a metal-only change from spare cells. The fix routes Metal1
# to Metal5 and their vias, so the top metals and their vias must stay as they are.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision 1 rewires spare cells of the release 1.2 base in Metal1 to Metal5 only"

# No cell is added, removed, moved or resized, filler and decap included.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Memories
# Both macros take the bench's own model, which can hold one stuck bit for a run and
# flags an access next to an A_BIST_EN change.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/eco1/src/tb/rbd_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco1/src/tb/rbd_sram_model.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan and global placement"

# Clock-domain crossings
# In shift, the functional inputs and both resets are held by the tester and change
# only with the clocks stopped, so they cross nothing while a clock runs.
[[crossing]]
scheme = "static"
from = ["tone_*", "res_ready", "apb_p*", "rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "held steady by the tester through shift and capture; resets change only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "four-phase APB request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_data", "u_regs.held_high", "u_regs.held_write"]
reason = "held from before the request rises until the acknowledge returns; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held from before the acknowledge rises; the APB side loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
reason = "APB reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_core_reset.synced", "u_regs.u_core_reset_sync.stage", "u_regs.u_core_reset_sync.synced"]
reason = "core reset, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_test_clock.phase_count"]
reason = "the shift-phase counter takes the reset port directly; outside test mode its input is 0, its reset value, so the release cannot change it"

# Hand-off views of the fixed layout, committed beside the base's
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/views_eco1/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/views_eco1/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/views_eco1/*.sdc"

[[rebuilt]]
committed = "doc/scan_chains_eco1.txt"
built = "build/views_eco1/scan_chains.txt"
