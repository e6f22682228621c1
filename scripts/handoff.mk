# Checks of the hand-off views: the constraint tables of doc/constraints.rst
# against the SDC of each mode that `make views` writes

CONSTRAINT_DOC := doc/constraints.rst
CONSTRAINT_SDC_DIR ?= build/views
CONSTRAINT_TABLE_DIR ?= build/constraint_table
CONSTRAINT_SDC := $(foreach mode,fast slow shift,$(CONSTRAINT_SDC_DIR)/wpq_$(mode).sdc)

.PHONY: check-constraint-table check-constraint-table-fails

# The views are not rebuilt here, so a missing SDC fails.
check-constraint-table:
	@for file in $(CONSTRAINT_SDC); do \
	  [ -s $$file ] || { echo "missing $$file: run make views"; exit 1; }; \
	done
	python3 scripts/constraint_table.py $(CONSTRAINT_DOC) $(CONSTRAINT_SDC)

check-constraint-table-fails:
	bash tests/constraint_table_fails.sh $(CONSTRAINT_DOC) $(CONSTRAINT_SDC_DIR) $(CONSTRAINT_TABLE_DIR)
