# The project's own checks beside sign-off: scan shift through every chain,
# four-state reset, and the SLVT, clock-gating and utilization shares.
# Each has a -fails twin that must see the check fail on its planted cases.

FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
CHECKS_PLACED := $(CHECKS_DIR)/placed
CHECKS_OPENROAD := timeout 600 openroad -no_init -no_splash -exit

# layout for the shares: the copy of the placed one, or another that is named
# (make check-shares SHARES_SOURCE=build/flow/6_final.def)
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

# the routed netlist, chains traced in the netlist itself
check-scan-shift-routed:
	@[ -s $(FLOW_DIR)/6_final.v ] || { echo "missing $(FLOW_DIR)/6_final.v: run make final"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/routed
	cmp -s $(FLOW_DIR)/6_final.v $(CHECKS_DIR)/routed/6_final.v || cp $(FLOW_DIR)/6_final.v $(CHECKS_DIR)/routed/6_final.v
	scripts/scan_shift.sh $(CHECKS_DIR)/routed/6_final.v trace $(CHECKS_DIR)/scan_routed

check-scan-shift-fails: check-placed-copy
	tests/scan_shift_fails.sh $(CHECKS_PLACED)/3_place.v $(CHECKS_PLACED)/scan_chains.rpt

# four-state reset of the RTL top in the team's simulator
check-reset-x:
	tools/reset_x.sh rtl $(CHECKS_DIR)/reset_x

check-reset-x-fails:
	RESET_X_RUN=tools/reset_x.sh tests/reset_x_fails.sh

check-shares: check-placed-copy
	@[ -s $(SHARES_SOURCE) ] || { echo "missing $(SHARES_SOURCE): run make place"; exit 1; }
	SHARES_DEF=$(SHARES_SOURCE) $(CHECKS_OPENROAD) scripts/shares.tcl > $(CHECKS_DIR)/shares.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECKS_DIR)/shares.log | tail -20; exit 1; }
	@grep '^shares' $(CHECKS_DIR)/shares.log
	@tail -n 1 $(CHECKS_DIR)/shares.log | grep -qx 'shares PASS'

check-shares-fails: check-placed-copy
	SHARES_RUN="$(CHECKS_OPENROAD)" tests/shares_fails.sh $(CHECKS_PLACED)/3_place.def
