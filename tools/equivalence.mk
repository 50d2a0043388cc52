# Equivalence of the last netlist with the RTL

EQUIVALENCE        = eqcheck
EQUIVALENCE_REF    = gatesyn ref
EQUIVALENCE_JOB    = tools/equivalence.yaml
EQUIVALENCE_BUDGET ?= 600
EQUIVALENCE_MEMORY ?= 8

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/ with its inputs in in/.
EQUIVALENCE_DIR ?= $(realpath build)/equivalence/$(LEVEL)
EQUIVALENCE_IN   = $(EQUIVALENCE_DIR)/in

# last netlist of each level, scan ports and clocks
SCAN_OUTPUTS = scan_out
ifeq ($(LEVEL),rta_antenna)
EQUIVALENCE_NETLIST ?= $(RESULTS)/9_eco.v
EQUIVALENCE_CLOCKS   = clk
EQUIVALENCE_JOINS    =
EQUIVALENCE_CONTROLS = on
else
EQUIVALENCE_NETLIST ?= $(RESULTS)/9_eco.v
EQUIVALENCE_CLOCKS   = clk hclk scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3
# The top stitches the first partition's scan_in to its own segment, where
# the RTL has the scan_in ports.
EQUIVALENCE_JOINS    = u_antenna0.scan_in:scan_in
# The control rule, which looks for glitches and crossings, takes one clock
# only, so it is off where there are several.
EQUIVALENCE_CONTROLS = off
endif

# Cells and the SRAM at the slow corner, and the partition's own view at the
# top, where the partition stays a box that is compared at its pins.
# The checker reads them from its own folder, by real paths.
EQUIVALENCE_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [concat [kit_libs SS] [list $$macro_lib]]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh) $(SYNTH_EXTRA_LIBS)
EQUIVALENCE_LIB_PATHS = $(foreach lib,$(EQUIVALENCE_LIBS),$(or $(realpath $(lib)),$(lib)))
EQUIVALENCE_RTL  = $(filter-out $(patsubst %,$(RTL_DIR)/%.sv,$(SYNTH_BLACKBOXES)),$(RTL_FILES))

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))

.PHONY: equivalence
equivalence:
	@test -n "$(realpath build)" || { echo "equivalence: no build folder"; exit 1; }
	@test -f $(EQUIVALENCE_NETLIST) || { echo "equivalence: no netlist $(EQUIVALENCE_NETLIST)"; exit 1; }
	@test -f $(RESULTS)/1_synth.v || { echo "equivalence: no synthesized netlist $(RESULTS)/1_synth.v"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_IN)
	@echo "equivalence: $(LEVEL): synthesis with its inner stages"
	LEVEL=$(LEVEL) RESULTS=$(EQUIVALENCE_IN)/synth THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) \
	  SYNTH_STAGES=$(EQUIVALENCE_IN)/synth/stages SYNTH_TOP=$(LEVEL) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(EQUIVALENCE_DIR)/synth.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/synth.log; exit 1; }
	@# The stages guide the search only if they lead to the flow's own netlist.
	@cmp -s $(EQUIVALENCE_IN)/synth/1_synth.v $(RESULTS)/1_synth.v || \
	  { echo "equivalence: this synthesis differs from $(RESULTS)/1_synth.v, so the flow is behind its sources"; exit 1; }
	@echo "equivalence: $(LEVEL): synthesis gives $(RESULTS)/1_synth.v byte for byte"
	@echo "equivalence: $(LEVEL): reference of the RTL"
	$(EQUIVALENCE_REF) --top $(LEVEL) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(EQUIVALENCE_IN)/ref.findings -o $(EQUIVALENCE_IN)/ref.v $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@echo "equivalence: $(LEVEL): unknown values in the RTL, which the check lets take any value:"
	@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIVALENCE_IN)/ref.findings | sed 's/^/    /' || echo "    none"
ifeq ($(suffix $(EQUIVALENCE_NETLIST)),.def)
	@echo "equivalence: $(LEVEL): netlist of $(EQUIVALENCE_NETLIST)"
	$(STAGE_ENV) DEF_FILE=$(EQUIVALENCE_NETLIST) NETLIST_FILE=$(EQUIVALENCE_IN)/last.v $(PNR) scripts/def_netlist.tcl \
	  > $(EQUIVALENCE_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	tclsh scripts/scan_free_netlist.tcl $(EQUIVALENCE_IN)/last.v $(EQUIVALENCE_IN)/net.v $(addprefix -drop ,$(SCAN_OUTPUTS)) \
	  $(foreach join,$(EQUIVALENCE_JOINS),-join $(subst :, ,$(join)))
else
	tclsh scripts/scan_free_netlist.tcl $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_IN)/net.v $(addprefix -drop ,$(SCAN_OUTPUTS)) \
	  $(foreach join,$(EQUIVALENCE_JOINS),-join $(subst :, ,$(join)))
endif
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@LIBS@|$(call yaml_list,$(EQUIVALENCE_LIB_PATHS))|" -e "s|@CLOCKS@|$(call yaml_list,$(EQUIVALENCE_CLOCKS))|" \
	  -e "s|@CONTROLS@|$(EQUIVALENCE_CONTROLS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
	  -e "s|@MEMORY@|$(EQUIVALENCE_MEMORY)|" $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: $(LEVEL): $(EQUIVALENCE_NETLIST) against the RTL, at most $(EQUIVALENCE_BUDGET) s"
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee checker.log
	@echo "equivalence: $(LEVEL): EQUIVALENT"
