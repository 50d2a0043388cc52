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
ABSTRACT      = $(RESULTS)/abstract
SDC_FILE      = constraints/$(LEVEL)/func.sdc
PARTITION     = build/rta_antenna/abstract

# levels
ifeq ($(LEVEL),rta_antenna)
SYNTH_BLACKBOXES =
SYNTH_EXTRA_LIBS =
LEVEL_VIEWS      =
else ifeq ($(LEVEL),rta_top)
SYNTH_BLACKBOXES = rta_antenna
SYNTH_EXTRA_LIBS = $(PARTITION)/rta_antenna_SS.lib
LEVEL_VIEWS      = $(PARTITION)/rta_antenna.lef $(PARTITION)/rta_antenna_SS.lib $(PARTITION)/rta_antenna_FF.lib
else
$(error LEVEL must be rta_antenna or rta_top)
endif

RTL_FILES  = $(shell tclsh scripts/rtl_files.tcl $(RTL_DIR) $(LEVEL) $(SYNTH_BLACKBOXES))
COMMON_TCL = $(sort $(wildcard flow/common/*.tcl))
SETTINGS   = flow/$(LEVEL)/settings.tcl
STAGE_ENV  = LEVEL=$(LEVEL) RESULTS=$(RESULTS) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE)

.PHONY: synth floorplan pdn place abstract check-floorplan image partition-views FORCE
FORCE:

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.def
abstract: $(ABSTRACT)/$(LEVEL).lef $(ABSTRACT)/$(LEVEL)_FF.lib
image: $(REPORTS)/$(LEVEL)_place.png

$(LOGS) $(REPORTS):
	mkdir -p $@

# views of the partition for the top, rebuilt as far as the partition changed
partition-views:
	$(MAKE) abstract LEVEL=rta_antenna RESULTS=build/rta_antenna THREADS=$(THREADS)

ifneq ($(LEVEL_VIEWS),)
$(LEVEL_VIEWS): partition-views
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

# Layout stages: each redoes when the previous result, the shared scripts, the
# level's settings, its own script or the constraints change in content.
define stage
$(STAMPS)/$(2): $(3) FORCE
	@scripts/stamp.sh $$@ $(3) $(COMMON_TCL) $(SETTINGS) flow/$(LEVEL)/$(2).tcl $(SDC_FILE) $(LEVEL_VIEWS) -- "$(PNR_VERSION)"

$(RESULTS)/$(1): $(STAMPS)/$(2) | $(LOGS)
	$(STAGE_ENV) $(PNR) flow/$(LEVEL)/$(2).tcl 2>&1 | tee $(LOGS)/$(basename $(1)).log
endef

$(eval $(call stage,2_floorplan.odb,floorplan,$(RESULTS)/1_synth.v))
$(eval $(call stage,3_pdn.odb,pdn,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,4_place.def,place,$(RESULTS)/3_pdn.odb))

# abstract views, one corner a session
$(STAMPS)/abstract: $(RESULTS)/4_place.def FORCE
	@scripts/stamp.sh $@ $(RESULTS)/4_place.odb $(COMMON_TCL) $(SETTINGS) flow/$(LEVEL)/abstract.tcl $(SDC_FILE) -- "$(PNR_VERSION)"

$(ABSTRACT)/$(LEVEL).lef $(ABSTRACT)/$(LEVEL)_SS.lib &: $(STAMPS)/abstract | $(LOGS)
	$(STAGE_ENV) CORNER=SS $(PNR) flow/$(LEVEL)/abstract.tcl 2>&1 | tee $(LOGS)/abstract_SS.log

$(ABSTRACT)/$(LEVEL)_FF.lib: $(STAMPS)/abstract | $(LOGS)
	$(STAGE_ENV) CORNER=FF $(PNR) flow/$(LEVEL)/abstract.tcl 2>&1 | tee $(LOGS)/abstract_FF.log

# checks and picture of the placed design
check-floorplan: $(RESULTS)/4_place.def | $(LOGS)
	$(STAGE_ENV) DEF_FILE=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

$(REPORTS)/$(LEVEL)_place.png: $(RESULTS)/4_place.def scripts/save_image.tcl | $(REPORTS)
	$(STAGE_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) scripts/save_image.tcl 2>&1 | tee $(LOGS)/image.log

# landing checks, the README's test command
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
