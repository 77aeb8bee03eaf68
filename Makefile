include tools/tools.mk
include $(wildcard flow/*.mk)

DESIGN_NAME ?= sortpack
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD = build
RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/flow.sdc
# The sign-off constraints of each mode
SDC_func ?= constraints/func.sdc
SDC_shift ?= constraints/shift.sdc
# The locked limits that the sign-off configuration includes
SIGNOFF_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
include eco/eco.mk
include grade/grade.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help lint synth equiv floorplan place cts route final doc-picture FORCE

help:
	@echo "make lint       lint the RTL"
	@echo "make synth      synthesize to $(SYNTH_DIR)/$(DESIGN_NAME).v with reports beside it"
	@echo "make equiv      prove the synthesized netlist equal to the RTL"
	@echo "make floorplan  floorplan, scan flops and power grid"
	@echo "make place      placement and scan stitching"
	@echo "make cts        clock tree"
	@echo "make route      global and detailed routing"
	@echo "make final      final database and reports"
	@echo "make eco        the ECO step on the final database"
	@echo "make eco-src    the sources of the ECO revision: a copy with the patches of eco/engine applied"
	@echo "make ECO=engine TARGET  TARGET for the ECO revision, built under build/eco from the final database in build/pnr"
	@echo "make GRADE=1200 TARGET  TARGET for the 1.2 GHz grade, built under build/grade_1200 from an empty floorplan"
	@echo "make class-paths  worst setup path of each timing class on one stage (CLASS_STAGE, default 3_place)"
	@echo "make picture    a picture of the placed design"
	@echo "make gds        the GDS of the final database"
	@echo "make views      the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC of func and shift)"
	@echo "make views-commit  copy the hand-off views and the stream ports' pin order into views/"
	@echo "make check-views   read the hand-off views back and compare them with the layout and the sign-off run"
	@echo "make report-paths  worst paths and clock branches as sign-off times them (make -j3, SIGNOFF_RUN=run folder)"
	@echo "make bench-random  every testbench run from random initial values of the design (RANDOM_START_SEED)"
	@echo "make ci         the test command in three lanes: function checks, random start; flow through placement, equivalence, early sign-off, own checks; the same for the 1.2 GHz grade"
	@echo "make signoff    for the 1.1 layout, the ECO revision and the 1.2 GHz grade: GDS, views, whole sign-off and own checks"
	@echo "A stage reruns only when the content of its inputs changes (see the .sha256 file beside each output)."

# CONTENT CHECKPOINTS
# A stage's output depends on a file of sha256 sums of its inputs, with the tool's version and settings. That
# file is written anew on every call but replaced only when it differs, so make sees a new date only then.
# Thread counts are left out, since they do not change the results. Each call writes a file of its own first,
# so that makes side by side that check the same stage don't write into one file.
define checkpoint
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new && echo "words: $(2)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SLOW CORNER VIEWS
# Flops and clock gates come from RVT and LVT alone, so SLVT brings no sequential library. The first file
# sets the units (ps, fF), and the macros come last.
NLDM = $(PLATFORM_DIR)/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(NLDM)/fakeram7_128x64.lib $(NLDM)/fakeram7_64x256.lib

# LINT
# Kit cells and macro stubs are read as library modules, and a waiver written at run time keeps their own
# warnings out, so only the project's RTL is judged.
LINT_LIBS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/fakeram7_128x64.sv $(PLATFORM_DIR)/verilog/fakeram7_64x256.sv

lint:
	@mkdir -p $(BUILD)/lint
	@printf '`verilator_config\nlint_off -file "$(PLATFORM_DIR)/verilog/*"\n' > $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ps/1ps --top-module $(DESIGN_NAME) $(BUILD)/lint/kit.vlt $(RTL) $(addprefix -v ,$(LINT_LIBS))

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_WORDS = $(DESIGN_NAME) $(SYNTH_DIR) $(SDC) $(THREADS)

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call checkpoint,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(SS_LIBS),$(SYNTH_VERSION) $(DESIGN_NAME))

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(SYNTH_WORDS) "$(SS_LIBS)" $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.rpt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with copies of its inputs one level below.
EQUIV_DIR = $(BUILD)/equiv

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN_NAME).v FORCE
	$(call checkpoint,$(RTL) $(SYNTH_DIR)/$(DESIGN_NAME).v $(EQUIV_JOB) $(SS_LIBS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/out $@
	mkdir -p $(EQUIV_DIR)/in/lib $(EQUIV_DIR)/out
	cp $(SS_LIBS) $(EQUIV_DIR)/in/lib/
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call REFERENCE_RUN,$(DESIGN_NAME),$(SS_LIBS),$(EQUIV_DIR)/in/reference.v,$(RTL)) > $(EQUIV_DIR)/reference.log 2>&1
	cd $(realpath $(BUILD))/equiv && $(EQUIV_RUN) $(CURDIR)/$(EQUIV_JOB) > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	@$(EQUIV_VERDICT) $(EQUIV_DIR)/equiv.log
	touch $@

# LAYOUT STAGES
# Each step is one script, flow/NAME.tcl, run by the layout tool from the repository root. A step is named
# N_NAME or N_M_NAME and writes build/pnr/STEP.odb, with STEP.def beside it for the open tools, its log
# build/pnr/STEP.log and its reports under the same stem. Make passes these in the environment:
#   DESIGN_NAME, PLATFORM_DIR, THREADS  design, kit platform and thread count
#   NETLIST, SDC                        the synthesized netlist and the flow's constraints
#   IN_DB                               the previous step's database, empty for the first step
#   OUT_DB, OUT_DEF                     the database and DEF that the step writes
# and every setting that flow/*.mk exports. A step reruns when the content of its script, IN_DB,
# flow/*.mk, flow/lib/*.tcl, the SDC or the files in STEP_INPUTS_<step> changes, or a setting does.
PNR_DIR = $(BUILD)/pnr
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_SETTINGS = $(wildcard flow/*.mk) $(GRADE_SETTINGS)
FLOW_COMMON = $(FLOW_SETTINGS) $(wildcard flow/lib/*.tcl) $(SDC)
STEP_INPUTS_2_1_floorplan = $(NETLIST) $(wildcard flow/scan_swap.tcl)
STEP_INPUTS_3_place = $(wildcard flow/scan_stitch.tcl)
STEP_INPUTS_4_cts = $(wildcard flow/scan_reorder.tcl flow/clock_ir.tcl)
export DESIGN_NAME NETLIST SDC PLATFORM_DIR THREADS

floorplan: $(PNR_DIR)/2_2_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_2_route.odb
final: $(PNR_DIR)/6_final.odb

CONFIG_VARS = $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(FLOW_SETTINGS))
CONFIG_WORDS = $(foreach name,$(CONFIG_VARS),$(name)=$($(name)))

define layout_step
$(PNR_DIR)/$(1).sha256: $(2) $(STEP_INPUTS_$(1)) FORCE
	$$(call checkpoint,flow/$(lastword $(subst _, ,$(1))).tcl $(2) $$(FLOW_COMMON) $$(STEP_INPUTS_$(1)),$$(LAYOUT_VERSION) $$(CONFIG_WORDS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	IN_DB=$(2) OUT_DB=$$@ OUT_DEF=$(PNR_DIR)/$(1).def \
	  $$(call LAYOUT_STEP,$(PNR_DIR)/$(1).log,flow/$(lastword $(subst _, ,$(1))).tcl)
endef

# In ECO mode the layout starts from the final database of the plain build, and eco/eco.mk has its steps.
ifndef ECO
$(eval $(call layout_step,2_1_floorplan,))
$(eval $(call layout_step,2_2_pdn,$(PNR_DIR)/2_1_floorplan.odb))
$(eval $(call layout_step,3_place,$(PNR_DIR)/2_2_pdn.odb))
$(eval $(call layout_step,4_cts,$(PNR_DIR)/3_place.odb))
$(eval $(call layout_step,5_1_groute,$(PNR_DIR)/4_cts.odb))
$(eval $(call layout_step,5_2_route,$(PNR_DIR)/5_1_groute.odb))
# Where ROUTED_ECO is set (a speed grade's settings), the scripted timing ECO runs on the routed database
# before the final step, as 5_3_eco, so that the final database holds its repairs.
ifdef ROUTED_ECO
$(eval $(call layout_step,5_3_eco,$(PNR_DIR)/5_2_route.odb))
endif
$(eval $(call layout_step,6_final,$(PNR_DIR)/$(if $(ROUTED_ECO),5_3_eco,5_2_route).odb))
$(eval $(call layout_step,7_eco,$(PNR_DIR)/6_final.odb))
endif

# PICTURE, GDS AND VIEWS
# The picture and the GDS come from the open tools, on the DEF beside each database.
PYTHON_EXE ?= python3
GDS_INPUTS = $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_CORNERS = slow typical fast
.PHONY: eco picture gds views

ifndef ECO
eco: $(PNR_DIR)/7_eco.odb
endif
picture: $(PNR_DIR)/place.png
gds: $(PNR_DIR)/6_final.gds
views: $(BUILD)/views/views.done

$(PNR_DIR)/place.sha256: $(PNR_DIR)/3_place.odb FORCE
	$(call checkpoint,$(PNR_DIR)/3_place.def flow/picture.tcl $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),picture)

$(PNR_DIR)/place.png: $(PNR_DIR)/place.sha256
	IN_DEF=$(PNR_DIR)/3_place.def OUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# The README's picture of the routed layout, M4 to M7 shown; committed with this rule as its generator.
DOC_PICTURE ?= doc/images/sortpack_final.png
doc-picture: $(PNR_DIR)/6_final.odb
	IN_DEF=$(PNR_DIR)/6_final.def OUT_PNG=$(DOC_PICTURE) PICTURE_WIDTH=720 \
	  PICTURE_HIDDEN_LAYERS="M1 M2 M3 M8 M9 V1 V2 V3 V7 V8" QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

$(PNR_DIR)/6_final_gds.sha256: $(PNR_DIR)/6_final.odb FORCE
	$(call checkpoint,$(PNR_DIR)/6_final.def flow/gds.py $(GDS_INPUTS),gds)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final_gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/6_final.def --top $(DESIGN_NAME) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --out $@

# The hand-off SDC of each mode first, with every value resolved on the final database, then one session for
# each corner, slow first, since that one also writes the LEF, netlist and SPEF. The timing models are written
# from the func file.
HANDOFF_MODES = func shift

REFERENCE_DIR = $(BUILD)/views/reference
REFERENCE_SCRIPTS = flow/extract.tcl scripts/timing_session.tcl scripts/reference_pins.tcl scripts/reference_pick.py \
  scripts/port_slack.tcl scripts/model_arcs.py scripts/check_views.py

$(BUILD)/views/views.sha256: $(PNR_DIR)/6_final.odb FORCE
	$(call checkpoint,$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef flow/views.tcl flow/handoff_sdc.tcl \
	  $(REFERENCE_SCRIPTS) $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) $(foreach mode,$(HANDOFF_MODES),$(SDC_$(mode))) $(SDC) $(FLOW_SETTINGS),$(LAYOUT_VERSION) $(CONFIG_WORDS))

# REFERENCE REGISTERS OF THE PORT BUDGETS
# Sign-off's extraction of the final DEF (open tools), then one timer session a mode and corner, as sign-off
# times them, gives every register's clock arrival. The hand-off SDC names the register that sign-off picks in
# one corner and that lies nearest the mean in the other.
$(REFERENCE_DIR)/extracted.spef: $(BUILD)/views/views.sha256
	@mkdir -p $(@D)
	IN_DEF=$(PNR_DIR)/6_final.def OUT_SPEF=$@.part openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	mv $@.part $@

$(REFERENCE_DIR)/arrivals_%.txt: $(REFERENCE_DIR)/extracted.spef
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) PATHS_CLOCKS="clk ring_clk" \
	  PATHS_LIBS="$(PATHS_LIBS_$(word 2,$(subst _, ,$*)))" PATHS_LEFS="$(CHECK_LEFS)" PATHS_DEF=$(PNR_DIR)/6_final.def \
	  PATHS_SPEF=$< PATHS_SDC=$(SDC_$(word 1,$(subst _, ,$*))) PATHS_OUT=$(@D) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/reference_pins.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -q "^REFERENCE DONE" $(@D)/$*.log

$(REFERENCE_DIR)/references_%.txt: $(REFERENCE_DIR)/arrivals_%_SS.txt $(REFERENCE_DIR)/arrivals_%_FF.txt
	python3 scripts/reference_pick.py --out $@ $^

# PORT SLACK FOR THE TIMING MODELS
# The flat func timing of each corner as sign-off times it, on the same extraction: the mean clock arrivals
# and the worst setup and hold slack of every port and edge. scripts/model_arcs.py sets each model's port arcs
# to these figures, timed with the budgets counted from the mean arrival.
MODELS_DIR = $(BUILD)/views/models
PATHS_LIBS_TT = $(TYPICAL_LIB_FILES)

$(REFERENCE_DIR)/port_slack_func_%.txt: $(REFERENCE_DIR)/extracted.spef
	PATHS_MODE=func PATHS_CORNER=$* PATHS_CLOCKS="clk ring_clk" PATHS_LIBS="$(PATHS_LIBS_$*)" PATHS_LEFS="$(CHECK_LEFS)" \
	  PATHS_DEF=$(PNR_DIR)/6_final.def PATHS_SPEF=$< PATHS_SDC=$(SDC_func) PATHS_OUT=$(@D) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/port_slack.tcl > $(@D)/port_slack_$*.log 2>&1 \
	  || { tail -20 $(@D)/port_slack_$*.log; exit 1; }
	@grep -q "^PORT SLACK DONE" $(@D)/port_slack_$*.log

$(BUILD)/views/views.done: $(BUILD)/views/views.sha256
	rm -f $(BUILD)/views/$(DESIGN_NAME).sdc
	rm -rf $(REFERENCE_DIR)
	$(MAKE) --no-print-directory -j4 $(foreach mode,$(HANDOFF_MODES),$(REFERENCE_DIR)/references_$(mode).txt) \
	  $(foreach corner,SS TT FF,$(REFERENCE_DIR)/port_slack_func_$(corner).txt)
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC_func=$(SDC_func) HANDOFF_SDC_shift=$(SDC_shift) VIEWS_DIR=$(BUILD)/views IN_DB=$(PNR_DIR)/6_final.odb HANDOFF_REFERENCES=$(REFERENCE_DIR)/references_$$mode.txt \
	    $(call LAYOUT_STEP,$(BUILD)/views/sdc_$$mode.log,flow/handoff_sdc.tcl) || exit 1; \
	done
	rm -rf $(MODELS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD)/views IN_DB=$(PNR_DIR)/6_final.odb \
	    MODEL_SPEF=$(REFERENCE_DIR)/extracted.spef MODEL_RAW=$(MODELS_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(call LAYOUT_STEP,$(BUILD)/views/$$corner.log,flow/views.tcl) || exit 1; \
	done
	$(call MODEL_ARCS,slow,SS)
	$(call MODEL_ARCS,typical,TT)
	$(call MODEL_ARCS,fast,FF)
	touch $@

# $(call MODEL_ARCS,VIEW_CORNER,CORNER): the hand-off model of one corner from the writer's model.
MODEL_BUDGETS = $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS)
MODEL_LIBS_SS = $(SLOW_LIB_FILES)
MODEL_LIBS_TT = $(TYPICAL_LIB_FILES)
MODEL_LIBS_FF = $(FAST_LIB_FILES)
define MODEL_ARCS
	python3 scripts/model_arcs.py --raw $(MODELS_DIR)/$(DESIGN_NAME)_$(1).lib --out $(BUILD)/views/$(DESIGN_NAME)_$(1).lib \
	  --flat $(REFERENCE_DIR)/port_slack_func_$(2).txt --config $(MODEL_BUDGETS) --sdc $(BUILD)/views/$(DESIGN_NAME)_func.sdc \
	  --netlist $(BUILD)/views/$(DESIGN_NAME).v --macro $(DESIGN_NAME) --libs $(MODEL_LIBS_$(2)) --work $(MODELS_DIR)/$(1) \
	  --stamp "/* Generated by flow/views.tcl and scripts/model_arcs.py (make views) from the final database. */" \
	  > $(MODELS_DIR)/$(1).log 2>&1 || { tail -5 $(MODELS_DIR)/$(1).log; exit 1; }
	@grep "^model_arcs" $(MODELS_DIR)/$(1).log
endef

# COMMITTED VIEWS
# The hand-off views that are committed, copied from the build with a README that names the layout's commit,
# and the pin order of the stream ports from the final DEF beside them. LAYOUT_COMMIT is the commit whose
# layout is in the build, HEAD unless given.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
VIEWS_COMMITTED ?= views
VIEWS_COPIED = $(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc)
.PHONY: pin-order views-commit

pin-order: $(PNR_DIR)/6_final.odb
	@mkdir -p $(VIEWS_COMMITTED)
	python3 scripts/pin_order.py --def $(PNR_DIR)/6_final.def --commit $(LAYOUT_COMMIT) --out $(VIEWS_COMMITTED)/pin_order.csv

VIEWS_REVISION ?= the release 1.1 function with the port mends of 02255fd, ID 0x53500001

views-commit: views pin-order
	python3 scripts/commit_views.py --built $(BUILD)/views --out $(VIEWS_COMMITTED) --commit $(LAYOUT_COMMIT) \
	  --make "make$(if $(ECO), ECO=$(ECO))$(if $(GRADE), GRADE=$(GRADE))" --revision "$(VIEWS_REVISION)" $(VIEWS_COPIED) --keep pin_order.csv

# HAND-OFF READBACK
# Each hand-off SDC is read in a clean timer session with the hand-off netlist and the kit's and macros' Liberty
# alone, at SS and FF: every object pattern must match and check_setup must be clean. With the sign-off's own
# extraction of the same layout, worst setup and hold must lie within CHECK_VIEWS_TOLERANCE_PS of the sign-off's
# figures; with the hand-off SPEF they are recorded beside them. SIGNOFF_RUN is the sign-off run of that layout.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN_NAME)
VIEWS_DIR = $(BUILD)/views
CHECK_VIEWS_DIR ?= $(CHECK_DIR)/views
CHECK_VIEWS_SDC_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_SESSIONS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(mode)-$(corner)-signoff $(mode)-$(corner)-handoff))
CHECK_VIEWS_TOLERANCE_PS ?= 1
CHECK_VIEWS_JOBS ?= 3
session_word = $(word $(2),$(subst -, ,$(1)))
session_libs = $(if $(filter SS,$(call session_word,$(1),2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))

# With scan_en at 1 the kit's clock gate has SE held at 1, and the timer then passes no rising edge through its
# conditional clock arc, which leaves every register behind the gates unclocked in shift. The shift sessions
# read copies of the kit's sequential views without that arc's condition.
GATED_LIBS_DIR = $(CHECK_VIEWS_DIR)/liberty
gated_libs = $(foreach file,$(1),$(if $(findstring _SEQ_,$(notdir $(file))),$(GATED_LIBS_DIR)/$(notdir $(file:.gz=)),$(file)))
.PHONY: check-views check-views-sdc check-views-lef check-views-models check-views-fault

check-views: check-views-sdc check-views-lef check-views-models

check-views-sdc:
	@rm -rf $(CHECK_VIEWS_DIR)
	@mkdir -p $(CHECK_VIEWS_DIR)
	@python3 scripts/gate_views.py --out $(GATED_LIBS_DIR) $(foreach file,$(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(if $(findstring _SEQ_,$(file)),$(file))) > $(CHECK_VIEWS_DIR)/liberty.log
	@$(MAKE) --no-print-directory -k -j$(CHECK_VIEWS_JOBS) $(addprefix check-views-session-,$(CHECK_VIEWS_SESSIONS)); status=$$?; \
	  grep -h "^check-views" $(addprefix $(CHECK_VIEWS_DIR)/,$(addsuffix .log,$(CHECK_VIEWS_SESSIONS))); exit $$status

check-views-session-%:
	@test -f $(SIGNOFF_RUN)/report.json || { echo "check-views FAIL: no sign-off report in $(SIGNOFF_RUN)"; exit 1; }
	@CHECK_MODE=$(call session_word,$*,1) CHECK_CORNER=$(call session_word,$*,2) CHECK_PARASITICS=$(call session_word,$*,3) \
	  CHECK_LIBS="$(if $(filter shift,$(call session_word,$*,1)),$(call gated_libs,$(call session_libs,$*)),$(call session_libs,$*))" \
	  CHECK_SDC=$(CHECK_VIEWS_SDC_DIR)/$(DESIGN_NAME)_$(call session_word,$*,1).sdc CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
	  CHECK_SPEF=$(if $(filter signoff,$(call session_word,$*,3)),$(SIGNOFF_RUN)/parasitics/$(call session_word,$*,2).spef,$(VIEWS_DIR)/$(DESIGN_NAME).spef) \
	  CHECK_TOLERANCE_PS=$(if $(filter signoff,$(call session_word,$*,3)),$(CHECK_VIEWS_TOLERANCE_PS)) \
	  CHECK_REFERENCE=$(SIGNOFF_RUN)/report.json \
	  sta -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $(CHECK_VIEWS_DIR)/$*.log 2>&1 \
	  || { grep -h "FAIL\|Error" $(CHECK_VIEWS_DIR)/$*.log; exit 1; }

# The LEF and the models in the layout tool, and the LEF's pins against the final DEF.
CHECK_VIEWS_LEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef

check-views-lef:
	@mkdir -p $(CHECK_VIEWS_DIR)
	@VIEW_LEF=$(CHECK_VIEWS_LEF) VIEW_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)" \
	  $(call LAYOUT_STEP,$(CHECK_VIEWS_DIR)/read_views.log,scripts/read_views.tcl) > /dev/null 2>&1 \
	  || { tail -5 $(CHECK_VIEWS_DIR)/read_views.log; echo "check-views FAIL: the layout tool did not read the views"; exit 1; }
	@grep "^check-views" $(CHECK_VIEWS_DIR)/read_views.log
	@python3 scripts/check_views.py pins --lef $(CHECK_VIEWS_LEF) --def $(PNR_DIR)/6_final.def --macro $(DESIGN_NAME)

# Each model in the timer, with the func budgets on its ports against the mean clock arrival of the sign-off run.
# Every budget must be met, and no port group may read more setup or hold slack than in the flat sign-off
# timing of the same corner, beyond CHECK_VIEWS_TOLERANCE_PS.
CHECK_VIEWS_CONFIG ?= $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS)
CHECK_VIEWS_MODELS ?= $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

