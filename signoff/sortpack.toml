include = "signoff/sortpack.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sortpack.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# POWER
[power]
workload = "test=workload"

# PORTS
# Every port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The tester keeps 30% of the 10 ns shift period on each side.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In func the scan ports are plain pins of their chain's clock, with 30% of
# its period outside.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

# In shift the functional ports keep their func budgets against the tester
# clock.
[[timing.port]]
name = "host_t*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "tx_t*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["host_tdata[112]", "host_tdata[113]", "host_tdata[114]", "host_tdata[115]", "host_tdata[116]", "host_tdata[117]", "host_tdata[118]", "host_tdata[119]", "host_tdata[120]", "host_tdata[121]", "host_tdata[122]", "host_tdata[123]", "host_tdata[124]", "host_tdata[125]", "host_tdata[126]", "host_tdata[127]", "host_tdata[240]", "host_tdata[241]", "host_tdata[242]", "host_tdata[243]", "host_tdata[244]", "host_tdata[245]", "host_tdata[246]", "host_tdata[247]", "host_tdata[248]", "host_tdata[249]", "host_tdata[250]", "host_tdata[251]", "host_tdata[252]", "host_tdata[253]", "host_tdata[254]", "host_tdata[255]"]
reason = "reserved bits of each host element, which the interface specification says are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage", "u_cfg.u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is synchronized on assertion and release by its own two-flop chain, and by a second chain on ring_clk that holds the ring side of the configuration and snapshot transfers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage", "u_cfg.u_ring_reset_sync.stage"]
modes = ["func"]
reason = "the ring reset is synchronized on assertion and release by its own two-flop chain, and by a second chain on clk that holds the core side of the configuration and snapshot transfers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cfg_request", "u_cfg.offer_seen", "u_cfg.offer_toggle", "u_cfg.snap_seen", "u_cfg.snap_toggle"]
reason = "request level and handshake toggles of the configuration and snapshot transfers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.offer_enable", "u_cfg.offer_max_entries", "u_cfg.offer_tag", "u_cfg.offer_answer"]
reason = "the configuration offer is held while its toggle crosses and is captured when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_vectors", "u_cfg.hold_packets", "u_cfg.hold_elements", "u_cfg.hold_overlong", "u_cfg.hold_truncated"]
reason = "the status snapshot is held while its toggle crosses and is captured when the synchronized toggle changes"

# HAND-OFF VIEWS
# Copied from build/views by make views-commit. The netlist, SPEF and GDS stay build products.
[[rebuilt]]
committed = "views/sortpack.lef"
built = "build/views/sortpack.lef"

[[rebuilt]]
committed = "views/sortpack_*.lib"
built = "build/views/sortpack_*.lib"

[[rebuilt]]
committed = "views/sortpack_func.sdc"
built = "build/views/sortpack_func.sdc"

[[rebuilt]]
committed = "views/sortpack_shift.sdc"
built = "build/views/sortpack_shift.sdc"
