include = "signoff/sortpack.limits.toml"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/sortpack.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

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
from = ["u_cfg.offer_enable", "u_cfg.offer_max_entries", "u_cfg.offer_tag", "u_cfg.offer_engine", "u_cfg.offer_answer"]
reason = "the configuration offer is held while its toggle crosses and is captured when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_vectors", "u_cfg.hold_packets", "u_cfg.hold_elements", "u_cfg.hold_overlong", "u_cfg.hold_truncated", "u_cfg.hold_after_reset"]
reason = "the status snapshot is held while its toggle crosses and is captured when the synchronized toggle changes"

# FAULTS
# Each own check once on its bad input from tests/faults, on the ECO build. A bad input that is derived from the
# layout is written over the built file that the check reads, so the check runs with its usual arguments. A
# fault in the sources is planted in the original file, and make eco-src carries it into the patched copy.
# With the routed netlist present, the shift check reads the chains as the ECO step wrote them.
[[fault]]
name = "scan_dropped_flop"
build = "python3 tests/faults/scan_dropped_flop.py build/eco/pnr/scan_chains_cts.txt build/eco/pnr/scan_chains_cts.txt"
command = "make ECO=engine scan-sim"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/pnr/scan_chains_cts.txt", "build/eco/pnr/6_final.v"]

# The floorplan check reads the floorplan of the base layout and the placement and chains of the ECO step.
[[fault]]
name = "floorplan_dropped_flop"
build = "python3 tests/faults/scan_dropped_flop.py build/eco/pnr/scan_chains_cts.txt build/eco/pnr/scan_chains_cts.txt"
command = "make ECO=engine check-floorplan"
says = "FAIL chain membership"
needs = ["build/eco/pnr/scan_chains_cts.txt", "build/pnr/2_1_floorplan.def", "build/eco/pnr/eco_place.def"]

[[fault]]
name = "floorplan_shuffled_chain"
build = "python3 tests/faults/scan_shuffled_chain.py build/eco/pnr/scan_chains_cts.txt build/eco/pnr/scan_chains_cts.txt"
command = "make ECO=engine check-floorplan"
says = "FAIL chain branches"
needs = ["build/eco/pnr/scan_chains_cts.txt", "build/pnr/2_1_floorplan.def", "build/eco/pnr/eco_place.def"]

[[fault]]
name = "floorplan_turned_macro"
build = "python3 tests/faults/floorplan_turned_macro.py build/eco/pnr/eco_place.def build/eco/pnr/eco_place.def"
command = "make ECO=engine check-floorplan"
says = "FAIL macro orientation"
needs = ["build/eco/pnr/scan_chains_cts.txt", "build/pnr/2_1_floorplan.def", "build/eco/pnr/eco_place.def"]

[[fault]]
name = "slvt_heavy"
build = "cp tests/faults/slvt_heavy.v build/eco/synth/sortpack.v"
command = "make ECO=engine check-slvt"
says = "FAIL slvt"
needs = ["build/eco/synth/sortpack.v", "build/eco/pnr/eco_place.def"]

# The transmit window check as it was before it waited for the first core reset.
[[fault]]
name = "random_start_ungated"
build = "python3 tests/faults/random_start_ungated.py rtl/tx_stage.sv rtl/tx_stage.sv"
command = "make ECO=engine bench-random"
says = "RANDOM START FAIL"

# The check reads its plusargs from RESET_X_ARGS, so the bad copy's Makefile defaults to the fault's file.
[[fault]]
name = "reset_never_asserted"
build = "sed -i 's|^RESET_X_ARGS ?=.*|RESET_X_ARGS ?= tests/faults/reset_never_asserted.f|' Makefile"
command = "make ECO=engine check-reset-x"
says = "RESET X FAIL"

# One more return stage makes every leaf and bank pair 5 cycles. That is within the 6-cycle limit, so the
# bench catches it by the return latency that the plan fixes at three cycles after the grant.
[[fault]]
patch = "tests/faults/refill_slow.patch"
command = "make ECO=engine check-refill"
says = "FAIL return latency"

