# The project's own checks beside sign-off: scan shift through every chain,
# four-state reset, and the SLVT, clock-gating and utilization shares.
# Each has a -fails twin that must see the check fail on its planted cases.

FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
CHECKS_PLACED := $(CHECKS_DIR)/placed
CHECKS_OPENROAD := timeout 600 openroad -no_init -no_splash -exit

# layout for the shares: the copy of the placed one, or another that is named
# (make check-shares SHARES_SOURCE=build/flow/6_final.def), which needs no
# placement
SHARES_SOURCE ?= $(CHECKS_PLACED)/3_place.def

.PHONY: checks checks-fail check-placed-copy check-scan-shift check-scan-shift-fails \
  check-scan-shift-routed check-reset-x check-reset-x-fails check-shares check-shares-fails

checks: check-scan-shift check-reset-x check-shares

checks-fail: check-scan-shift-fails check-reset-x-fails check-shares-fails

# A copy of the placed netlist and its chain report, taken together, so that a
# later placement can't change them under a running check. A file is copied
# only when it differs, so checks that run side by side keep theirs. Missing
# files fail.
check-placed-copy:
	@for file in $(FLOW_DIR)/3_place.v $(FLOW_DIR)/scan_chains.rpt $(FLOW_DIR)/3_place.def; do \
	  [ -s $$file ] || { echo "missing $$file: run make place"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_PLACED)
	@for file in 3_place.v scan_chains.rpt 3_place.def; do \
	  cmp -s $(FLOW_DIR)/$$file $(CHECKS_PLACED)/$$file || cp $(FLOW_DIR)/$$file $(CHECKS_PLACED)/$$file; \
	done
	@cd $(CHECKS_PLACED) && sha256sum 3_place.v scan_chains.rpt 3_place.def | tee SHA256

check-scan-shift: check-placed-copy
	scripts/scan_shift.sh $(CHECKS_PLACED)/3_place.v $(CHECKS_PLACED)/scan_chains.rpt $(CHECKS_DIR)/scan

# the shipped routed netlist, or another that is named, chains traced in the
# netlist itself
SCAN_ROUTED_NETLIST ?= $(RELEASE_DIR)/6_final.v

