include = ["signoff/hualien_lex.limits.toml", "signoff/hualien_lex_eco.except.toml"]
design = "designs/hualien_lex_eco.json"
patience = 4

# signoff/hualien_lex.toml sets design and vars.results, which an including file can't change, so its entries
# are repeated below and must follow any change made there.

[vars]
results = "build/flow/results/asap7/hualien_lex/length"
released = "build/flow/results/asap7/hualien_lex/vt"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# release 1.0 hand-off database
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# except: the list in signoff/hualien_lex_eco.except.toml, written from the patch report by scripts/eco_frozen_except.py
reason = "released cells that the patch of release 1.1 leaves without a load are removed: logic whose function the new length bits replace, the register file's core lane count and its snapshot copy and the response logic that the new reset and transfer rules replace, the buffers and hold cells on those nets, and the four ties that held bit 31 of each token word in u_reorder.wdata_q at zero; each is listed by the name that the check prints"

# eco targets
# run eco-length-11, the patch of the length and the register file on the released database: 7,542 cells (1,114
# of them scan flops), 768 released cells removed, 4,737 released nets touched. The length alone removed 657
# (run eco-length-1); the register file patch removes the core's lane count, its snapshot copy and the logic of
# the response and transfer rules that it replaces, so cells_removed allows 800. Its repair added 1,220 cells (607
# hold buffers, 598 slew and wire buffers, most of them from the pass that repairs new nets at a 40% slew margin,
# and 15 for setup), 8,762 in all against 7,551 for the length alone (run eco-length-7), so cells_added allows
# 9,000.
# nets_rerouted was first set at 20,000 for a route of the touched nets alone. Those routes stopped on DRT-1231
# at pins of kept nets (runs eco-length-1 to eco-length-4), so the ECO routes every signal net again (150,385
# nets), and 87,339 of them came out different from release 1.0 (run eco-length-7, before the clock step, which
# routes about 480 nets again); the bound keeps about 3% above that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_added"
max = 9000

# A released cell that takes another threshold voltage of its own width counts as resized; its pins and wires
# stay. The final step's setup swaps on the new route make most of the figure, and their count follows the
# route (619 swaps in run eco-length-9, 372 in eco-length-10, 496 in eco-length-11, which measured 508 resized
# cells in all), so the bound of 500, set before any route of the ECO, becomes 650.
[[goal]]
figure = "cells_resized"
max = 650

[[goal]]
figure = "nets_rerouted"
max = 90000

# sram models with the kit's pins
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/hualien_lex_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/hualien_lex_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/hualien_lex_shift.sdc"]

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis, and the ECO's new flops join those chains"

# pins that the specification leaves out in a mode: 40% of that mode's period, like the test pins
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func", "bist"]
reason = "each reset pin reaches only the two flops of its own reset synchronizer, which assert at once and release on the second edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.snap_req", "u_regs.snap_ack", "u_regs.bist_start_req", "u_regs.bist_ack", "u_regs.core_alive"]
reason = "request and acknowledge levels of the configuration, snapshot and BIST start handshakes, and the core alive level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*", "u_regs.snap_*"]
reason = "configuration and snapshot words are held stable from the request until the acknowledge and are captured only on the synchronized request or acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where the scan chain passes from clk_fab flops to clk_core flops"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_hmastlock"]
reason = "AHB-Lite attributes that a register slave without bursts, protection or locking does not need"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer whenever ahb_hsel, ahb_hready and ahb_htrans[1] are high, so NONSEQ and SEQ (and IDLE and BUSY) need not be told apart"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[2*]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds a write bit above bit 15 at 16 lanes: LANE_ENABLE uses bits 15:0, DEPTH_LIMIT ignores bits 31:9 and CTRL uses bits 1:0"