# Reads the activity of the last check-power run on the ECO layout, which must therefore come before this run.
[[fault]]
name = "power_idle_all_toggle"
build = "python3 tests/faults/power_idle_all_toggle.py build/eco/power/idle.saif build/eco/power/idle.saif"
command = "make ECO=engine power-measure"
says = "POWER FAIL"
needs = ["build/eco/power/idle.saif", "build/eco/power/full.saif", "build/eco/power/netlist.v", "build/eco/pnr/6_final.v",
  "build/eco/pnr/6_final.spef", "build/eco/pnr/eco_place.def"]

# The merge node that ignores the element index on equal addresses, for the top-level testbench. The bench reads
# the patched copy, so make eco-src carries the fault into it.
[[fault]]
patch = "tests/faults/bench_merge_tie.patch"
build = "make ECO=engine eco-src"
fails = "bench"

# FROZEN LAYOUT
# The ECO step adds the changed cones beside the base layout's cells and moves none of them.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# The new flops join the clock tree at their siblings' leaves, and the gates of the changed registers' old
# cones drive nothing once those registers take their new cones, so the ECO step removes them.
except = [
  "u_cfg.cfg_engine$_DFFE_PP_", "u_cfg.offer_engine$_DFFE_PP_",
  "u_ingress.buffer_engine[0]$_DFFE_PP_", "u_ingress.buffer_engine[1]$_DFFE_PP_", "u_ingress.pin_engine$_DFF_P_",
  "u_ingress.vec_close_engine$_DFFE_PP_", "u_ingress.vector_engine$_DFFE_PP_",
  "u_pack.buffer_engine[0]$_DFFE_PP_", "u_pack.buffer_engine[1]$_DFFE_PP_", "u_pack.buffer_engine[2]$_DFFE_PP_",
  "u_pack.buffer_engine[3]$_DFFE_PP_", "u_pack.ctx_engine[0]$_DFFE_PP_", "u_pack.ctx_engine[1]$_DFFE_PP_",
  "u_pack.packet_engine$_DFFE_PP_", "u_pack.s1_engine$_DFFE_PP_", "u_pack.s2_engine$_DFFE_PP_",
  "u_pack.s3_engine$_DFFE_PP_", "u_ring.reg_engine$_DFFE_PP_", "u_sequencer.slot_engine[0]$_DFFE_PP_",
  "u_sequencer.slot_engine[1]$_DFFE_PP_",
  "u_ring._376_", "u_ring._413_", "u_ring._414_", "u_ring._416_", "u_ring._417_", "u_ring._431_", "u_ring._460_",
  "u_ring._467_", "u_ring._510_", "u_ring._545_", "u_ring._546_", "u_pack._09141_",
]
reason = "the engine number of the ECO revision needs 20 new flops, each clocked from the leaf of a register of its own unit beside it, and the 12 gates that fed only the old next state of the ID bits, CTRL bit 16 and header bit 29 drive nothing once those registers take their new cones, so the ECO step removes them"

# ECO SIZE
# Set from the first patch, on the release 1.1 layout: 20 flops and 136 cone cells, with repair of about one
# buffer for every four rewired nets, and about 2.5 rerouted nets for every added cell. No start cell moves. On
# the base layout of the current RTL the patch has 156 cone cells.
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# HAND-OFF VIEWS
# Copied from build/eco/views by make ECO=engine views-commit. The netlist, SPEF and GDS stay build products.
[[rebuilt]]
committed = "views/sortpack.lef"
built = "build/eco/views/sortpack.lef"

[[rebuilt]]
committed = "views/sortpack_*.lib"
built = "build/eco/views/sortpack_*.lib"

[[rebuilt]]
committed = "views/sortpack_func.sdc"
built = "build/eco/views/sortpack_func.sdc"

[[rebuilt]]
committed = "views/sortpack_shift.sdc"
built = "build/eco/views/sortpack_shift.sdc"
