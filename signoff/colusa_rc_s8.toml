include = "signoff/colusa_rc_s8.limits.toml"
design = "designs/colusa_rc_s8.json"
patience = 5

[files]
synth = "build/colusa_rc_s8/synth/colusa_rc.v"
def = "build/colusa_rc_s8/final/colusa_rc.def"
gds = "build/colusa_rc_s8/final/colusa_rc.gds"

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

# scan ports in function: chain 7 on pclk, the others on clk
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# scan shift at 10 ns: the tester's ports take the test environment's budgets, the functional
# ports the budgets of function
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [3.0, 6.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [3.0, 6.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [3.0, 6.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [3.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [2.5, 6.2]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ctx_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "lvl_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "cost_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on both edges in every domain that reads it (presetn in pclk and in clk)"

# scan mode's reset bypass takes presetn, which the tester drives on pclk, straight to the clk side's configuration hold
[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["shift"]
reason = "reset bypass in scan mode: presetn holds the configuration crossing's clk side as it resets the pclk registers; the tester keeps both resets steady while it shifts and captures, and the shift constraints bound every path between the clocks to one shift period"

# configuration word into clk, block count into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_crossing.request", "u_regs.u_config_crossing.acknowledge", "u_regs.u_config_crossing.target_valid", "u_regs.u_count_crossing.request", "u_regs.u_count_crossing.acknowledge", "u_regs.u_count_crossing.target_valid", "u_regs.clk_restarting"]
reason = "four-phase handshake request, acknowledge and valid, and the stretched clk reset seen in pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_crossing.held_word", "u_regs.u_count_crossing.held_word"]
reason = "held word, stable from request to acknowledge, captured on the synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow"

[[allow]]
what = "constant_output"
names = ["cost_data[76]", "cost_data[77]", "cost_data[78]", "cost_data[79]", "cost_data[80]", "cost_data[81]", "cost_data[82]", "cost_data[83]", "cost_data[84]", "cost_data[85]", "cost_data[86]", "cost_data[87]", "cost_data[88]", "cost_data[89]", "cost_data[90]", "cost_data[91]", "cost_data[92]", "cost_data[93]", "cost_data[94]", "cost_data[95]"]
reason = "bits 95 to 76 of a cost beat are 0 by the interface"

[[allow]]
what = "unread_input"
names = ["apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "ctx_data[15]", "ctx_data[20]", "ctx_data[21]", "ctx_data[22]", "ctx_data[23]"]
reason = "unused register bits, and the context word's reserved bits, which the interface says are ignored"

# faults whose catch depends on this level's own build; the port-budget fault acts on the constraints that both
# levels share and is planted in colusa_rc's run
[[fault]]
name = "bdpcm_floor_reference"
patch = "tests/faults/bdpcm_floor_reference.patch"
fails = "bench"

# the crossings check reads only connections, so the patched RTL is synthesized and linked with no layout
[[fault]]
name = "clk_reset_sync_one_stage"
patch = "tests/faults/clk_reset_sync_one_stage.patch"
build = "make synth netlist-def DESIGN=colusa_rc_s8 && cp build/colusa_rc_s8/synth/colusa_rc.def build/colusa_rc_s8/final/colusa_rc.def"
fails = "crossings:synchroniser/u_regs.u_config_crossing.request"

# the level's tree is routed again with the trunks on M3 and M4. The ECO stage misses hold on that route, so the
# check measures the routed database, and -o keeps make from redoing the stages before it
[[fault]]
name = "clock_trunk_low_layers"
patch = "tests/faults/clock_trunk_low_layers.patch"
build = "make route DESIGN=colusa_rc_s8 -o build/colusa_rc_s8/cts/colusa_rc.odb && rm -f build/colusa_rc_s8/eco/colusa_rc.odb build/colusa_rc_s8/final/colusa_rc.odb build/colusa_rc_s8/final/colusa_rc.spef"
command = "make check-clock-wire DESIGN=colusa_rc_s8 -o build/colusa_rc_s8/route/colusa_rc.odb CHECKS=build/colusa_rc_s8/faults/clock_wire"
says = "lies below M5"
needs = ["build/colusa_rc_s8/cts/colusa_rc.odb", "build/colusa_rc_s8/final/colusa_rc.odb", "build/colusa_rc_s8/final/colusa_rc.spef"]
