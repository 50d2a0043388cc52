# Hand-off views of both levels

# HANDOFF_FROM holds each level's routed results and the metrics folder. When
# it is build, make handoff first runs the flow and the checks that it reads.
HANDOFF_DIR     ?= build/handoff
HANDOFF_FROM    ?= build
HANDOFF_LABEL   ?= commit $(HANDOFF_COMMIT)
HANDOFF_COMMIT   = $(shell git describe --always --dirty --abbrev=7)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_LEVELS   = rta_antenna rta_top
HANDOFF_MODES    = func shift capture
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODELS   = $(PLATFORM_DIR)/verilog/stdcell
# The kit has one set of extraction rules, so the slow and fast SPEF hold the same values.
HANDOFF_RULES_SS ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_FF ?= $(PLATFORM_DIR)/rcx_patterns.rules

handoff_out  = $(HANDOFF_DIR)/$(1)
handoff_work = $(HANDOFF_WORK)/$(1)
handoff_from = $(HANDOFF_FROM)/$(1)
handoff_below_rta_antenna =
handoff_below_rta_top     = $(HANDOFF_DIR)/rta_antenna
handoff_netlists_rta_antenna = $(HANDOFF_DIR)/rta_antenna/rta_antenna.v
handoff_netlists_rta_top     = $(HANDOFF_DIR)/rta_top/rta_top.v $(HANDOFF_DIR)/rta_antenna/rta_antenna.v

# the files of one level's folder, the manifest aside
handoff_files = $(addprefix $(call handoff_out,$(1))/$(1),.odb .def .gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) _SS.spef _FF.spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _pins.csv _pins.rst _shift_plan.rst _scan_chains.csv)
handoff_checks = $(call handoff_work,$(1))/readback.txt $(foreach mode,$(HANDOFF_MODES),$(call handoff_work,$(1))/$(mode)_check.txt)

# run a tool into a log, and show the log's end if it fails
handoff_run = { $(2) > $(1) 2>&1 || { tail -n 20 $(1); echo "handoff: FAIL, see $(1)"; exit 1; }; }

define handoff_level
# copies of the flow's final results
$(call handoff_out,$(1))/$(1).odb: $(call handoff_from,$(1))/9_eco.odb
	@mkdir -p $$(@D)
	cp $$< $$@
$(call handoff_out,$(1))/$(1).def: $(call handoff_from,$(1))/9_eco.def
	@mkdir -p $$(@D)
	cp $$< $$@
$(call handoff_out,$(1))/$(1).gds: $(call handoff_from,$(1))/9_eco.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(call handoff_out,$(1))/$(1).v: $(call handoff_from,$(1))/9_eco.v
	@mkdir -p $$(@D)
	cp $$< $$@

# parasitics of each extraction corner
$(call handoff_out,$(1))/$(1)_%.spef: $(call handoff_from,$(1))/9_eco.odb scripts/write_spef.tcl
	@mkdir -p $$(@D) $(call handoff_work,$(1))
	@echo "handoff: $(1) SPEF at $$*"
	@$$(call handoff_run,$(call handoff_work,$(1))/spef_$$*.log,LEVEL=$(1) RESULTS=$(call handoff_from,$(1)) \
	  PLATFORM_DIR=$$(PLATFORM_DIR) SPEF_FILE=$$@ SPEF_RULES=$$(HANDOFF_RULES_$$*) $$(PNR) scripts/write_spef.tcl)

# Constraints of each mode as the timer reads the project's on the final
# netlist and parasitics, the slack of both readings, and their comparison.
$(call handoff_out,$(1))/$(1)_%.sdc $(call handoff_work,$(1))/%_project.txt: constraints/$(1)/%.sdc \
  $(call handoff_out,$(1))/$(1).v $(call handoff_out,$(1))/$(1)_SS.spef $(call handoff_out,$(1))/$(1)_FF.spef \
  scripts/handoff_sdc.tcl $(if $(handoff_below_$(1)),$(handoff_below_$(1))/rta_antenna.lef $(handoff_below_$(1))/rta_antenna_SS.lib $(handoff_below_$(1))/rta_antenna_FF.lib)
	@mkdir -p $(call handoff_work,$(1))
	@echo "handoff: $(1) $$* constraints written from constraints/$(1)/$$*.sdc"
	@$$(call handoff_run,$(call handoff_work,$(1))/$$*_project.log,$$(call handoff_sdc_env,$(1),$$*) SDC_FILE=constraints/$(1)/$$*.sdc \
	  SLACK_FILE=$(call handoff_work,$(1))/$$*_project.txt WRITE_SDC=$(call handoff_out,$(1))/$(1)_$$*.sdc $$(OPENROAD) scripts/handoff_sdc.tcl)

