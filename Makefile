# Reuss-WPQ block: build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

# a later ECO on the released layout is built in a folder of its own
ECO_DIR := build/eco

include tools/tools.mk
include flow/flow.mk

# The layout that the release ships: release 2.1, a metal-only ECO on the
# base, release 2.0's routed layout, whose views the release's are compared
# with
RELEASE_DIR := $(ECO_DIR)
RELEASE_DEF := $(ECO_DIR)/6_final.def
RELEASE_GDS := $(ECO_DIR)/6_final.gds
BASE_DIR := $(FLOW_DIR)

include eco/eco.mk
include tools/checks.mk
include formal/formal.mk
include scripts/handoff.mk
include scripts/integration.mk
include scripts/report.mk
include scripts/spares.mk
# the protocol models run outside CI; `make model` fails while their fragment is missing
-include model/model.mk

# the release's sign-off, and the base's, which the flow's own checks serve
SIGNOFF_CONFIG := signoff/wpq_eco.toml
BASE_SIGNOFF_CONFIG := signoff/wpq.toml

.PHONY: function early ci signoff idle-power

# testbench, design rules, coverage and mutants on the release's RTL
function: $(ECO_DIR)/rtl.done
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the base's placed layout
early: $(PLACED_DEF)
	signoff run $(BASE_SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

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
SIGNOFF_BESIDE := check-scan-shift-routed check-reset-x check-reset-x-fails \
  check-reset-x-routed check-reset-x-routed-fails check-shares-routed check-shares-routed-fails \
  check-spare-reach check-spare-reach-fails views views-base compare-views compare-views-fails \
  compare-sdc compare-sdc-fails compare-liberty-base check-constraint-table check-constraint-table-fails \
  liberty-compare liberty-compare-fails forwarded-clock forwarded-clock-fails picture cell-kinds cell-kinds-fails \
  check-eco-fails
SIGNOFF_AFTER := clock-report idle-power worst-paths worst-paths-fails
SIGNOFF_STEPS := $(SIGNOFF_BESIDE) $(SIGNOFF_AFTER)
SIGNOFF_LOG := build/signoff/wpq.log

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to within 2%
SIGNOFF_FLAGS ?=

signoff: $(RELEASE_DEF) $(RELEASE_GDS)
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

idle-power: $(RELEASE_DEF) $(RELEASE_GDS)
	signoff run $(IDLE_CONFIG) --only power --out build/signoff/idle || true
	python3 scripts/idle_power.py $(LOAD_REPORT) $(IDLE_REPORT)

# the idle-power check on its planted reports
.PHONY: check-idle-power-fails
checks-fail: check-idle-power-fails

check-idle-power-fails:
	bash tests/idle_power_fails.sh