check-views-models:
	@mkdir -p $(CHECK_VIEWS_DIR)/models
	@python3 scripts/check_views.py models --macro $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --config $(CHECK_VIEWS_CONFIG) --sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
	  --reference $(SIGNOFF_RUN)/report.json \
	  --signoff $(SIGNOFF_RUN) --out $(CHECK_VIEWS_DIR)/models --corners SS TT FF \
	  --models $(CHECK_VIEWS_MODELS) --tolerance $(CHECK_VIEWS_TOLERANCE_PS) \
	  --libs $(SLOW_LIB_FILES) --libs $(TYPICAL_LIB_FILES) --libs $(FAST_LIB_FILES)

# Bad inputs: a port renamed in a copy of the func SDC, which the readback must find unmatched, a host input
# budget that the models can't meet, an SS model whose tx_tready hold arc reads 5 ps more slack than the block,
# and a pin moved in a copy of the LEF, which the pin check must find.
check-views-fault:
	@mkdir -p $(CHECK_DIR)/faults/views
	python3 tests/faults/handoff_sdc_renamed_port.py $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(CHECK_DIR)/faults/views/$(DESIGN_NAME)_func.sdc
	$(call expect_failure,check-views-session-func-SS-signoff CHECK_VIEWS_SDC_DIR=$(CHECK_DIR)/faults/views CHECK_VIEWS_DIR=$(CHECK_DIR)/faults/views,handoff_sdc_renamed_port,matches nothing)
	python3 tests/faults/lef_moved_pin.py $(VIEWS_DIR)/$(DESIGN_NAME).lef $(CHECK_DIR)/faults/views/$(DESIGN_NAME).lef
	$(call expect_failure,check-views-models CHECK_VIEWS_CONFIG="tests/faults/port_budget_tight.toml $(CHECK_VIEWS_CONFIG)" CHECK_VIEWS_DIR=$(CHECK_DIR)/faults/views,port_budget_tight,misses the setup budget of host inputs)
	python3 tests/faults/model_kind_hold.py $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(CHECK_DIR)/faults/views/$(DESIGN_NAME)_slow.lib
	$(call expect_failure,check-views-models CHECK_VIEWS_MODELS="$(CHECK_DIR)/faults/views/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_typical.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib" CHECK_VIEWS_DIR=$(CHECK_DIR)/faults/views,model_kind_hold,SS model reads .* more hold slack than flat sign-off at tx_tready)
	$(call expect_failure,check-views-lef CHECK_VIEWS_LEF=$(CHECK_DIR)/faults/views/$(DESIGN_NAME).lef CHECK_VIEWS_DIR=$(CHECK_DIR)/faults/views,lef_moved_pin,FAIL: pin host_tdata)

