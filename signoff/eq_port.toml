include = "signoff/eq_port.limits.toml"
design = "designs/eq_port.json"
patience = 2

[files]
synth = "build/eq_port/results/asap7/eq_port/base/1_2_yosys.v"
odb = "build/eq_port/results/asap7/eq_port/eco/6_final.odb"
gds = "build/eq_port/results/asap7/eq_port/eco/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eq_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_port.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"

# partition budgets: streams and the spine boundary
# Each SRAM counts its specified 3 mW in the drop analysis. Its Liberty gives 2.825 to 2.835 mW
# on the workload (sign-off power run of the routed partition), so the configuration adds the rest.
[power]
macro_mw.fakeram7_128x64 = 0.18

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["sp_*", "rst_n"]
modes = ["func"]
input_ns = [-0.01, 0.45]
output_ns = [-0.04, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
