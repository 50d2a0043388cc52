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