# DFT AND CHECKS
# The project's own checks beside sign-off. Each reads the build's files, writes under CHECK_DIR and fails
# on a missing input. check-faults runs each of them once on a bad input from tests/faults and passes
# only if every one of them fails there with its own message.
CHECK_DIR ?= $(BUILD)/checks
# The routed netlist once the final step has written it, with the chains as the tree step reordered them, else
# the netlist and chains as stitched.
SCAN_ROUTED = $(wildcard $(PNR_DIR)/6_final.v)
SCAN_CHAINS ?= $(if $(SCAN_ROUTED),$(PNR_DIR)/scan_chains_cts.txt,$(PNR_DIR)/scan_chains.txt)
# The floorplan check reads the placed design, so it takes the chains as stitched there.
FLOORPLAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(if $(SCAN_ROUTED),$(PNR_DIR)/6_final.v,$(PNR_DIR)/scan_stitched.v)
FLOORPLAN_DEF ?= $(PNR_DIR)/2_1_floorplan.def
PLACED_DEF ?= $(PNR_DIR)/3_place.def
SLVT_DESIGNS ?= $(NETLIST) $(PLACED_DEF)
RESET_X_ARGS ?=
RTL_DIR ?= rtl
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS ?= $(wildcard tb/models/fakeram7_*.sv)
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: check-dft scan-sim check-floorplan check-slvt check-reset-x check-faults

