# Reuss-WPQ block: build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
# the protocol models run outside CI; `make model` fails while their fragment is missing
-include model/model.mk

SIGNOFF_CONFIG := signoff/wpq.toml

.PHONY: function early ci signoff

# testbench, design rules and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# every check of a landing, with a closing count: the function checks under
# sign-off, the flow through placement with its own checks, equivalence, the
# early sign-off, the floorplan check and the project's scan, reset and share
# checks, each with its planted faults
ci:
	bash scripts/ci.sh

# the whole sign-off on the finished layout, then the project's own checks
signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory checks clock-report
