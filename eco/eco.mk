# ECO REVISION
# make ECO=engine TARGET builds TARGET for the revision that the patches in eco/engine/ make of this one. The
# patches are applied in name order to a copy of the sources in build/eco/src, and every build product moves
# under build/eco. The layout starts from this revision's final database in build/pnr, which the plain make
# builds, so the layout steps before the ECO step have no rules in ECO mode.
ECO_NAME = $(or $(ECO),engine)
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
BASE_PNR = build/pnr

# Python caches and simulator folders are left out of the copy and of its checkpoint. Of the documents only the
# interface specification is copied, the one that a patch and the design description name, so that editing
# the notes does not write the copy anew under a running build.
ECO_ORIGINALS = $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' ! -path '*/obj_dir/*' \
  ! -name '*.pyc' | LC_ALL=C sort) doc/interface.rst design.json

# SOURCES
# The ECO revision and the speed grades of release 1.2 (grade/grade.mk) read the patched copy.
ifneq ($(ECO)$(GRADE),)
RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
RTL_DIR = $(ECO_SRC)/rtl
MACRO_MODELS = $(wildcard $(ECO_SRC)/tb/models/fakeram7_*.sv)
RANDOM_BENCH = $(ECO_SRC)/tb/sortpack_tb.sv
RANDOM_FAULT_SOURCE = $(ECO_SRC)/rtl/tx_stage.sv
REFILL_FILES = $(addprefix $(ECO_SRC)/,tb/models/fakeram7_128x64.sv rtl/sram_128x64.sv rtl/bank_xbar.sv \
  rtl/prefetch.sv tb/bank_xbar_tb.sv)
REFILL_DESIGN_FILES = $(ECO_SRC)/tests/refill/clock_gate_model.sv $(MACRO_MODELS) $(RTL) $(ECO_SRC)/tb/sortpack_tb.sv \
  $(ECO_SRC)/tests/refill/refill_top.sv
POWER_FULL_BENCH = $(ECO_SRC)/tb/sortpack_tb.sv $(ECO_SRC)/tests/power/workload_top.sv
POWER_IDLE_BENCH = $(ECO_SRC)/tests/power/idle_tb.sv

# Read as a makefile, so that make brings the patched copy up to date and starts again before it reads any
# source list.
include $(ECO_BUILD)/src.mk
endif

ifdef ECO
$(if $(ECO_PATCHES),,$(error ECO=$(ECO): eco/$(ECO)/ holds no patch))
$(if $(GRADE),$(error ECO and GRADE build different layouts: give one of them))

# BUILD
BUILD = $(ECO_BUILD)
DESIGN_JSON = $(ECO_DESIGN)

# SIGN-OFF
VIEWS_REVISION = the ECO revision $(ECO) of the base layout, the release 1.2 function with the port mends of 02255fd, ID 0x53500002
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_$(ECO).toml
SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN_NAME)_$(ECO)
SIGNOFF_RUN = $(SIGNOFF_DIR)

# LAYOUT FILES OF THE CHECKS
# The ECO step writes the placement and the chains of the changed layout. The floorplan stays that of the
# base layout.
ECO_PNR = $(BUILD)/pnr
PLACED_DEF = $(ECO_PNR)/eco_place.def
FLOORPLAN_DEF = $(BASE_PNR)/2_1_floorplan.def
FLOORPLAN_CHAINS = $(ECO_PNR)/scan_chains_cts.txt

# POWER
# The ECO layout has no placed stage of its own, so power always measures the final netlist with its SPEF. Make
# decides the netlist when it reads this file, before a clean build has written the final step's files, and
# the placed netlist of the base revision's rules has no rule here.
POWER_ROUTED = final
POWER_NETLIST = $(ECO_PNR)/6_final.v
endif

# PATCHED SOURCES
# The copy is made again whenever a patch, an original source or this file changes. A patch must apply
# exactly, with no fuzz. An empty patch file stands for one that is not written yet and is passed over.
.PHONY: eco-src

eco-src: $(ECO_BUILD)/src.mk

$(ECO_BUILD)/src.sha256: FORCE
	$(call checkpoint,$(ECO_ORIGINALS) $(ECO_PATCHES) eco/eco.mk scripts/eco_design.py,$(ECO_NAME))

$(ECO_BUILD)/src.mk: $(ECO_BUILD)/src.sha256
	@rm -rf $(ECO_SRC) $(ECO_DESIGN) $@
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_ORIGINALS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  if [ ! -s $$patch ]; then echo "eco-src: $$patch is empty, passed over"; continue; fi; \
	  echo "eco-src: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 -i $(CURDIR)/$$patch < /dev/null \
	    || { echo "eco-src FAIL: $$patch does not apply to the sources"; exit 1; }; \
	done
	@rejects=$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig'); \
	  [ -z "$$rejects" ] || { echo "eco-src FAIL: rejects in the copy: $$rejects"; exit 1; }
	python3 scripts/eco_design.py --source $(ECO_SRC) --out $(ECO_DESIGN)
	@echo "# Written by make eco-src: $(ECO_SRC) holds the sources of ECO $(ECO_NAME), $(ECO_DESIGN) names them." > $@

ifdef ECO
# ECO STEP
# The cone of every changed register is patched into the base layout's final database, placed beside it and
# routed, and the unchanged final step follows. Make ensures the base layout first with a plain make.
.PHONY: eco-base

eco: $(ECO_PNR)/eco_route.odb

eco-base:
	$(MAKE) --no-print-directory final ECO=

$(ECO_PNR)/eco_route.sha256: eco-base $(BUILD)/synth/$(DESIGN_NAME).v FORCE
	$(call checkpoint,$(BASE_PNR)/6_final.odb $(NETLIST) $(wildcard eco/*.py eco/*.tcl) eco/$(ECO)/registers.txt \
	  $(BASE_PNR)/scan_chains_cts.txt $(FLOW_COMMON),$(LAYOUT_VERSION) $(CONFIG_WORDS))

$(ECO_PNR)/eco_route.odb: $(ECO_PNR)/eco_route.sha256
	python3 eco/cone_patch.py --netlist $(NETLIST) --layout-netlist $(BASE_PNR)/6_final.v \
	  --registers eco/$(ECO)/registers.txt --lef $(CHECK_LEFS) --libs $(SLOW_LIB_FILES) --out $(ECO_PNR)/eco_patch.tcl \
	  > $(ECO_PNR)/eco_patch.log || { cat $(ECO_PNR)/eco_patch.log; exit 1; }
	@head -1 $(ECO_PNR)/eco_patch.log
	IN_DB=$(BASE_PNR)/6_final.odb OUT_DB=$@ OUT_DEF=$(ECO_PNR)/eco_route.def ECO_PATCH=$(ECO_PNR)/eco_patch.tcl \
	  ECO_CHAINS_IN=$(BASE_PNR)/scan_chains_cts.txt ECO_CHAINS_OUT=$(ECO_PNR)/scan_chains_cts.txt \
	  ECO_PLACED_DEF=$(ECO_PNR)/eco_place.def $(call LAYOUT_STEP,$(ECO_PNR)/eco_route.log,eco/function_eco.tcl)

$(ECO_PNR)/6_final.sha256: $(ECO_PNR)/eco_route.odb FORCE
	$(call checkpoint,flow/final.tcl $(ECO_PNR)/eco_route.odb $(FLOW_COMMON),$(LAYOUT_VERSION) $(CONFIG_WORDS))

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/6_final.sha256
	IN_DB=$(ECO_PNR)/eco_route.odb OUT_DB=$@ OUT_DEF=$(ECO_PNR)/6_final.def \
	  $(call LAYOUT_STEP,$(ECO_PNR)/6_final.log,flow/final.tcl)

# The final step writes the netlist and the SPEF beside the database.
$(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef: $(ECO_PNR)/6_final.odb
	@test -s $@ || { echo "FAIL: the final step wrote no $@"; exit 1; }
endif
