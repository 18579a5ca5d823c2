include = "signoff/ice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ice/1_synth.v"
def = "build/ice/6_final.def"
gds = "build/ice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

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
