export DESIGN_NAME ?= sortpack
export PLATFORM ?= asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

# PLATFORM VIEWS
export TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS ?= $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SLOW_LIB_FILES ?= $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SET_RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# FLOORPLAN
export CORE_UTILIZATION ?= 54
# width over height
export DIE_ASPECT_RATIO ?= 1.5
# room for the M8 and M9 supply ring
export CORE_MARGIN ?= 6.5
export PLACE_SITE ?= asap7sc7p5t
# least width of the bank channel, and the density that widens it
export BANK_CHANNEL_WIDTH ?= 40
export BANK_CHANNEL_DENSITY ?= 0.62
# The staging channel takes 4.5 um of the transmit band, whose registers
# fill 40% of 8 um. At 20 um a fifth of the write buffers spilled into the
# band and their wires crossed back over the east staging column.
export STAGE_CHANNEL_WIDTH ?= 24.5
export TX_BAND_WIDTH ?= 8
# Endcaps give every row of a band this narrow its taps. The pack band has
# room beside the staging block, and the west band needs all it can get,
# since a quarter of the network spilled east of the bank channel.
export MIN_BAND_WIDTH ?= 10
export MACRO_STACK_GAP ?= 1.08
# Payload column from the east run column; at 0.02 um the two columns' M4
# supply pins broke the spacing rule 452 times.
export PAYLOAD_COLUMN_GAP ?= 0.2
export IO_PLACER_H ?= M4
export IO_PLACER_V ?= M5
# share of the core height taken by a stream port
export STREAM_PIN_SPAN ?= 0.7
export NORTH_PIN_PITCH ?= 0.96
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE ?= 25
# Rows stop 1.08 um short of a macro's side, which leaves the pin escapes on
# M4 and their vias a strip without cells; at 0.54 um the last overflow of
# global routing sat at the pin edges.
export MACRO_ROWS_HALO_X ?= 1.08
export MACRO_ROWS_HALO_Y ?= 0.54

# POWER GRID
export PDN_RING_WIDTH ?= 1.6
export PDN_RING_SPACING ?= 1.0
export PDN_RING_OFFSET ?= 1.5
export PDN_STRAP_WIDTH ?= 1.6
# same-net pitch on M9 away from the banks
export PDN_STRAP_PITCH ?= 16.0
# same-net pitch on M9 over macros and the bank channel
export PDN_DENSE_PITCH ?= 8.0
export PDN_M6_M7_CUT_PITCH ?= 0.078
export PDN_M8_M9_CUT_PITCH ?= 0.114
# cuts across a via stack from a rail to a strap
export PDN_STACK_CUTS ?= 2
# M8 straps between rails, same-net pitch of eight rows. A stack's landing
# reaches 0.02 um from its rail, so 0.144 um leaves 0.043 um to each side.
export PDN_ROW_M8_WIDTH ?= 0.144
export PDN_ROW_M8_PITCH ?= 2.16
# M8 straps over the macros, same-net pitch of eight supply-pin gaps
export PDN_MACRO_M8_WIDTH ?= 0.192
export PDN_MACRO_M8_PITCH ?= 3.072
export PDN_M8_RESISTANCE ?= 8.4e-3
export PDN_M9_RESISTANCE ?= 8.9e-3
export MACRO_POWER_MW ?= 2.5
export IR_DROP_LIMIT_PCT ?= 3
export IR_SUPPLY_VOLTAGE ?= 0.7

# PLACEMENT
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export PLACE_WNS_LIMIT_PCT ?= 5