$(call handoff_work,$(1))/%_handoff.txt: $(call handoff_out,$(1))/$(1)_%.sdc
	@echo "handoff: $(1) $$* constraints read back"
	@$$(call handoff_run,$(call handoff_work,$(1))/$$*_handoff.log,$$(call handoff_sdc_env,$(1),$$*) SDC_FILE=$$< \
	  SLACK_FILE=$$@ $$(OPENROAD) scripts/handoff_sdc.tcl)

$(call handoff_work,$(1))/%_check.txt: $(call handoff_work,$(1))/%_project.txt $(call handoff_work,$(1))/%_handoff.txt scripts/check_handoff_sdc.tcl
	tclsh scripts/check_handoff_sdc.tcl $(1) $$* $(call handoff_out,$(1))/$(1)_$$*.sdc $$(word 1,$$^) $$(word 2,$$^) \
	  $(call handoff_work,$(1))/$$*_handoff.log | tee $$@

# Abstract and Liberty of each corner, one session a corner, from the
# hand-off's functional constraints
$(call handoff_out,$(1))/$(1).lef $(call handoff_out,$(1))/$(1)_SS.lib &: $(call handoff_out,$(1))/$(1)_func.sdc \
  $(call handoff_from,$(1))/9_eco.odb flow/stages/abstract.tcl $(if $(handoff_below_$(1)),$(handoff_below_$(1))/rta_antenna_SS.lib)
	@echo "handoff: $(1) abstract and Liberty at SS"
	@$$(call handoff_run,$(call handoff_work,$(1))/views_SS.log,$$(call handoff_views_env,$(1),SS) $$(PNR) flow/stages/abstract.tcl)

$(call handoff_out,$(1))/$(1)_%.lib: $(call handoff_out,$(1))/$(1)_func.sdc $(call handoff_from,$(1))/9_eco.odb \
  flow/stages/abstract.tcl $(if $(handoff_below_$(1)),$(handoff_below_$(1))/rta_antenna_%.lib)
	@echo "handoff: $(1) Liberty at $$*"
	@$$(call handoff_run,$(call handoff_work,$(1))/views_$$*.log,$$(call handoff_views_env,$(1),$$*) $$(PNR) flow/stages/abstract.tcl)

# the abstract and the Liberty in a parent design of their own
$(call handoff_work,$(1))/readback.txt: $(call handoff_out,$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_out,$(1))/$(1)_$(corner).lib) \
  $(call handoff_out,$(1))/$(1).v $(call handoff_out,$(1))/$(1)_pins.csv scripts/handoff_readback.tcl
	@echo "handoff: $(1) abstract and Liberty read back"
	@$$(call handoff_run,$(call handoff_work,$(1))/readback.log,LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  VIEWS_DIR=$(call handoff_out,$(1)) WORK_DIR=$(call handoff_work,$(1))/readback NETLIST=$(call handoff_out,$(1))/$(1).v \
	  PINS_CSV=$(call handoff_out,$(1))/$(1)_pins.csv SUMMARY_FILE=$$@ $$(OPENROAD) scripts/handoff_readback.tcl)
	@if grep -E '^(\[(WARNING|ERROR)|Error)' $(call handoff_work,$(1))/readback.log; then \
	  echo "handoff: FAIL $(1) abstract or Liberty read back with the messages above"; rm -f $$@; exit 1; fi
	@grep '^handoff_readback:' $(call handoff_work,$(1))/readback.log

# pin order from the routed DEF
$(call handoff_out,$(1))/$(1)_pins.csv $(call handoff_out,$(1))/$(1)_pins.rst &: $(call handoff_out,$(1))/$(1).def scripts/pin_order.py
	$$(PYTHON) scripts/pin_order.py --def $$< --level $(1) --csv $(call handoff_out,$(1))/$(1)_pins.csv \
	  --rst $(call handoff_out,$(1))/$(1)_pins.rst --label "$$(HANDOFF_LABEL)"