check-dft: scan-sim check-floorplan check-slvt check-reset-x

# The simulator's command lines stand in tools/tools.mk.
SIM_GATES_SET = $(if $(value SIM_GATES),,$(error SIM_GATES is not defined in tools/tools.mk))
SIM_RTL4_SET = $(if $(value SIM_RTL4),,$(error SIM_RTL4 is not defined in tools/tools.mk))

scan-sim:
	$(SIM_GATES_SET)
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/sim_models.py --cells $(CELL_MODELS) --out $(CHECK_DIR)/scan/cells.v $(SCAN_NETLIST)
	python3 tests/scan/scan_bench.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --top $(DESIGN_NAME) \
	  --cells $(CHECK_DIR)/scan/cells.v $(addprefix --model ,$(MACRO_MODELS)) --out $(CHECK_DIR)/scan
	$(call SIM_GATES,$(CHECK_DIR)/scan/scan_files.f,scan_tb) > $(CHECK_DIR)/scan/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/scan/sim.log; exit 1; }
	@grep "^chain" $(CHECK_DIR)/scan/sim.log
	@grep -qx "SCAN SHIFT PASS" $(CHECK_DIR)/scan/sim.log && echo "SCAN SHIFT PASS"

check-floorplan:
	python3 scripts/check_floorplan.py --floorplan-def $(FLOORPLAN_DEF) --placed-def $(PLACED_DEF) \
	  --config flow/config.mk --chains $(FLOORPLAN_CHAINS) --rtl $(RTL_DIR) --top $(DESIGN_NAME) --lef $(CHECK_LEFS)

# Hold buffers that serve scan inputs alone, hops between gated clock branches along each chain, cell area and
# leakage at TT of one layout stage. The routed stage is timed with its SPEF, others with placement estimates.
SCAN_FIGURES_DB ?= $(PNR_DIR)/6_final.odb
SCAN_FIGURES_SPEF ?= $(if $(filter %6_final.odb,$(SCAN_FIGURES_DB)),$(PNR_DIR)/6_final.spef)
.PHONY: scan-figures

scan-figures:
	@mkdir -p $(CHECK_DIR)/scan
	IN_DB=$(SCAN_FIGURES_DB) SPEF=$(SCAN_FIGURES_SPEF) SCAN_CHAINS=$(SCAN_CHAINS) FIGURES_SDC=$(SDC_func) \
	  OUT_REPORT=$(CHECK_DIR)/scan/figures.txt $(call LAYOUT_STEP,$(CHECK_DIR)/scan/figures.log,scripts/scan_figures.tcl) > /dev/null
	@cat $(CHECK_DIR)/scan/figures.txt

check-slvt:
	@for design in $(SLVT_DESIGNS); do python3 scripts/check_slvt.py $$design || exit 1; done

check-reset-x:
	$(SIM_RTL4_SET)
	@mkdir -p $(CHECK_DIR)/reset_x
	python3 scripts/sim_models.py --cells $(CELL_MODELS) --out $(CHECK_DIR)/reset_x/cells.v $(RTL)
	printf '%s\n' $(CHECK_DIR)/reset_x/cells.v $(MACRO_MODELS) $(RTL) scripts/reset_x_tb.sv $(addprefix -f ,$(RESET_X_ARGS)) \
	  > $(CHECK_DIR)/reset_x/files.f
	$(call SIM_RTL4,$(CHECK_DIR)/reset_x/files.f,reset_x_tb) > $(CHECK_DIR)/reset_x/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/reset_x/sim.log; exit 1; }
	@tail -2 $(CHECK_DIR)/reset_x/sim.log
	@grep -qx "RESET X PASS" $(CHECK_DIR)/reset_x/sim.log

# A fault passes when its check fails and prints the expected words.
define expect_failure
	@mkdir -p $(CHECK_DIR)/faults
	@if $(MAKE) --no-print-directory $(1) > $(CHECK_DIR)/faults/$(2).log 2>&1; then \
	  echo "FAULT $(2) NOT CAUGHT"; exit 1; fi
	@grep -q "$(3)" $(CHECK_DIR)/faults/$(2).log || { echo "FAULT $(2) failed without \"$(3)\""; tail -5 $(CHECK_DIR)/faults/$(2).log; exit 1; }
	@echo "FAULT $(2) caught: $(3)"
