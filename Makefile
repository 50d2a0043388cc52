# Chaconne-RTA implementation flow

LEVEL   ?= rta_antenna
THREADS ?= 8

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR      ?= rtl
RESULTS      ?= build/$(LEVEL)
STAMPS        = $(RESULTS)/stamps
LOGS          = $(RESULTS)/logs
REPORTS       = $(RESULTS)/reports
FINAL         = $(RESULTS)/final
TEST_MODES    = shift capture
SDC_FILE      = constraints/$(LEVEL)/func.sdc
PARTITION     = build/rta_antenna/final
PYTHON       ?= $(or $(PYTHON_EXE),python3)

# levels
ifeq ($(LEVEL),rta_antenna)
SYNTH_BLACKBOXES =
SYNTH_EXTRA_LIBS =
LEVEL_VIEWS      =
LEVEL_LAYOUTS    =
CTS_INPUT        = 5_stitch.odb
GLOBAL_ROUTE_SHARED =
# the partition's chains are stitched after placement
PLACED_DEF       = 5_stitch.def
else ifeq ($(LEVEL),rta_top)
SYNTH_BLACKBOXES = rta_antenna
SYNTH_EXTRA_LIBS = $(PARTITION)/rta_antenna_SS.lib
LEVEL_VIEWS      = $(PARTITION)/rta_antenna.lef $(PARTITION)/rta_antenna_SS.lib $(PARTITION)/rta_antenna_FF.lib $(PARTITION)/rta_antenna_TT.lib \
                   $(PARTITION)/rta_antenna_SS_clock.txt
LEVEL_LAYOUTS    = build/rta_antenna/9_eco.gds
# the top stitches its scan segments in placement
CTS_INPUT        = 4_place.def
# the top's global routing script runs the shared one
GLOBAL_ROUTE_SHARED = flow/stages/global_route.tcl
PLACED_DEF       = 4_place.def
else
$(error LEVEL must be rta_antenna or rta_top)
endif