# shift-phase plan from the routed netlists, the constraints and the checks
$(call handoff_out,$(1))/$(1)_shift_plan.rst $(call handoff_out,$(1))/$(1)_scan_chains.csv &: $(handoff_netlists_$(1)) \
  $(call handoff_out,$(1))/$(1)_shift.sdc $(call handoff_out,$(1))/$(1)_capture.sdc \
  $(HANDOFF_FROM)/metrics/$(1)/check_skew.txt $(call handoff_from,$(1))/reports/shift_ir.txt scripts/shift_plan.py scripts/trace_chains.py
	$$(PYTHON) scripts/shift_plan.py --level $(1) --models $$(HANDOFF_MODELS) \
	  --shift-sdc $(call handoff_out,$(1))/$(1)_shift.sdc --capture-sdc $(call handoff_out,$(1))/$(1)_capture.sdc \
	  --skew $(HANDOFF_FROM)/metrics/$(1)/check_skew.txt --skew-limit $$(PHASE_SKEW_LIMIT_PS) \
	  --ir $(call handoff_from,$(1))/reports/shift_ir.txt --label "$$(HANDOFF_LABEL)" \
	  --rst $(call handoff_out,$(1))/$(1)_shift_plan.rst --csv $(call handoff_out,$(1))/$(1)_scan_chains.csv $(handoff_netlists_$(1))

# every file, what made it, and the commit
$(call handoff_out,$(1))/manifest.csv: $(call handoff_files,$(1)) $(call handoff_checks,$(1)) scripts/handoff_manifest.py
	$$(PYTHON) scripts/handoff_manifest.py --level $(1) --folder $(call handoff_out,$(1)) --source $(call handoff_from,$(1)) \
	  --commit $$(HANDOFF_COMMIT) --label "$$(HANDOFF_LABEL)" --out $$@
endef

# session settings of the timer and of the views
handoff_sdc_env = LEVEL=$(1) MODE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(call handoff_out,$(1))/$(1).v \
  SPEF_SS=$(call handoff_out,$(1))/$(1)_SS.spef SPEF_FF=$(call handoff_out,$(1))/$(1)_FF.spef \
  $(if $(handoff_below_$(1)),BELOW_VIEWS="$(addprefix $(handoff_below_$(1))/rta_antenna,.lef _SS.lib _FF.lib)")
handoff_views_env = LEVEL=$(1) RESULTS=$(call handoff_from,$(1)) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(call handoff_out,$(1))/$(1)_func.sdc CORNER=$(2) ABSTRACT_STAGE=9_eco VIEWS_DIR=$(call handoff_out,$(1)) \
  VIEWS_SDC=$(call handoff_work,$(1))/views_$(2).sdc $(if $(handoff_below_$(1)),BELOW_VIEWS_DIR=$(handoff_below_$(1)))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Keep each reading's slack, which only pattern rules name.
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(addprefix $(call handoff_work,$(level))/$(mode),_project.txt _handoff.txt)))

HANDOFF_MANIFESTS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_out,$(level))/manifest.csv)

.PHONY: handoff handoff-views handoff-doc

# From build, the levels are routed and checked first, the partition ahead of the top.
handoff:
	@start=$$(date +%s); \
	if [ "$(HANDOFF_FROM)" = build ]; then \
	  $(MAKE) final LEVEL=rta_antenna && $(MAKE) final LEVEL=rta_top && \
	  $(MAKE) check-skew LEVEL=rta_antenna && $(MAKE) check-skew LEVEL=rta_top && \
	  $(MAKE) shift-ir LEVEL=rta_top || exit 1; \
	fi; \
	$(MAKE) handoff-views || exit 1; \
	echo "handoff: $(HANDOFF_DIR) written in $$(( $$(date +%s) - start )) s"

handoff-views: $(HANDOFF_MANIFESTS)
	@for level in $(HANDOFF_LEVELS); do \
	  echo "handoff: $$level"; \
	  cat $(HANDOFF_WORK)/$$level/*_check.txt; \
	  sed 's/^/    readback /' $(HANDOFF_WORK)/$$level/readback.txt; \
	done

# copy the top's pin order and shift-phase plan into the documents
handoff-doc: $(call handoff_out,rta_top)/rta_top_pins.rst $(call handoff_out,rta_top)/rta_top_shift_plan.rst
	cp $(call handoff_out,rta_top)/rta_top_pins.rst doc/pin_order.inc
	cp $(call handoff_out,rta_top)/rta_top_shift_plan.rst doc/shift_plan.inc
