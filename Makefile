# Reuss-WPQ block: build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

# a later ECO on the released layout is built in a folder of its own
ECO_DIR := build/eco

include tools/tools.mk
include flow/flow.mk

# the layout that the release ships
RELEASE_DIR := $(FLOW_DIR)
RELEASE_DEF := $(FINAL_DEF)
RELEASE_GDS := $(FINAL_GDS)

include eco/eco.mk
include tools/checks.mk
include formal/formal.mk
include scripts/handoff.mk
include scripts/integration.mk
include scripts/report.mk
include scripts/spares.mk
# the protocol models run outside CI; `make model` fails while their fragment is missing
-include model/model.mk

SIGNOFF_CONFIG := signoff/wpq.toml

.PHONY: function early ci signoff idle-power

# testbench, design rules, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed layout
early: $(PLACED_DEF)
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
SIGNOFF_BESIDE := check-scan-shift-routed check-reset-x check-reset-x-fails \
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