endef

RANDOM_FAULT_SOURCE ?= rtl/tx_stage.sv

check-faults:
	@mkdir -p $(CHECK_DIR)/faults
	python3 tests/faults/scan_dropped_flop.py $(SCAN_CHAINS) $(CHECK_DIR)/faults/scan_chains.txt
	python3 tests/faults/floorplan_turned_macro.py $(PLACED_DEF) $(CHECK_DIR)/faults/3_place.def
	python3 tests/faults/scan_dropped_flop.py $(FLOORPLAN_CHAINS) $(CHECK_DIR)/faults/floorplan_chains.txt
	python3 tests/faults/scan_shuffled_chain.py $(FLOORPLAN_CHAINS) $(CHECK_DIR)/faults/scan_chains_shuffled.txt
	$(call expect_failure,scan-sim SCAN_CHAINS=$(CHECK_DIR)/faults/scan_chains.txt CHECK_DIR=$(CHECK_DIR)/faults,scan_dropped_flop,SCAN SHIFT FAIL)
	$(call expect_failure,check-floorplan FLOORPLAN_CHAINS=$(CHECK_DIR)/faults/floorplan_chains.txt,floorplan_dropped_flop,FAIL chain membership)
	$(call expect_failure,check-floorplan PLACED_DEF=$(CHECK_DIR)/faults/3_place.def,floorplan_turned_macro,FAIL macro orientation)
	$(call expect_failure,check-floorplan FLOORPLAN_CHAINS=$(CHECK_DIR)/faults/scan_chains_shuffled.txt,floorplan_shuffled_chain,FAIL chain branches)
	$(call expect_failure,check-slvt SLVT_DESIGNS=tests/faults/slvt_heavy.v,slvt_heavy,FAIL slvt)
	$(call expect_failure,check-reset-x RESET_X_ARGS=tests/faults/reset_never_asserted.f CHECK_DIR=$(CHECK_DIR)/faults,reset_never_asserted,RESET X FAIL)
	python3 tests/faults/random_start_ungated.py $(RANDOM_FAULT_SOURCE) $(CHECK_DIR)/faults/tx_stage.sv
	$(call expect_failure,bench-random RANDOM_RTL="$(filter-out $(RANDOM_FAULT_SOURCE),$(RTL)) $(CHECK_DIR)/faults/tx_stage.sv" RANDOM_DIR=$(CHECK_DIR)/faults/random_start,random_start_ungated,RANDOM START FAIL)

# RANDOM START
# Every run of the top-level testbench that design.json lists, with the first clock's period as sign-off adds it,
# once more with the design's registers and memories drawn from RANDOM_START_SEED as at power-up. Each run must
# exit 0 and end with BENCH PASS, with no failed assertion. The simulator's options stand in SIM_RANDOM_START of
# tools/tools.mk. Seed 1 draws a start on which the transmit window check, before it waited for the first core
# reset, failed in every run.
RANDOM_DIR ?= $(BUILD)/random_start
RANDOM_START_SEED = 1
RANDOM_RTL ?= $(RTL)
RANDOM_BENCH ?= tb/sortpack_tb.sv
DESIGN_JSON ?= design.json
.PHONY: bench-random

bench-random:
	@$(if $(value SIM_RANDOM_START),true,echo "RANDOM START FAIL: SIM_RANDOM_START is not defined in tools/tools.mk"; exit 1)
	@rm -rf $(RANDOM_DIR)
	@mkdir -p $(RANDOM_DIR)
	python3 scripts/sim_models.py --cells $(CELL_MODELS) --out $(RANDOM_DIR)/cells.v $(RANDOM_RTL)
	printf '%s\n' $(RANDOM_DIR)/cells.v $(MACRO_MODELS) $(RANDOM_RTL) $(RANDOM_BENCH) > $(RANDOM_DIR)/files.f
	python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); period = design["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' > $(RANDOM_DIR)/runs.txt
	@runs=$$(grep -c . $(RANDOM_DIR)/runs.txt); passed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ *+period_ns=[^ ]*//; s/+//g; s/ /,/g'); \
	  log=$(RANDOM_DIR)/$$name.log; \
	  $(call SIM_RANDOM_START,$(RANDOM_DIR)/files.f,$(basename $(notdir $(RANDOM_BENCH))),$(DESIGN_NAME),$(RANDOM_START_SEED)) $$args \
	    < /dev/null > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -qE "BENCH FAIL|^ERROR" $$log; then \
	    passed=$$((passed + 1)); echo "random start $$name PASS"; \
	  else \
	    reason=$$(grep -m1 -A1 -E "BENCH FAIL|^ERROR" $$log | tr -s " \n" " "); \
	    echo "random start $$name FAIL (exit $$status): $${reason:-no BENCH PASS on the last line}"; \
	  fi; \
	done < $(RANDOM_DIR)/runs.txt; \
	if [ $$runs -gt 0 ] && [ $$passed -eq $$runs ]; then \
	  echo "RANDOM START PASS: $$passed of $$runs runs, seed $(RANDOM_START_SEED)"; \
	else \
	  echo "RANDOM START FAIL: $$passed of $$runs runs passed, seed $(RANDOM_START_SEED)"; exit 1; \
	fi

# UNIT TESTBENCH
# The crossbar and prefetch testbench, in the simulator with four states and in Verilator. Both runs must end
# with BENCH PASS. The simulator's options stand in SIM_UNIT of tools/tools.mk.
# The whole design then runs the top-level bench's workload in Verilator under tests/refill/refill_top.sv, which
# times every refill request that meets no other request at its bank and whose record goes straight into an
# empty head. That run must end with REFILL PASS, at most 6 cycles from request to head.
REFILL_DIR ?= $(BUILD)/refill
REFILL_FILES ?= tb/models/fakeram7_128x64.sv rtl/sram_128x64.sv rtl/bank_xbar.sv rtl/prefetch.sv tb/bank_xbar_tb.sv
REFILL_DESIGN_FILES ?= tests/refill/clock_gate_model.sv $(MACRO_MODELS) $(RTL) tb/sortpack_tb.sv tests/refill/refill_top.sv

.PHONY: check-refill

check-refill:
	@$(if $(value SIM_UNIT),true,echo "BENCH FAIL: SIM_UNIT is not defined in tools/tools.mk"; exit 1)
	@rm -rf $(REFILL_DIR)
	@mkdir -p $(REFILL_DIR)
	printf '%s\n' $(REFILL_FILES) > $(REFILL_DIR)/files.f
	$(call SIM_UNIT,$(REFILL_DIR)/files.f,bank_xbar_tb) > $(REFILL_DIR)/sim.log 2>&1 || { tail -20 $(REFILL_DIR)/sim.log; exit 1; }
	verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ns/1ps --top-module bank_xbar_tb \
	  -Mdir $(REFILL_DIR)/verilator $(REFILL_FILES) > $(REFILL_DIR)/verilator_build.log 2>&1 || { tail -20 $(REFILL_DIR)/verilator_build.log; exit 1; }
	$(REFILL_DIR)/verilator/Vbank_xbar_tb > $(REFILL_DIR)/verilator.log 2>&1 || { tail -20 $(REFILL_DIR)/verilator.log; exit 1; }
	@for log in sim verilator; do \
	  grep -v "^- " $(REFILL_DIR)/$$log.log | tail -1 | grep -qx "BENCH PASS" || { echo "BENCH FAIL: no BENCH PASS in $(REFILL_DIR)/$$log.log"; exit 1; }; \
	done
	@grep -E "^FIGURE|^contention:" $(REFILL_DIR)/sim.log
	verilator --binary --timing --no-sched-zero-delay -Wno-fatal -j 2 --timescale 1ns/1ps --top-module refill_top \
	  -Mdir $(REFILL_DIR)/design $(REFILL_DESIGN_FILES) > $(REFILL_DIR)/design_build.log 2>&1 || { tail -20 $(REFILL_DIR)/design_build.log; exit 1; }
	$(REFILL_DIR)/design/Vrefill_top +test=workload > $(REFILL_DIR)/design.log 2>&1 || { tail -20 $(REFILL_DIR)/design.log; exit 1; }
	@grep -qx "BENCH PASS" $(REFILL_DIR)/design.log || { echo "BENCH FAIL: no BENCH PASS in $(REFILL_DIR)/design.log"; exit 1; }
	@grep -E "^refill:|^FIGURE refill" $(REFILL_DIR)/design.log
	@grep -qx "REFILL PASS" $(REFILL_DIR)/design.log || { grep "^REFILL FAIL" $(REFILL_DIR)/design.log; echo "BENCH FAIL: refill latency of the whole design"; exit 1; }
	@echo "BENCH PASS"

# CONTINUOUS INTEGRATION
# Ten steps in three lanes that share no build folder and run side by side, each with half of THREADS. The
# function lane: the function checks of sign-off, the same and the random start on the ECO revision's patched
# sources, and the testbench from random initial values. The layout lane: the flow through placement,
# equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the project's own
# checks. The grade lane: the speed grade's flow through placement, equivalence of its placed netlist with the
# release 1.2 RTL, and its early sign-off run; the grade's function is that of the ECO revision's sources, which
# the function lane checks. The patched copy of the sources is written once before the lanes start. Each step
# is a target of its own with its log in CI_DIR; a lane's steps run in order and its first failure stops that
# lane. Each lane's output is printed when all have ended, and the last line counts the steps.
CI_DIR = $(BUILD)/ci
CI_FUNCTION_LANE = ci-function ci-eco ci-random
CI_LAYOUT_LANE = ci-place ci-equiv ci-early ci-checks
CI_GRADE_LANE = ci-grade-place ci-grade-equiv ci-grade-early
CI_LANES = function layout grade
CI_STEPS = $(CI_FUNCTION_LANE) $(CI_LAYOUT_LANE) $(CI_GRADE_LANE)
CI_LANE_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_TOOLS = $(SYNTH) $(LAYOUT) $(SIM) $(EQUIV) $(SIGNOFF) verilator openroad
SIGNOFF = signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
comma = ,
.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@for tool in $(CI_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; echo "ci: 0 passed, 1 failed"; exit 1; }; \
	done
	@rm -f $(CI_DIR)/steps.txt $(foreach lane,$(CI_LANES),$(CI_DIR)/lane_$(lane).log)
	@$(MAKE) --no-print-directory eco-src > $(CI_DIR)/eco_src.log 2>&1 \
	  || { cat $(CI_DIR)/eco_src.log; echo "ci: 0 passed, 0 failed, $(words $(CI_STEPS)) not run"; exit 1; }
	@lane() { log=$$1; shift; \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    echo "ci: $$step" >> $$log; \
	    if $(MAKE) --no-print-directory $$step THREADS=$(CI_LANE_THREADS) >> $$log 2>&1; then result=passed; else result=failed; fi; \
	    echo "ci: $$step $$result in $$(($$(date +%s) - start)) s" >> $$log; \
	    echo "$$step $$result" >> $(CI_DIR)/steps.txt; \
	    [ $$result = passed ] || return 1; \
	  done; }; \
	start=$$(date +%s); \
	lane $(CI_DIR)/lane_function.log $(CI_FUNCTION_LANE) & function_lane=$$!; \
	lane $(CI_DIR)/lane_layout.log $(CI_LAYOUT_LANE) & layout_lane=$$!; \
	lane $(CI_DIR)/lane_grade.log $(CI_GRADE_LANE) & grade_lane=$$!; \
	wait $$function_lane; wait $$layout_lane; wait $$grade_lane; \
	for lane in $(CI_LANES); do echo "ci: $$lane lane"; cat $(CI_DIR)/lane_$$lane.log; done; \
	passed=$$(grep -c " passed$$" $(CI_DIR)/steps.txt); failed=$$(grep -c " failed$$" $(CI_DIR)/steps.txt); \
	echo "ci: all lanes ended in $$(($$(date +%s) - start)) s"; \
	echo "ci: $$passed passed, $$failed failed, $$(( $(words $(CI_STEPS)) - passed - failed )) not run"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# The grade lane's steps: the layout lane's steps of the same name on the grade's build.
$(CI_GRADE_LANE): ci-grade-%:
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) ci-$*

