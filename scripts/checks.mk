# Layout metrics of the project's own

# the specification's limits
SLVT_LIMIT_PCT        = 28
HOLD_BUFFER_LIMIT_PCT = 7
PHASE_SKEW_LIMIT_PS   = 120

METRICS     ?= build/metrics
CELLS_DEF   ?= $(RESULTS)/9_eco.def
FLAT_MODES   = func shift capture
FLAT_CORNERS = SS FF
level_spef   = build/$(1)/final/$(1).spef

.PHONY: check-cells spef check-skew flat-timing

# SLVT and hold-buffer shares of the routed level
check-cells: $(CELLS_DEF)
	@mkdir -p $(METRICS)/$(LEVEL)
	$(STAGE_ENV) DEF_FILE=$< LOG_DIR=$(LOGS) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) HOLD_BUFFER_LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) \
	  SUMMARY_FILE=$(METRICS)/$(LEVEL)/check_cells.txt $(OPENROAD) scripts/check_cells.tcl 2>&1 | tee $(METRICS)/$(LEVEL)/check_cells.log

# Parasitics of each routed level, a hand-off view that the skew and flat
# timing read. The top's targets also need the partition's.
spef: $(call level_spef,$(LEVEL))

define spef_rule
$(call level_spef,$(1)): build/$(1)/9_eco.def scripts/write_spef.tcl
	@mkdir -p $$(METRICS)/$(1)
	LEVEL=$(1) RESULTS=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) SPEF_FILE=$$@ $$(PNR) scripts/write_spef.tcl 2>&1 | tee $$(METRICS)/$(1)/spef.log
endef
$(foreach level,rta_antenna rta_top,$(eval $(call spef_rule,$(level))))

# skew within each shift phase, on the flat routed level
check-skew: $(call level_spef,$(LEVEL)) $(if $(filter rta_top,$(LEVEL)),$(call level_spef,rta_antenna))
	@mkdir -p $(METRICS)/$(LEVEL)
	LEVEL=$(LEVEL) RESULTS=build/$(LEVEL) PARTITION_RESULTS=build/rta_antenna PLATFORM_DIR=$(PLATFORM_DIR) \
	  PHASE_SKEW_LIMIT_PS=$(PHASE_SKEW_LIMIT_PS) SUMMARY_FILE=$(METRICS)/$(LEVEL)/check_skew.txt \
	  $(PNR) scripts/check_skew.tcl 2>&1 | tee $(METRICS)/$(LEVEL)/check_skew.log

# Flat setup and hold of the top with every partition copy in place, one
# session a mode and corner. Every session runs, and any miss fails the target.
flat-timing: $(call level_spef,rta_top) $(call level_spef,rta_antenna)
	@mkdir -p $(METRICS)/flat
	@misses=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat-timing: $$mode at $$corner"; \
	    LEVEL=rta_top RESULTS=build/rta_top PARTITION_RESULTS=build/rta_antenna PLATFORM_DIR=$(PLATFORM_DIR) \
	      MODE=$$mode CORNER=$$corner FLAT_DIR=$(METRICS)/flat \
	      $(PNR) scripts/flat_timing.tcl > $(METRICS)/flat/$${mode}_$$corner.log 2>&1 || misses=$$((misses + 1)); \
	    grep -E '^(flat_timing:|flat:|(setup|hold)_(input_|output_)?[wt]ns_ps )' $(METRICS)/flat/$${mode}_$$corner.log \
	      || tail -n 5 $(METRICS)/flat/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$misses -ne 0 ]; then echo "flat-timing: FAIL, $$misses of the sessions missed or did not run"; exit 1; fi; \
	echo "flat-timing: PASS"
