# Reuss-WPQ block: build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk

# The layout that the release ships: release 6.0, a new layout of rtl/ made
# by the flow above. The stages in eco/ that made releases 1.1 and 2.1 as
# changes to a routed layout are not part of this build.
RELEASE_DIR := $(FLOW_DIR)
RELEASE_DEF := $(FINAL_DEF)
RELEASE_GDS := $(FINAL_GDS)

# The constraints of releases 3.0 to 6.0 are release 1.1's with the
# crossing bound of release 2.1, whose declared changes therefore also hold
# against release 1.1's views
RELEASE_SDC_CHANGES := eco/release-2.1/sdc_changes.txt

include tools/checks.mk
include formal/formal.mk
include scripts/handoff.mk
include scripts/integration.mk
include scripts/report.mk
include scripts/spares.mk
# the protocol models run outside CI; `make model` fails while their fragment is missing
-include model/model.mk

# the release's sign-off
SIGNOFF_CONFIG := signoff/wpq.toml

# Testbench
# tb/ stays equal to its locked copy. The tests added since are patches in
# bench/, applied in name order to a copy in build/bench/tb, which sign-off
# runs. The copy is made again when the content of a file of tb/ or of a
# patch changes, or a patch is added or removed.
BENCH_DIR := build/bench
BENCH_SOURCES := $(sort $(wildcard tb/*.sv))
BENCH_PATCHES := $(sort $(wildcard bench/*.patch))

.PHONY: function early ci signoff idle-power bench-copy bench-inputs-changed

bench-copy: $(BENCH_DIR)/tb.done

$(BENCH_DIR)/tb.inputs: $(BENCH_SOURCES) $(BENCH_PATCHES) bench-inputs-changed
	@mkdir -p $(BENCH_DIR)
	@new=$@.$$$$.new; sha256sum $(BENCH_SOURCES) $(BENCH_PATCHES) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(BENCH_DIR)/tb.done: $(BENCH_DIR)/tb.inputs
	rm -rf $(BENCH_DIR)/tb $@
	mkdir -p $(BENCH_DIR)/tb
	cp $(BENCH_SOURCES) $(BENCH_DIR)/tb
	for patch in $(BENCH_PATCHES); do \
	  patch -s --fuzz=0 --no-backup-if-mismatch -d $(BENCH_DIR) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# testbench, design rules, coverage and mutants on the release's RTL
function: $(BENCH_DIR)/tb.done
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed layout
early: $(PLACED_DEF) $(BENCH_DIR)/tb.done
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# every check of a landing, with a closing count: the function checks under
# sign-off, the proof of the clock mux, the flow through placement with its own
# checks, equivalence, the early sign-off, the floorplan check and the
# project's scan, reset and share checks, each with its planted faults
ci:
	bash scripts/ci.sh

# The whole sign-off on the shipped layout, and the project's own checks on
# it, the hand-off views and the figures of the documents. The steps that
# read only the layout run beside the sign-off, one at a time, and the ones
# that read its reports after it, with the clock report, which needs 23 GB
# and is kept away from the sign-off's timing. The steps run even when
# sign-off fails.
SIGNOFF_BESIDE := check-scan-shift-routed check-reset-x check-reset-x-fails bench-depth-32 bench-depth-32-fails \
  check-reset-x-routed check-reset-x-routed-fails check-shares-routed check-shares-routed-fails \
  check-spare-reach check-spare-reach-fails views compare-views compare-views-fails \
  check-constraint-table check-constraint-table-fails liberty-compare liberty-compare-fails \
  forwarded-clock forwarded-clock-fails picture cell-kinds cell-kinds-fails
SIGNOFF_AFTER := clock-report idle-power worst-paths worst-paths-fails
SIGNOFF_STEPS := $(SIGNOFF_BESIDE) $(SIGNOFF_AFTER)
SIGNOFF_LOG := build/signoff/wpq.log

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to within 2%
SIGNOFF_FLAGS ?=

signoff: $(RELEASE_DEF) $(RELEASE_GDS) $(BENCH_DIR)/tb.done
	@mkdir -p $(dir $(SIGNOFF_LOG))
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_BESIDE) || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOG); \
	$(MAKE) --no-print-directory -k $(SIGNOFF_AFTER) || status=1; \
	exit $$status

# idle standard-cell power against the whole run's full-load power
IDLE_CONFIG := signoff/wpq_idle.toml
LOAD_REPORT := build/signoff/wpq/report.json
IDLE_REPORT := build/signoff/idle/report.json

idle-power: $(RELEASE_DEF) $(RELEASE_GDS) $(BENCH_DIR)/tb.done
	signoff run $(IDLE_CONFIG) --only power --out build/signoff/idle || true
	python3 scripts/idle_power.py $(LOAD_REPORT) $(IDLE_REPORT)

# the idle-power check on its planted reports
.PHONY: check-idle-power-fails
checks-fail: check-idle-power-fails

check-idle-power-fails:
	bash tests/idle_power_fails.sh