RTL_FILES  = $(shell tclsh scripts/rtl_files.tcl $(RTL_DIR) $(LEVEL) $(SYNTH_BLACKBOXES))
# the clock tree helpers count only for the clock tree stage
CLOCK_TCL  = flow/common/clock.tcl
COMMON_TCL = $(filter-out $(CLOCK_TCL),$(sort $(wildcard flow/common/*.tcl))) $(PNR_HOOKS)
SETTINGS   = flow/$(LEVEL)/settings.tcl
STAGE_ENV  = LEVEL=$(LEVEL) RESULTS=$(RESULTS) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE)

.PHONY: synth floorplan pdn place placed stitch cts test-hold global-route route eco gds views modes final check-floorplan image route-image partition-views FORCE
FORCE:

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.def
stitch: $(RESULTS)/5_stitch.odb
placed: $(RESULTS)/$(PLACED_DEF)
cts: $(RESULTS)/6_cts.odb
test-hold: $(RESULTS)/6_test_hold.odb
global-route: $(RESULTS)/7_global_route.odb
route: $(RESULTS)/8_route.def
eco: $(RESULTS)/9_eco.def
gds: $(RESULTS)/9_eco.gds
views: $(FINAL)/$(LEVEL).lef $(FINAL)/$(LEVEL)_SS_clock.txt $(FINAL)/$(LEVEL)_FF.lib $(FINAL)/$(LEVEL)_TT.lib
modes: $(foreach mode,$(TEST_MODES),$(REPORTS)/9_eco_$(mode)_summary.txt)
final: gds views modes
image: $(REPORTS)/$(LEVEL)_place.png
route-image: $(REPORTS)/$(LEVEL)_route.png

$(LOGS) $(REPORTS):
	mkdir -p $@

# routed views of the partition for the top, rebuilt as far as the partition changed
partition-views:
	$(MAKE) views gds LEVEL=rta_antenna RESULTS=build/rta_antenna THREADS=$(THREADS)

ifneq ($(LEVEL_VIEWS),)
$(LEVEL_VIEWS) $(LEVEL_LAYOUTS): partition-views
endif

# synthesis
$(STAMPS)/synth: $(LEVEL_VIEWS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL for $(LEVEL) in $(RTL_DIR)"; exit 1; }
	@scripts/stamp.sh $@ $(RTL_FILES) $(SYNTH_SCRIPT) flow/common/kit.tcl $(SDC_FILE) $(LEVEL_VIEWS) -- \
	  "$(SYNTH_VERSION)" "$(SYNTH_EFFORT)" "$(SYNTH_LEAK_PRICE)" "$(SYNTH_BLACKBOXES)" "$(SYNTH_EXTRA_LIBS)"

$(RESULTS)/1_synth.v: $(STAMPS)/synth | $(LOGS)
	$(STAGE_ENV) SYNTH_TOP=$(LEVEL) RTL_FILES="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/1_synth.log

# A stage runs the level's own script, else the one that both levels share.
stage_script = $(or $(wildcard flow/$(LEVEL)/$(1).tcl),flow/stages/$(1).tcl)

# Layout stages: each redoes when the previous result, the shared scripts, the
# level's settings, its own script or the constraints change in content.
define stage
$(STAMPS)/$(2): $(3) FORCE
	@scripts/stamp.sh $$@ $(3) $(COMMON_TCL) $(SETTINGS) $(call stage_script,$(2)) $(SDC_FILE) $(4) $(LEVEL_VIEWS) -- "$(PNR_VERSION)"

$(RESULTS)/$(1): $(STAMPS)/$(2) | $(LOGS)
	$(STAGE_ENV) $(PNR) $(call stage_script,$(2)) 2>&1 | tee $(LOGS)/$(basename $(1)).log
endef

$(eval $(call stage,2_floorplan.odb,floorplan,$(RESULTS)/1_synth.v))
$(eval $(call stage,3_pdn.odb,pdn,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,4_place.def,place,$(RESULTS)/3_pdn.odb))
$(eval $(call stage,5_stitch.odb,stitch,$(RESULTS)/4_place.def))
$(RESULTS)/5_stitch.def: $(RESULTS)/5_stitch.odb
	@test -f $@ || { echo "stitch: $@ is missing beside $<"; exit 1; }
$(eval $(call stage,6_cts.odb,cts,$(RESULTS)/$(CTS_INPUT),$(CLOCK_TCL)))
$(eval $(call stage,6_test_hold.odb,test_hold,$(RESULTS)/6_cts.odb,constraints/$(LEVEL)/capture.sdc))
$(eval $(call stage,7_global_route.odb,global_route,$(RESULTS)/6_test_hold.odb,$(GLOBAL_ROUTE_SHARED)))
$(eval $(call stage,8_route.def,route,$(RESULTS)/7_global_route.odb))
$(eval $(call stage,9_eco.def,eco,$(RESULTS)/8_route.def,$(wildcard flow/$(LEVEL)/eco_placement.tcl)))

# GDS of the routed design, merged with the cells' own
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/9_eco.gds: $(RESULTS)/9_eco.def scripts/merge_gds.py $(LEVEL_LAYOUTS) | $(LOGS)
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(filter %.lef,$(LEVEL_VIEWS))) $(addprefix --gds ,$(KIT_GDS) $(LEVEL_LAYOUTS)) \
	  --allow-empty 'fakeram*' --out $@ 2>&1 | tee $(LOGS)/gds.log

# Views of the routed design for the level above, one corner a session, so
# that no corner's view takes another's delays.
$(STAMPS)/views: $(RESULTS)/9_eco.def FORCE
	@scripts/stamp.sh $@ $(RESULTS)/9_eco.odb $(COMMON_TCL) $(SETTINGS) flow/stages/abstract.tcl $(SDC_FILE) -- "$(PNR_VERSION)"

$(FINAL)/$(LEVEL).lef $(FINAL)/$(LEVEL)_SS.lib $(FINAL)/$(LEVEL)_SS_clock.txt &: $(STAMPS)/views | $(LOGS)
	$(STAGE_ENV) CORNER=SS ABSTRACT_STAGE=9_eco VIEWS_DIR=$(FINAL) VIEWS_SDC=$(FINAL)/views_SS.sdc $(PNR) flow/stages/abstract.tcl 2>&1 | tee $(LOGS)/views_SS.log

$(FINAL)/$(LEVEL)_FF.lib: $(STAMPS)/views | $(LOGS)
	$(STAGE_ENV) CORNER=FF ABSTRACT_STAGE=9_eco VIEWS_DIR=$(FINAL) VIEWS_SDC=$(FINAL)/views_FF.sdc $(PNR) flow/stages/abstract.tcl 2>&1 | tee $(LOGS)/views_FF.log

$(FINAL)/$(LEVEL)_TT.lib: $(STAMPS)/views | $(LOGS)
	$(STAGE_ENV) CORNER=TT ABSTRACT_STAGE=9_eco VIEWS_DIR=$(FINAL) VIEWS_SDC=$(FINAL)/views_TT.sdc $(PNR) flow/stages/abstract.tcl 2>&1 | tee $(LOGS)/views_TT.log

# routed timing in the test modes, each in a session of its own
$(REPORTS)/9_eco_%_summary.txt: $(RESULTS)/9_eco.def flow/stages/modes.tcl constraints/$(LEVEL)/%.sdc | $(LOGS)
	$(STAGE_ENV) MODE=$* STAGE=9_eco $(PNR) flow/stages/modes.tcl 2>&1 | tee $(LOGS)/9_eco_$*.log

# checks and pictures of the layout, on the placed and stitched design
check-floorplan: $(RESULTS)/$(PLACED_DEF) | $(LOGS)
	$(STAGE_ENV) DEF_FILE=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

$(REPORTS)/$(LEVEL)_place.png: $(RESULTS)/4_place.def scripts/save_image.tcl | $(REPORTS)
	$(STAGE_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) scripts/save_image.tcl 2>&1 | tee $(LOGS)/image.log

$(REPORTS)/$(LEVEL)_route.png: $(RESULTS)/9_eco.def scripts/save_image.tcl | $(REPORTS)
	$(STAGE_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) scripts/save_image.tcl 2>&1 | tee $(LOGS)/route_image.log

# landing checks, the README's test command
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# both levels to GDS, the whole sign-off at each, then the project's own checks
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# simulator checks of the project's own
include tools/sim.mk

# layout checks of the project's own: cell shares, shift-phase skew, flat timing, shift IR
include scripts/checks.mk
include scripts/ir.mk

# equivalence of the last netlist of the flow with the RTL
include tools/equivalence.mk

# formal proofs of the project's own
include scripts/formal.mk

# hand-off views of both levels for chip integration
include scripts/handoff.mk
