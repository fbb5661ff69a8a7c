include = ["signoff/ssbic.limits.toml", "signoff/ssbic.supply.toml"]
design = "build/eco/source/designs/ssbic.json"
# the top is about 430,000 cells flat, so every tool gets three times its time
patience = 3

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "outline", "placement"]
reason = "the register is added to the signed-off layout, so its ports, pin shapes, outline and placed cells stay as built"

# bounds of the change, derived in the plan (Adaptation status ECO)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 800

[[mode]]
name = "func"
sdc = ["constraints/ssbic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbic.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/source/rtl/model/fakeregfile_64x64.sv"]

[[macro]]
name = "ssbic_tile"
lef = "build/tile/views/ssbic_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/ssbic_tile_ss.lib", typical = "build/tile/views/ssbic_tile_tt.lib", fast = "build/tile/views/ssbic_tile_ff.lib" }

[[timing.port]]
name = "*"
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# each SRAM's power in the drop analysis, by the plan
[power.macro_mw]
fakeregfile_64x64 = 2.0

# reset pin, asynchronous, into the two-flop synchronizer of the reset tree
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_sync.meta_rst_n_reg"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin; the reset tree takes it through a two-flop synchronizer and releases every leaf synchronously"