# A sign-off run passes on exit 0 with one of the given verdicts on its last line:
# $(call signoff_step,ARGUMENTS,NAME,VERDICTS).
define signoff_step
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(1) --out $(CI_DIR)/$(2) > $(CI_DIR)/$(2).log 2>&1 || { cat $(CI_DIR)/$(2).log; exit 1; }
	@cat $(CI_DIR)/$(2).log
	@tail -1 $(CI_DIR)/$(2).log | grep -Eq "^SIGNOFF ($(3)) " || { echo "ci: the last line of $(CI_DIR)/$(2).log is no SIGNOFF $(3)"; exit 1; }
endef

ci-function:
	$(call signoff_step,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function,PARTIAL|PASS)

# The patched testbench and its mutants beside this revision's, on the copy that make eco-src writes, and the
# patched testbench from random initial values of the patched design.
ci-eco: SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_$(ECO_NAME).toml
ci-eco:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory eco-src > $(CI_DIR)/eco_src.log 2>&1 || { cat $(CI_DIR)/eco_src.log; exit 1; }
	$(call signoff_step,--only design$(comma)bench$(comma)coverage$(comma)mutants,eco,PARTIAL|PASS)
	$(MAKE) --no-print-directory ECO=$(ECO_NAME) bench-random > $(CI_DIR)/eco_random.log 2>&1 || { cat $(CI_DIR)/eco_random.log; exit 1; }
	@grep -E "^random start|^RANDOM START" $(CI_DIR)/eco_random.log
	@tail -1 $(CI_DIR)/eco_random.log | grep -q "^RANDOM START PASS" || { echo "ci: the last line of $(CI_DIR)/eco_random.log is no RANDOM START PASS"; exit 1; }

ci-random:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory bench-random > $(CI_DIR)/random.log 2>&1 || { cat $(CI_DIR)/random.log; exit 1; }
	@grep -E "^random start|^RANDOM START" $(CI_DIR)/random.log
	@tail -1 $(CI_DIR)/random.log | grep -q "^RANDOM START PASS" || { echo "ci: the last line of $(CI_DIR)/random.log is no RANDOM START PASS"; exit 1; }

ci-early: $(PNR_DIR)/3_place.odb
	$(call signoff_step,--early $(PNR_DIR)/3_place.def,early,PARTIAL)

# The flow scripts stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an
# unconnected supply.
ci-place:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory place > $(CI_DIR)/place.log 2>&1 || { tail -40 $(CI_DIR)/place.log; exit 1; }
	@head -4 $(PNR_DIR)/3_place_summary.rpt

# PLACED NETLIST
# Written from the placed database, with the scan chains stitched and the repair buffers in.
$(PNR_DIR)/3_place_netlist.sha256: $(PNR_DIR)/3_place.odb FORCE
	$(call checkpoint,$(PNR_DIR)/3_place.odb flow/write_netlist.tcl,$(LAYOUT_VERSION) $(TAP_CELL_NAME) $(FILL_CELLS))

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place_netlist.sha256
	IN_DB=$(PNR_DIR)/3_place.odb OUT_NETLIST=$@ $(call LAYOUT_STEP,$(PNR_DIR)/3_place_netlist.log,flow/write_netlist.tcl) > /dev/null

