# Tools of the flow and their command lines

SYNTH := gatesyn
EQCHECK := eqcheck
PNR := laypnr
SIM := poppy
TOOL_THREADS := 6

RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# The RTL's own DRAIN_DEPTH is built unless a trial names another.
DRAIN_DEPTH ?= default

# synthesis at the slow corner, timed in FAST, whose clock is the shorter
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wpq.v
SYNTH_HINTS := $(SYNTH_DIR)/hints
SYNTH_SDC := constraints/wpq_fast.sdc
SYNTH_INPUTS := tools/synth.tcl $(RTL_SOURCES) $(wildcard constraints/*.sdc constraints/*.tcl) $(SYNTH_DIR)/drain_depth

.PHONY: synth equivalence tools-present synth-parameters

synth: $(SYNTH_NETLIST)

# rewritten only when the trial's DRAIN_DEPTH differs from the last build's;
# the temporary file is the make's own, since checks run side by side
$(SYNTH_DIR)/drain_depth: synth-parameters
	@mkdir -p $(SYNTH_DIR)
	@new=$@.$$$$.new; echo $(DRAIN_DEPTH) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# rerun when the content of an input changes, not its date
$(SYNTH_DIR)/synth.inputs: $(SYNTH_INPUTS) synth-parameters
	@mkdir -p $(SYNTH_DIR)
	@new=$@.$$$$.new; sha256sum $(SYNTH_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_HINTS)
	mkdir -p $(SYNTH_DIR) $(SYNTH_HINTS)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $@ $(SYNTH_HINTS) $(SYNTH_DIR) \
	  $(DRAIN_DEPTH) $(TOOL_THREADS) $(SYNTH_SDC) $(RTL_SOURCES) 2> $(SYNTH_DIR)/synth.log \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

# equivalence of the flow's last netlist, or of synthesis before the flow has run
EQ_NETLIST ?= $(firstword $(wildcard build/flow/3_place.v) $(SYNTH_NETLIST))

equivalence: $(SYNTH_NETLIST)
	EQCHECK=$(EQCHECK) SYNTH=$(SYNTH) bash tools/eqcheck.sh $(EQ_NETLIST) $(SYNTH_HINTS) build/eqcheck \
	  $(DRAIN_DEPTH) $(TOOL_THREADS) $(RTL_SOURCES)

tools-present:
	@for tool in $(SYNTH) $(EQCHECK) $(PNR) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Synthesis of an ECO's RTL, the frozen RTL with the patches of eco/ applied,
# only where the Makefile names an ECO folder and includes eco/eco.mk
ifdef ECO_DIR
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/wpq.v
ECO_SYNTH_HINTS := $(ECO_SYNTH_DIR)/hints

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_DIR)/rtl.inputs tools/synth.tcl synth-parameters
	@$(MAKE) --no-print-directory $(ECO_DIR)/rtl.done
	@mkdir -p $(ECO_SYNTH_DIR)
	@new=$@.$$$$.new; sha256sum tools/synth.tcl $(ECO_RTL_DIR)/*.sv $(ECO_CONSTRAINTS_DIR)/*.sdc $(ECO_CONSTRAINTS_DIR)/*.tcl > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	rm -rf $(ECO_SYNTH_HINTS)
	mkdir -p $(ECO_SYNTH_HINTS)
	$(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $@ $(ECO_SYNTH_HINTS) $(ECO_SYNTH_DIR) \
	  default $(TOOL_THREADS) $(ECO_CONSTRAINTS_DIR)/$(notdir $(SYNTH_SDC)) $(sort $(wildcard $(ECO_RTL_DIR)/*.sv)) 2> $(ECO_SYNTH_DIR)/synth.log \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(ECO_SYNTH_DIR)/synth.log
endif
