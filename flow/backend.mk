# FAST AND TYPICAL VIEWS
# The macros have one timing view, read at every corner.
export FAST_LIB_FILES ?= $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz \
    SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export TYPICAL_LIB_FILES ?= $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
    SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CLOCK TREE
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW ?= 25
# trunks only; nets into register and macro pins take the signal layers
export MIN_CLOCK_LAYER ?= M4
# largest distance of a unit clock gate from the clock pin, in um
export GATE_RADIUS ?= 40
# SRAM clock ahead of the mean of its launching registers, in ps at the fast corner
export SRAM_CLOCK_LEAD ?= 40
# more lead for some macros, as pairs of name pattern and ps
export SRAM_CLOCK_LEAD_EXTRA ?= u_tx.u_stage_bank_* 15
export SRAM_TRUNK_BUFFER ?= BUFx12f_ASAP7_75t_L
# a BUFx4 takes 35 to 56 ps into a macro's clock pin
export SRAM_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_L
# Repair margins in ps. Chip-level timing has read hold inside a block 4 to 6 ps worse than the block alone, and
# the router takes a few more, so hold repair aims well above sign-off's zero.
export SETUP_SLACK_MARGIN ?= 15
export HOLD_SLACK_MARGIN ?= 12
# hold margin of the host inputs over HOLD_SLACK_MARGIN
export HOST_HOLD_MARGIN ?= 4
# cost in um of a scan hop to a clock leaf that is 1 ps later
export SCAN_LEAF_PENALTY ?= 10

# ROUTING
# Capacity kept back for detailed routing, by layer. M6 is the only
# horizontal layer over the macros and overflowed at their pin edges alone,
# while the router closed routes that overflowed far more, so M6 and M7
# keep back less.
export GRT_LAYER_ADJUSTMENT ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1
export GRT_CONGESTION_ITERATIONS ?= 50
# Tracks over the kept-back capacity that detailed routing may take, where no
# gcell edge is short of real tracks.
export GRT_OVERFLOW_LIMIT ?= 20
# detailed routing starts only within these slacks at global route, in ps
export GRT_SETUP_LIMIT ?= -45
export GRT_HOLD_LIMIT ?= -10
export DRT_SEED ?= 0

# FINISH
export FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