check-scan-shift-routed:
	@[ -s $(SCAN_ROUTED_NETLIST) ] || { echo "missing $(SCAN_ROUTED_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/routed
	cmp -s $(SCAN_ROUTED_NETLIST) $(CHECKS_DIR)/routed/wpq.v || cp $(SCAN_ROUTED_NETLIST) $(CHECKS_DIR)/routed/wpq.v
	scripts/scan_shift.sh $(CHECKS_DIR)/routed/wpq.v trace $(CHECKS_DIR)/scan_routed

check-scan-shift-fails: check-placed-copy
	tests/scan_shift_fails.sh $(CHECKS_PLACED)/3_place.v $(CHECKS_PLACED)/scan_chains.rpt

# Four-state reset of the release's RTL top in the team's simulator, and the
# planted cases on copies of it. RESET_X_RTL names another folder of RTL.
RESET_X_RTL ?= rtl
RESET_X_CASES := tests/cases/reset_faults tests/cases/reset_x_window

check-reset-x:
	tools/reset_x.sh $(RESET_X_RTL) $(CHECKS_DIR)/reset_x

check-reset-x-fails:
	RESET_X_RUN=tools/reset_x.sh tests/reset_x_fails.sh $(CHECKS_DIR)/reset_fault $(RESET_X_RTL) $(RESET_X_CASES)

# The same bench on a netlist: the routed one of the release (RELEASE_DIR)
# unless another is named (make check-reset-x-routed
# RESET_X_NETLIST=build/synth/wpq.v checks synthesis). Its failing twin is
# rtl/ with the pslverr flop's reset taken out, synthesized as the flow's
# netlist is.
RESET_X_NETLIST ?= $(RELEASE_DIR)/6_final.v
RESET_TWIN_DIR := $(CHECKS_DIR)/reset_twin
RESET_TWIN_PATCH := tests/cases/reset_faults/apb_pslverr_no_reset.patch
RESET_TWIN_NETLIST := $(RESET_TWIN_DIR)/synth/wpq.v

.PHONY: check-reset-x-routed check-reset-x-routed-fails reset-twin-synth

check-reset-x-routed:
	tools/reset_x_gates.sh $(RESET_X_NETLIST) $(CHECKS_DIR)/reset_x_routed

$(RESET_TWIN_DIR)/synth.inputs: $(RTL_SOURCES) $(RESET_TWIN_PATCH) tools/synth.tcl $(wildcard constraints/*.sdc constraints/*.tcl) flow-inputs-changed
	@mkdir -p $(RESET_TWIN_DIR)
	@new=$@.$$$$.new; sha256sum $(RTL_SOURCES) $(RESET_TWIN_PATCH) tools/synth.tcl $(wildcard constraints/*.sdc constraints/*.tcl) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RESET_TWIN_NETLIST): $(RESET_TWIN_DIR)/synth.inputs
	rm -rf $(RESET_TWIN_DIR)/rtl $(RESET_TWIN_DIR)/synth
	mkdir -p $(RESET_TWIN_DIR)/rtl $(RESET_TWIN_DIR)/synth/hints
	cp $(RTL_SOURCES) $(RESET_TWIN_DIR)/rtl
	patch -s --fuzz=0 -d $(RESET_TWIN_DIR) -p1 < $(RESET_TWIN_PATCH)
	$(SYNTH) --run-record $(RESET_TWIN_DIR)/synth/run.json tools/synth.tcl $@ $(RESET_TWIN_DIR)/synth/hints $(RESET_TWIN_DIR)/synth \
	  default $(TOOL_THREADS) $(SYNTH_SDC) $(addprefix $(RESET_TWIN_DIR)/rtl/,$(notdir $(RTL_SOURCES))) 2> $(RESET_TWIN_DIR)/synth/synth.log \
	  || { tail -20 $(RESET_TWIN_DIR)/synth/synth.log; exit 1; }

reset-twin-synth: $(RESET_TWIN_NETLIST)

check-reset-x-routed-fails: $(RESET_TWIN_NETLIST)
	RESET_X_RUN=tools/reset_x_gates.sh tests/reset_x_base_fails.sh $(RESET_TWIN_NETLIST) $(RESET_TWIN_DIR)/check

# the placed copy is taken only when the shares read it
SHARES_COPY := $(if $(filter $(CHECKS_PLACED)/%,$(SHARES_SOURCE)),check-placed-copy)

check-shares: $(SHARES_COPY)
	@[ -s $(SHARES_SOURCE) ] || { echo "missing $(SHARES_SOURCE)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	SHARES_DEF=$(SHARES_SOURCE) $(CHECKS_OPENROAD) scripts/shares.tcl > $(CHECKS_DIR)/shares.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECKS_DIR)/shares.log | tail -20; exit 1; }
	@grep '^shares' $(CHECKS_DIR)/shares.log
	@tail -n 1 $(CHECKS_DIR)/shares.log | grep -qx 'shares PASS'

check-shares-fails: $(SHARES_COPY)
	@[ -s $(SHARES_SOURCE) ] || { echo "missing $(SHARES_SOURCE)"; exit 1; }
	SHARES_RUN="$(CHECKS_OPENROAD)" tests/shares_fails.sh $(SHARES_SOURCE)

# the shares of the shipped layout, and their planted cases on it
.PHONY: check-shares-routed check-shares-routed-fails

check-shares-routed:
	@$(MAKE) --no-print-directory check-shares SHARES_SOURCE=$(RELEASE_DEF)

check-shares-routed-fails:
	@$(MAKE) --no-print-directory check-shares-fails SHARES_SOURCE=$(RELEASE_DEF)

# The bench's deep stream and workload at DRAIN_DEPTH 32, and its planted case:
# the drain scheduler without its look-ahead, with the drain clock off in the
# allocation cycle that starts a burst, as in release 4.0, which loses a
# drain slot in the deep stream. With the burst's first pick on time the
# stream takes another course, where the scheduler alone loses none. The
# case counts as caught only when the bench itself fails.
BENCH_DEPTH_TESTS := drain_stream_deep workload
BENCH_DEPTH_FAULT := tests/cases/drain_faults/wpq_drain_sched_no_lookahead.sv
BENCH_DEPTH_FAULT_PATCH := tests/cases/drain_faults/late_burst_start.patch

.PHONY: bench-depth-32 bench-depth-32-fails

bench-depth-32: bench-copy
	tools/bench_depth.sh rtl $(BENCH_DIR)/tb $(CHECKS_DIR)/bench_depth_32 $(BENCH_DEPTH_TESTS)

bench-depth-32-fails: bench-copy
	rm -rf $(CHECKS_DIR)/bench_depth_fault
	mkdir -p $(CHECKS_DIR)/bench_depth_fault/rtl
	cp $(RTL_SOURCES) $(CHECKS_DIR)/bench_depth_fault/rtl
	cp $(BENCH_DEPTH_FAULT) $(CHECKS_DIR)/bench_depth_fault/rtl/wpq_drain_sched.sv
	patch -s --fuzz=0 -d $(CHECKS_DIR)/bench_depth_fault -p1 < $(BENCH_DEPTH_FAULT_PATCH)
	@if tools/bench_depth.sh $(CHECKS_DIR)/bench_depth_fault/rtl $(BENCH_DIR)/tb $(CHECKS_DIR)/bench_depth_fault/run drain_stream_deep; then \
	  echo "planted case $(BENCH_DEPTH_FAULT) was not caught"; exit 1; \
	elif ! tail -n 3 $(CHECKS_DIR)/bench_depth_fault/run/drain_stream_deep.log | grep -q '^BENCH FAIL'; then \
	  echo "planted case $(BENCH_DEPTH_FAULT) did not run through the bench"; exit 1; \
	else \
	  echo "planted case $(BENCH_DEPTH_FAULT) caught"; \
	fi
