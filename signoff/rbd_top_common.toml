# Sign-off settings that both grades share: the layout, the memories, scan, the clock
# crossings and the committed hand-off views. signoff/rbd_top.toml (140 MHz) and
# signoff/rbd_top_150.toml (150 MHz) each include this file beside their own limits and
# give their own modes, so that both judge the one layout.
patience = 4

# the layout's results folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/pnr/results/ihp-sg13g2/rbd_top/eco"

[files]
synth = "build/synth/rbd_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Memories
# Both macros take the bench's own model, which can hold one stuck bit for a run and
# flags an access next to an A_BIST_EN change.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/rbd_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/rbd_sram_model.sv"]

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
reason = "loaded only on a registered enable that the APB reset clears and that stays low from the request until the acknowledge is seen low again; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "not reset and loaded only while the acknowledge is low, so no reset changes them while it is high; the APB side loads them one edge after the synchronized acknowledge and only while it sees the core out of reset"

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

# Hand-off views that are committed, against those that make handoff writes
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "doc/scan_chains.txt"
built = "build/views/scan_chains.txt"
