# Simulator runs of the project's own checks

SIM            = poppy sim
SIM_FILES      = tb/rta_tb.f
FOURSTATE_RUNS = powerup reset_core reset_fabric
CORE_PERIOD_NS = 0.678168

.PHONY: fourstate

# Every reset alone, in four states: the bench fails on any control output
# that is unknown after a reset has acted.
fourstate:
	@mkdir -p build/fourstate
	@for run in $(FOURSTATE_RUNS); do \
	  echo "fourstate: $$run"; \
	  $(SIM) -f $(SIM_FILES) --top rta_tb --seed 1 +test=$$run +seed=1 +period_ns=$(CORE_PERIOD_NS) \
	    > build/fourstate/$$run.log 2>&1 || { tail -n 20 build/fourstate/$$run.log; echo "fourstate: $$run FAILED"; exit 1; }; \
	  tail -n 1 build/fourstate/$$run.log; \
	done
	@echo "fourstate: every run passed"

# Scan shift and capture on the routed netlist of LEVEL. The kit has cell
# models for RVT only, so the LVT and SLVT cells get renamed copies.
SCAN_DIR        = build/scan-sim/$(LEVEL)
SCAN_CELLS      = build/scan-sim/cells
SCAN_KIT        = $(PLATFORM_DIR)/verilog/stdcell
SCAN_GROUPS     = AO INVBUF OA SEQ SIMPLE
SCAN_PATTERNS   = 8
SCAN_SEED       = 1
SCAN_THREADS    = 2
SCAN_NETLISTS_rta_antenna = build/rta_antenna/8_route.v
SCAN_NETLISTS_rta_top     = build/rta_top/8_route.v build/rta_antenna/8_route.v
SCAN_DEFINES_rta_top      = +define+SCAN_TOP
SCAN_NETLISTS   = $(SCAN_NETLISTS_$(LEVEL))

.PHONY: scan-sim

scan-sim:
	@for netlist in $(SCAN_NETLISTS); do \
	  test -f $$netlist || { echo "scan-sim: $$netlist is missing, so $(LEVEL) cannot be simulated"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR) $(SCAN_CELLS)
	@for group in $(SCAN_GROUPS); do \
	  model=$$(ls $(SCAN_KIT)/asap7sc7p5t_$${group}_RVT_*.v) || exit 1; \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_CELLS)/$${group}_$$vt.v; done; \
	done
	$(PYTHON) scripts/trace_chains.py --top $(LEVEL) --models $(SCAN_KIT) --out $(SCAN_DIR) $(SCAN_NETLISTS)
	@start=$$(date +%s); \
	$(SIM) $(foreach group,$(SCAN_GROUPS),$(SCAN_KIT)/asap7sc7p5t_$(group)_RVT_*.v) \
	  $(foreach group,$(SCAN_GROUPS),$(SCAN_CELLS)/$(group)_L.v $(SCAN_CELLS)/$(group)_SL.v) \
	  tb/fakeram_256x128.sv $(SCAN_NETLISTS) tb/scan/scan_tb.sv \
	  --top scan_tb -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) -I $(SCAN_DIR) $(SCAN_DEFINES_$(LEVEL)) \
	  +chains=$(SCAN_DIR)/chains.txt +patterns=$(SCAN_PATTERNS) +seed=$(SCAN_SEED) 2>&1 | tee $(SCAN_DIR)/scan.log \
	  || { echo "scan-sim: $(LEVEL) FAILED"; exit 1; }; \
	echo "scan-sim: $(LEVEL) passed in $$(( $$(date +%s) - start )) s"
