include = "signoff/colusa_rc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/colusa_rc/synth/colusa_rc.v"
def = "build/colusa_rc/final/colusa_rc.def"
gds = "build/colusa_rc/final/colusa_rc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# boundary of every port: driver and load as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan shift at 10 ns: scan ports and the functional ports alike
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on both edges in its own domain"

# configuration word into clk, block count into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_crossing.request", "u_regs.u_config_crossing.acknowledge", "u_regs.u_config_crossing.target_valid", "u_regs.u_count_crossing.request", "u_regs.u_count_crossing.acknowledge", "u_regs.u_count_crossing.target_valid", "u_rst_sync_clk.reset_q"]
reason = "four-phase handshake request, acknowledge and valid, and the clk reset seen in pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_crossing.held_word", "u_regs.u_count_crossing.held_word"]
reason = "held word, stable from request to acknowledge, captured on the synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow"
