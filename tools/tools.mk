# SYNTHESIS
SYNTH = gatesyn
SYNTH_VERSION = $(shell $(SYNTH) --version)
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001|Warning|ERROR"

# The RTL as the reference of the equivalence check: $(call REFERENCE_RUN,TOP,LIBRARIES,OUTPUT,SOURCES).
# The findings go beside the output.
REFERENCE_RUN = $(SYNTH) ref --threads $(THREADS) --top $(1) $(addprefix --lib ,$(2)) -o $(3) \
  --findings $(basename $(3)).findings $(4)

# LAYOUT
LAYOUT = laypnr
LAYOUT_VERSION = $(shell $(LAYOUT) --version)
LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS)
# One layout step: $(call LAYOUT_STEP,LOG,SCRIPT)
LAYOUT_STEP = $(LAYOUT_RUN) -log $(1) $(2)

# SIMULATION
SIM = poppy
SIM_VERSION = $(shell $(SIM) --version)
SIM_RUN = $(SIM) sim

# EQUIVALENCE
# The job file lists the inputs relative to the folder in which the check runs.
EQUIV = eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_JOB = tools/equiv.yaml
EQUIV_RUN = $(EQUIV) --config
EQUIV_VERDICT = grep Verdict

# Simulation command lines for the project's own checks: $(call SIM_x,FILE_LIST,TOP), in four states. Gate
# netlists run from X with the kit's cell models and their timing off.
SIM_GATES = $(SIM_RUN) -nospecify --threads 4 -f $(1) --top $(2)
SIM_RTL4 = $(SIM_RUN) --threads 4 -f $(1) --top $(2)
SIM_UNIT = $(SIM_RUN) --threads 2 --timescale 1ns/1ps -f $(1) --top $(2)

# The design module in two states from values drawn by SEED, the testbench around it in four:
# $(call SIM_RANDOM_START,FILE_LIST,TOP,DESIGN_MODULE,SEED)
SIM_RANDOM_START = $(SIM_RUN) --threads 1 --timescale 1ns/1ps -f $(1) --top $(2) --two-state=random:$(4) --two-state-module $(3)

# EQUIVALENCE OF THE PLACED NETLIST
# The reference drops the outputs that the netlist copy drops: $(call REFERENCE_DROP_RUN,TOP,LIBRARIES,OUTPUT,
# SOURCES,PORTS). The job holds scan_en and scan_mode at 0.
EQUIV_PLACE_JOB = tools/equiv_place.yaml
REFERENCE_DROP_RUN = $(call REFERENCE_RUN,$(1),$(2),$(3),$(addprefix --remove-port ,$(5)) $(4))

# ACTIVITY FOR POWER
# $(call SIM_ACTIVITY,FILE_LIST,TOP,ACTIVITY_FILE,SCOPE,FROM_NS)
SIM_ACTIVITY = $(SIM_RUN) -nospecify --threads 4 -f $(1) --top $(2) --activity $(3) --activity-scope $(4) --activity-from $(5)
