# The ECO's port budgets come first, because the first port entry that
# matches binds.
include = ["signoff/ice_eco.limits.toml", "signoff/ice.limits.toml"]
design = "design.json"
patience = 3

[vars]
base = "build/ice"
eco = "build/ice_eco"

[files]
synth = "$base/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

# Supplies alone use M8, M9, V7 and V8, since signals route on M2 to M7.
[frozen]
start = "$base/6_final.def"
keep = ["logic", "clock_tree", "outline", "ports", "placement"]
layers = ["M8", "M9", "V7", "V8"]
# The SRAMs and every other cell of the base keep their places and
# orientations, but for the cell that the ECO's timing repair removes: in
# release 1.3's base an input buffer (runs/023-record-1.3.rst). The power grid
# below M8 is compared by the project's own check
# (scripts/check_supply_freeze.py, make eco-check), since the layers M1 to M7
# also carry the signal wires that the ECO reroutes.
except = ["input13867"]
reason = "the ECO's timing repair removes the input buffer input13867 and moves no cell of the base"

# Release 1.1 goals: cell area and workload power of the base, held on the ECO too.
[[goal]]
figure = "cell_area_um2"
max = 21000

[[goal]]
figure = "power_mw"
max = 280.0

# 3% of the base's 132,976 placed instances (macros and spare cells in,
# taps and fill out), run 023: 0.03 x 132,976 = 3,989.3.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 3989

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The clock gate checks reach inside the design, which the sign-off bench must
# not, so they run as a second bench with the same runs.
[[extra_bench]]
top = "ice_tb"
files = ["tb/ice_tb.sv", "tb/clock_gate_check.sv"]
plusargs = ["+test=workload", "+test=stalls", "+test=mods", "+test=straddle", "+test=pilots", "+test=core_reset", "+test=apb_reset", "+test=cfg_hold", "+test=apb", "+test=limits", "+test=decode", "+test=handshakes"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the byte offset of a 32-bit register address, which the interface ignores"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_128x64 = 3.5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own synchronizer chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.p_cfg_req", "u_apb.p_acc_req"]
stages = 3
reason = "four-phase requests from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.cfg_ack", "u_seq.acc_ack", "u_seq.core_busy", "u_seq.core_up"]
stages = 2
reason = "acknowledges and status levels from clk into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.p_cfg_word", "u_apb.p_acc_kind", "u_apb.p_acc_addr", "u_apb.p_acc_wdata", "u_apb.coef_low"]
reason = "held while the request is high; taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_seq.acc_rdata", "u_seq.acc_err"]
reason = "held while the acknowledge is high; taken in pclk only after the synchronized acknowledge"

[[coverage.exclude]]
module = "ice_fetch"
text = ["if (5'(pos) + 5'(l) >= 5'd16) begin", "end else if (issue_prefix) begin", "if ((int'(issue_phase) + l) / 4 == k) begin", "slot = group[2] ? nxt_tone.slot", "flush = group[2] ? nxt_tone.flush", "sel[l].flush <= in_nxt ?", "sel[l].last <= in_nxt ?", "sel[l].slot <= in_nxt ?"]
reason = "At LANES = 2 the position within a tone steps by two, so the two lanes of a cycle always belong to one tone. No lane reaches into the next tone, no prefix is issued, and one H port serves every cycle."

[[coverage.exclude]]
module = "ice_equalizer"
text = ["if (in_next[s][i]) begin"]
reason = "At LANES = 2 the last coefficient of a tone always falls in the last lane, so no lane of the same cycle carries the next tone."

[[coverage.exclude]]
module = "ice_smoother"
text = ["if (count != k) begin"]
reason = "At LANES = 2 the smoother pushes an H word at most every second cycle and the lanes read H only every second cycle, so a held write goes out in the next cycle and the queue never holds two words."

[[coverage.exclude]]
module = "ice_smoother"
text = ["if (count < QUEUE) begin"]
reason = "The else arm is a write queue overflow, which the smoother's assertion shows never happens."

[[coverage.exclude]]
module = "ice_mapper"
text = ["assign nss_setting =", "assign mod_setting ="]
reason = "The APB side sends NSS as 1 to 4 and turns MOD 7 into 6, so these clamps never act."

[[coverage.exclude]]
module = "ice_mapper_point"
text = ["if (rounded > 17'sd2047) begin", "end else if (rounded < -17'sd2048) begin"]
reason = "The largest mean is about 1,234 (a 4096-QAM corner point at full certainty), well inside the 12-bit range, so the clamp never acts."

[[coverage.exclude]]
module = "ice_mapper_point"
text = ["variance_rounded[8] ?"]
reason = "The variance reaches 128 at most (no information on any bit) for every modulation, so bit 8 is never set."

[[coverage.exclude]]
module = "ice_seq"
text = ["default: begin"]
reason = "Defensive default of the access state machine, which only ever holds its five named states."

[[coverage.exclude]]
module = "ice_apb"
text = ["if (!acc_ack_sync) begin"]
reason = "The core drops its acknowledge within about five clk cycles of the request falling. With 6.75 clk cycles to a pclk cycle it is low again before the pclk side leaves its two check cycles, so a new access never waits for it."
