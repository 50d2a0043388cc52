# Formal proofs of the project's own

FORMAL_DIR         = build/formal
ACCUMULATOR_PROOFS = doppler
ACCUMULATOR_CASES  = dropped_carry carry_held short_prefix

.PHONY: accumulator-proof

# The split accumulator against a plain one in the Doppler's configuration,
# then each broken copy in tests/cases, which must give a counterexample.
# Only a proof passes and only a counterexample fails as expected: an
# undecided or broken run stops the target.
accumulator-proof:
	@mkdir -p $(FORMAL_DIR)
	@for task in $(ACCUMULATOR_PROOFS) $(ACCUMULATOR_CASES); do \
	  case " $(ACCUMULATOR_PROOFS) " in *" $$task "*) want=PASS ;; *) want=FAIL ;; esac; \
	  echo "accumulator-proof: $$task, expecting $$want"; \
	  rm -rf $(FORMAL_DIR)/$$task; \
	  ( cd tests/formal && sby -f -d $(abspath $(FORMAL_DIR))/$$task accumulator.sby $$task ) > $(FORMAL_DIR)/$$task.log 2>&1; \
	  got=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/$$task/status 2>/dev/null); \
	  if [ "$$got" != "$$want" ]; then \
	    tail -n 20 $(FORMAL_DIR)/$$task.log; \
	    echo "accumulator-proof: $$task gave $${got:-no result}, expected $$want"; \
	    exit 1; \
	  fi; \
	  grep -E 'summary: (successful proof|  failed assertion)' $(FORMAL_DIR)/$$task.log | sed 's/^.*summary: */    /'; \
	done
	@echo "accumulator-proof: $(words $(ACCUMULATOR_PROOFS)) proved, $(words $(ACCUMULATOR_CASES)) broken copies refuted"