# PLACED EQUIVALENCE
# The RTL ties the scan outputs low, while in the netlist the chains drive them, so both sides drop them. The
# netlist copy keeps them as wires. Like the synthesis check, this one runs in the real folder behind the build
# link with its inputs one level below.
CI_EQUIV_DIR = $(CI_DIR)/equiv
CI_DROPPED_PORTS = scan_out

ci-equiv: $(PNR_DIR)/3_place.v $(NETLIST)
	@rm -rf $(CI_EQUIV_DIR)
	@mkdir -p $(CI_EQUIV_DIR)/in/lib $(CI_EQUIV_DIR)/out
	@cp $(SLOW_LIB_FILES) $(CI_EQUIV_DIR)/in/lib/
	@cp -r $(SYNTH_DIR)/stages $(CI_EQUIV_DIR)/in/stages
	sed -e '1,/);/{$(foreach port,$(CI_DROPPED_PORTS),/^ *$(port),$$/d;)}' \
	  $(foreach port,$(CI_DROPPED_PORTS),-e 's/^ output \(\[[0-9:]*\] \)\{0,1\}$(port);$$/ wire \1$(port);/') \
	  $(PNR_DIR)/3_place.v > $(CI_EQUIV_DIR)/in/netlist.v
	@for port in $(CI_DROPPED_PORTS); do \
	  if sed -n '1,/);/p' $(CI_EQUIV_DIR)/in/netlist.v | grep -qw $$port || grep -Eq "^ output (\[.*\] )?$$port;" $(CI_EQUIV_DIR)/in/netlist.v; then \
	    echo "ci: port $$port is still in the netlist copy"; exit 1; fi; \
	done
	$(call REFERENCE_DROP_RUN,$(DESIGN_NAME),$(SS_LIBS),$(CI_EQUIV_DIR)/in/reference.v,$(RTL),$(CI_DROPPED_PORTS)) \
	  > $(CI_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(CI_EQUIV_DIR)/reference.log; exit 1; }
	cd $$(realpath $(CI_EQUIV_DIR)) && $(EQUIV_RUN) $(CURDIR)/$(EQUIV_PLACE_JOB) > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	@$(EQUIV_VERDICT) $(CI_EQUIV_DIR)/equiv.log

# The checks that need no routed layout, then each of them on its fault input.
ci-checks:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory check-floorplan check-slvt check-reset-x scan-sim check-refill > $(CI_DIR)/checks.log 2>&1 \
	  || { cat $(CI_DIR)/checks.log; exit 1; }
	$(MAKE) --no-print-directory check-faults > $(CI_DIR)/faults.log 2>&1 || { cat $(CI_DIR)/faults.log; exit 1; }
	@grep -hE "PASS|^FAULT" $(CI_DIR)/checks.log $(CI_DIR)/faults.log

# POWER
# Idle against full-load standard-cell power at TT. The routed netlist and its SPEF are measured once the final
# step has written them, else the placed netlist and DEF with wires estimated from the placement. Two gate-level
# runs of that netlist give the activity, a window of the testbench's workload and one of the idle testbench in
# tests/power. The simulator's options stand in SIM_ACTIVITY of tools/tools.mk, and its activity window starts at
# a time in ticks of 1 ps, the precision of the testbenches.
POWER_DIR ?= $(BUILD)/power
POWER_REPORT_DIR ?= $(POWER_DIR)
POWER_FINAL = $(PNR_DIR)/6_final
POWER_ROUTED ?= $(and $(wildcard $(POWER_FINAL).v),$(wildcard $(POWER_FINAL).spef))
POWER_NETLIST ?= $(if $(POWER_ROUTED),$(POWER_FINAL).v,$(PNR_DIR)/3_place.v)
POWER_FULL_ACTIVITY ?= $(POWER_DIR)/full.saif
POWER_IDLE_ACTIVITY ?= $(POWER_DIR)/idle.saif
POWER_RUN = openroad -exit -no_init -no_splash -threads 4
POWER_FULL_BENCH ?= tb/sortpack_tb.sv tests/power/workload_top.sv
POWER_IDLE_BENCH ?= tests/power/idle_tb.sv
# plusargs of both activity runs; a speed grade sets the clock period here
POWER_PERIOD_ARGS ?=

.PHONY: check-power power-activity power-measure check-power-fault

check-power: power-activity
	@$(MAKE) --no-print-directory power-measure

# Windows of steady state in ns: the workload from its fifth vector on while beats still wait, and idle once the
# configuration has crossed and every gate has closed.
POWER_FULL_WINDOW = 3000 8000
POWER_IDLE_WINDOW = 2000 7000
power_window_args = +from_ns=$(word 1,$(1)) +to_ns=$(word 2,$(1))
power_window_start_ps = $(shell expr $(word 1,$(1)) \* 1000)

power-activity: $(POWER_NETLIST)
	@$(if $(value SIM_ACTIVITY),true,echo "POWER FAIL: SIM_ACTIVITY is not defined in tools/tools.mk"; exit 1)
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)
	cp $(POWER_NETLIST) $(POWER_DIR)/netlist.v
	python3 scripts/sim_models.py --cells $(CELL_MODELS) --out $(POWER_DIR)/cells.v $(POWER_DIR)/netlist.v
	printf '%s\n' $(POWER_DIR)/cells.v $(MACRO_MODELS) $(POWER_DIR)/netlist.v $(POWER_FULL_BENCH) > $(POWER_DIR)/full.f
	printf '%s\n' $(POWER_DIR)/cells.v $(MACRO_MODELS) $(POWER_DIR)/netlist.v $(POWER_IDLE_BENCH) > $(POWER_DIR)/idle.f
	$(call SIM_ACTIVITY,$(POWER_DIR)/full.f,workload_top,$(POWER_FULL_ACTIVITY),workload_top.bench.dut,$(call power_window_start_ps,$(POWER_FULL_WINDOW))) \
	  +test=workload $(call power_window_args,$(POWER_FULL_WINDOW)) $(POWER_PERIOD_ARGS) > $(POWER_DIR)/full.log 2>&1 || { tail -20 $(POWER_DIR)/full.log; exit 1; }
	@grep -qx "WORKLOAD WINDOW PASS" $(POWER_DIR)/full.log || { tail -5 $(POWER_DIR)/full.log; echo "POWER FAIL: workload window"; exit 1; }
	$(call SIM_ACTIVITY,$(POWER_DIR)/idle.f,idle_tb,$(POWER_IDLE_ACTIVITY),idle_tb.dut,$(call power_window_start_ps,$(POWER_IDLE_WINDOW))) \
	  $(call power_window_args,$(POWER_IDLE_WINDOW)) $(POWER_PERIOD_ARGS) > $(POWER_DIR)/idle.log 2>&1 || { tail -20 $(POWER_DIR)/idle.log; exit 1; }
	@grep -qx "IDLE BENCH PASS" $(POWER_DIR)/idle.log || { tail -5 $(POWER_DIR)/idle.log; echo "POWER FAIL: idle window"; exit 1; }
	@grep -h "WINDOW" $(POWER_DIR)/full.log $(POWER_DIR)/idle.log

# Passes when idle is at most 18% of full load and at most 5% of the pins in either window lack activity.
power-measure:
	@mkdir -p $(POWER_REPORT_DIR)
	@POWER_NETLIST=$(POWER_DIR)/netlist.v POWER_SPEF=$(if $(POWER_ROUTED),$(POWER_FINAL).spef) POWER_DEF=$(PLACED_DEF) \
	  POWER_SDC=$(SDC_func) POWER_RESULT=$(POWER_REPORT_DIR)/result.txt \
	  POWER_FULL_ACTIVITY=$(POWER_FULL_ACTIVITY) POWER_FULL_SCOPE=workload_top/bench/dut \
	  POWER_IDLE_ACTIVITY=$(POWER_IDLE_ACTIVITY) POWER_IDLE_SCOPE=idle_tb/dut \
	  POWER_LIMIT_PCT=18 POWER_UNANNOTATED_LIMIT_PCT=5 \
	  $(POWER_RUN) scripts/power_ratio.tcl > $(POWER_REPORT_DIR)/power.log 2>&1; status=$$?; \
	  grep -E "^(power:|measured|idle_mw|full_mw|ratio_pct|limit_pct|POWER)" $(POWER_REPORT_DIR)/power.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^POWER FAIL" $(POWER_REPORT_DIR)/power.log; then \
	    tail -5 $(POWER_REPORT_DIR)/power.log; echo "POWER FAIL: the power run stopped"; fi; \
	  exit $$status

