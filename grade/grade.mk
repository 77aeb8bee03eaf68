# SPEED GRADES
# make GRADE=1200 TARGET builds TARGET for the 1.2 GHz speed grade of release 1.2: the patched copy of the
# sources that make eco-src writes, synthesized with the grade's core clock and laid out from an empty
# floorplan in the outline and with the pins of the base layout. Every build product moves under
# build/grade_1200. The grade's layout settings stand in grade/1200/settings.mk, stage by stage, over those of
# flow/*.mk; its constraints are constraints/flow_1200.sdc (layout) and constraints/func_1200.sdc (sign-off).
GRADE_NAME = $(or $(GRADE),1200)
GRADE_BUILD = build/grade_$(GRADE_NAME)
GRADE_SETTINGS = $(if $(GRADE),grade/$(GRADE)/settings.mk)
# The core clock of each grade, in ns
GRADE_CLOCK_1200 = 0.833

ifdef GRADE
$(if $(wildcard grade/$(GRADE)/settings.mk),,$(error GRADE=$(GRADE): grade/$(GRADE)/settings.mk does not exist))
$(if $(GRADE_CLOCK_$(GRADE)),,$(error GRADE=$(GRADE): no GRADE_CLOCK_$(GRADE) in grade/grade.mk))
include $(GRADE_SETTINGS)

# BUILD AND CONSTRAINTS
BUILD = $(GRADE_BUILD)
DESIGN_JSON = $(GRADE_BUILD)/design.json
SDC = constraints/flow_$(GRADE).sdc
SDC_func = constraints/func_$(GRADE).sdc

# SIGN-OFF
VIEWS_REVISION = the $(GRADE) MHz speed grade of the release 1.2 function with the port mends of 02255fd, ID 0x53500002, core clock $(GRADE_CLOCK_$(GRADE)) ns
VIEWS_COMMITTED = views_$(GRADE)
DOC_PICTURE = doc/images/sortpack_$(GRADE)_final.png
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_$(GRADE).toml
SIGNOFF_LIMITS = signoff/$(DESIGN_NAME)_$(GRADE).limits.toml
SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN_NAME)_$(GRADE)
SIGNOFF_RUN = $(SIGNOFF_DIR)

# The activity runs of the power check clock the design at the grade's period.
POWER_PERIOD_ARGS = +period_ns=$(GRADE_CLOCK_$(GRADE))

# DESIGN DESCRIPTION
# That of the patched copy, with the grade's clock and func constraints; sign-off and the random start read it.
.PHONY: grade-design
grade-design: $(DESIGN_JSON)

$(GRADE_BUILD)/design.sha256: $(ECO_BUILD)/src.mk FORCE
	$(call checkpoint,$(ECO_DESIGN) scripts/grade_design.py $(SDC_func),$(GRADE_CLOCK_$(GRADE)))

$(DESIGN_JSON): $(GRADE_BUILD)/design.sha256
	python3 scripts/grade_design.py --design $(ECO_DESIGN) --clock clk=$(GRADE_CLOCK_$(GRADE)) --sdc $(SDC_func) --out $@
endif

ifdef GRADE
# Sign-off and the random start read the grade's description.
ci-early ci-function bench-random signoff-one: $(DESIGN_JSON)
endif
