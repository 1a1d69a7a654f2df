include = ["signoff/sheki_eq.limits.toml", "signoff/sheki_eq.power.toml"]
design = "designs/sheki_eq.json"
patience = 4

# The partition's results that the top reads: those of its routed ECO, whose views and layout sign
# off. CI's early run on the top's trial synthesis names base, where it writes views of the placed
# partition (Makefile, early-sheki_eq).
[vars]
partition_run = "eco"

[files]
synth = "build/sheki_eq/results/asap7/sheki_eq/base/1_2_yosys.v"
odb = "build/sheki_eq/results/asap7/sheki_eq/eco/6_final.odb"
gds = "build/sheki_eq/results/asap7/sheki_eq/eco/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The filter table counts its specified 4 mW in the drop analysis. Its Liberty gives 2.832 mW on
# the workload (sign-off power run of the routed top, run T5), so the configuration adds the rest.
[power]
macro_mw.fakeram_256x64 = 1.17

# AHB-Lite's htrans[0] tells SEQ from NONSEQ. The slave serves both alike and reads only htrans[1].
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats sequential and non-sequential transfers alike, so only htrans[1] is read"

# Clock-domain crossings, as the interface's reset and AHB-Lite sections describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ahb.ctrl_run", "u_spine.u_ahb.u_handshake.ack", "u_spine.u_ahb.u_handshake.req", "u_spine.u_seq.busy"]
reason = "two-flop synchronizers: CTRL.RUN into the core, the handshake's request and acknowledge, the sequencer's busy status into the fabric"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_rst_sync.meta"]
modes = ["func"]
reason = "the core reset pin is synchronized to clk before use; test_mode bypasses the synchronizer only in the test modes"

[[crossing]]
scheme = "reset"
from = ["u_spine.core_rst_n"]
reason = "the synchronized core reset reaches the fabric only through the two-flop synchronizer of STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ahb.u_handshake.request_hold"]
to = ["u_spine.u_ahb.u_handshake.dst_request"]
reason = "the request word is held while req is high and is taken in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ahb.u_handshake.src_response"]
to = ["u_spine.u_ahb.core_read_data"]
reason = "the response word is held while ack is high and is taken in the fabric only on the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/sheki_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sheki_eq.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"

# the hardened partition, from its own flow
[[macro]]
name = "eq_port"
lef = "build/eq_port/results/asap7/eq_port/$partition_run/eq_port.lef"
lib = { slow = "build/eq_port/results/asap7/eq_port/$partition_run/eq_port_WC.lib", fast = "build/eq_port/results/asap7/eq_port/$partition_run/eq_port_BC.lib", typical = "build/eq_port/results/asap7/eq_port/$partition_run/eq_port_TC.lib" }
gds = "build/eq_port/results/asap7/eq_port/$partition_run/6_final.gds"