# Needs the idle activity of a check-power run. Every net of it toggles once a cycle in the bad copy.
check-power-fault:
	@mkdir -p $(CHECK_DIR)/faults
	python3 tests/faults/power_idle_all_toggle.py $(POWER_IDLE_ACTIVITY) $(CHECK_DIR)/faults/idle.saif
	$(call expect_failure,power-measure POWER_IDLE_ACTIVITY=$(CHECK_DIR)/faults/idle.saif POWER_REPORT_DIR=$(CHECK_DIR)/faults/power,power_idle_all_toggle,POWER FAIL)

# SIGN-OFF
# Every result from a clean checkout to GDS, the hand-off views and the power activity, then the whole sign-off
# run, the project's own checks (the readback of the views against that run among them) and the worst paths.
# The power fault of the sign-off reads the activity of check-power, so that runs first. Each part runs even
# when an earlier one fails, and the target fails if any did. The plain make signs off three layouts: this
# revision, the ECO revision on its layout, and the speed grade. The base and the grade's layouts are built side
# by side first; then two lanes run side by side, the base sign-off followed by the ECO revision's, and the
# grade's, each with half of THREADS and its output in a log under build/signoff that is printed at its end.
# The grade's sign-off reads the base layout's final DEF, which is why both layouts come first.
SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN_NAME)
# --release for a release run
SIGNOFF_FLAGS ?=
SIGNOFF_LANE_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
# Tools that one sign-off run starts side by side; its own default where empty. The lanes of make signoff each
# take half of THREADS, which also bounds the memory of two runs side by side.
SIGNOFF_JOBS ?=
SIGNOFF_LOGS = $(BUILD)/signoff
.PHONY: signoff signoff-one

ifneq ($(ECO)$(GRADE),)
signoff: signoff-one
else
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-src || status=1; \
	$(MAKE) --no-print-directory final THREADS=$(SIGNOFF_LANE_THREADS) > $(SIGNOFF_LOGS)/layout_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) final THREADS=$(SIGNOFF_LANE_THREADS) \
	  > $(SIGNOFF_LOGS)/layout_grade.log 2>&1 & grade=$$!; \
	wait $$base || { tail -20 $(SIGNOFF_LOGS)/layout_base.log; status=1; }; \
	wait $$grade || { tail -20 $(SIGNOFF_LOGS)/layout_grade.log; status=1; }; \
	echo "signoff: both layouts built in $$(($$(date +%s) - start)) s"; \
	{ lane=0; \
	  $(MAKE) --no-print-directory signoff-one THREADS=$(SIGNOFF_LANE_THREADS) SIGNOFF_JOBS=$(SIGNOFF_LANE_THREADS) || lane=1; \
	  $(MAKE) --no-print-directory ECO=$(ECO_NAME) signoff-one THREADS=$(SIGNOFF_LANE_THREADS) SIGNOFF_JOBS=$(SIGNOFF_LANE_THREADS) || lane=1; \
	  exit $$lane; } > $(SIGNOFF_LOGS)/lane_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) signoff-one THREADS=$(SIGNOFF_LANE_THREADS) \
	  SIGNOFF_JOBS=$(SIGNOFF_LANE_THREADS) > $(SIGNOFF_LOGS)/lane_grade.log 2>&1 & grade=$$!; \
	wait $$base; base_status=$$?; wait $$grade; grade_status=$$?; \
	echo "signoff: base and ECO revision"; cat $(SIGNOFF_LOGS)/lane_base.log; \
	echo "signoff: speed grade $(GRADE_NAME)"; cat $(SIGNOFF_LOGS)/lane_grade.log; \
	[ $$base_status -eq 0 ] || status=1; [ $$grade_status -eq 0 ] || status=1; \
	echo "signoff: base lane exit $$base_status, grade lane exit $$grade_status, $$(($$(date +%s) - start)) s in all"; \
	exit $$status
endif

signoff-one:
	@status=0; \
	$(MAKE) --no-print-directory gds views check-power || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out $(SIGNOFF_DIR) || status=1; \
	for check in check-dft check-refill check-views; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory -j3 report-paths || status=1; \
	exit $$status

# TIMING CLASSES OF A STAGE
# The worst setup path at SS of each timing class that the speed grade's closure follows (prefetch run ends, the
# merge-node loop, SRAM input pins, transmit outputs, host inputs), on one stage's database with wires estimated
# from the placement: make class-paths CLASS_STAGE=3_place. Stages from the tree on are timed with propagated
# clocks.
CLASS_STAGE ?= 3_place
.PHONY: class-paths

class-paths: $(PNR_DIR)/$(CLASS_STAGE).odb
	@mkdir -p $(BUILD)/reports
	IN_DB=$< CLASS_REPORT=$(BUILD)/reports/classes_$(CLASS_STAGE).txt \
	  CLASS_PROPAGATED=$(if $(filter 2_% 3_%,$(CLASS_STAGE)),0,1) \
	  $(call LAYOUT_STEP,$(BUILD)/reports/classes_$(CLASS_STAGE).log,scripts/class_paths.tcl) > /dev/null
	@grep -q "^CLASS PATHS DONE" $(BUILD)/reports/classes_$(CLASS_STAGE).log
	@cat $(BUILD)/reports/classes_$(CLASS_STAGE).txt

# WORST PATHS AND CLOCK BRANCHES
# The final layout timed as sign-off times it: the parasitics that its run extracted, the mode's SDC, one
# corner a session. Three sessions, so make -j3 runs them side by side. SIGNOFF_RUN names the run folder.
REPORT_DIR ?= $(BUILD)/reports
PATHS_SESSIONS = func_SS func_FF shift_FF
PATHS_SETUP_func_SS = 10
PATHS_RISKS_func_SS = 1
PATHS_RISKS_func_FF = 1
PATHS_LIBS_SS = $(SLOW_LIB_FILES)
PATHS_LIBS_FF = $(FAST_LIB_FILES)
.PHONY: report-paths

report-paths: $(foreach session,$(PATHS_SESSIONS),$(REPORT_DIR)/paths/$(session).done)
	python3 scripts/worst_paths_tables.py --sessions $(REPORT_DIR)/paths --report $(SIGNOFF_RUN)/report.json \
	  --run "$(SIGNOFF_RUN)" --text $(REPORT_DIR)/worst_paths.txt --rst $(REPORT_DIR)/worst_paths.rst
	@cat $(REPORT_DIR)/worst_paths.txt

$(REPORT_DIR)/paths/%.done: $(PNR_DIR)/6_final.def scripts/worst_paths.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SETUP_COUNT=$(or $(PATHS_SETUP_$*),0) PATHS_HOLD_COUNT=5 PATHS_RISKS=$(or $(PATHS_RISKS_$*),0) \
	  PATHS_LIBS="$(PATHS_LIBS_$(word 2,$(subst _, ,$*)))" PATHS_LEFS="$(CHECK_LEFS)" PATHS_DEF=$(PNR_DIR)/6_final.def \
	  PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  PATHS_SDC=$(SDC_$(word 1,$(subst _, ,$*))) PATHS_OUT=$(@D) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/worst_paths.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -q "^PATHS DONE" $(@D)/$*.log
	@grep "^worst" $(@D)/$*.log
	@touch $@
