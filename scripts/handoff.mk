# Hand-off views of the release and, for a release made as an ECO, of its
# base, and the constraint tables of doc/constraints.rst against the SDC of
# each mode that `make views` writes

# An ECO's release is timed with the ECO's copy of the constraints and
# declares its changes to them and the spares it used. The base is always
# timed with constraints/. A release that the flow lays out anew has no base
# (BASE_DIR unset) and uses no spares.
ifeq ($(RELEASE_DIR),$(ECO_DIR))
RELEASE_CONSTRAINTS ?= $(ECO_CONSTRAINTS_DIR)
RELEASE_SDC_CHANGES ?= eco/$(ECO_RELEASE)/sdc_changes.txt
RELEASE_SPARES_USED ?= $(ECO_DIR)/spares_used.txt
else
RELEASE_CONSTRAINTS ?= constraints
RELEASE_SDC_CHANGES ?=
RELEASE_SPARES_USED ?=
endif

# Views
# The GDS, the LEF abstract, the routed netlist and its SPEF, the SDC of each
# mode, and a Liberty model of each mode at each corner, every corner in a
# session of its own. `make views` writes the release's from RELEASE_DIR. For
# an ECO, `make views-base` writes the base's from BASE_DIR, so that the
# release's models are compared with those of the release it replaces, made by
# the same flow in the same build.
VIEW_DIR ?= build/views
BASE_VIEW_DIR ?= build/views_base
VIEW_SESSIONS := shapes SS TT FF

# target, views folder, layout folder, its DEF, its GDS, constraints folder
define view_rules
.PHONY: $(1)

$(1): $(foreach session,$(VIEW_SESSIONS),$(2)/$(session).done) $(5)
	cp $(5) $(2)/wpq.gds
	cp $(3)/6_final.v $(2)/wpq.v
	cp $(3)/6_final.spef $(2)/wpq.spef
	@ls $(2) | grep -v '\.done$$$$'

# The ECO's constraints are copies that make writes, so they are listed when
# the recipe runs.
$(2)/views.inputs: flow/views.tcl $(4) $(wildcard $(6)/*.sdc $(6)/*.tcl) \
  $(if $(filter $(ECO_CONSTRAINTS_DIR),$(6)),$(ECO_DIR)/rtl.done) flow-inputs-changed
	@mkdir -p $(2)/logs
	@new=$$@.$$$$$$$$.new; sha256sum flow/views.tcl $(4) $(6)/*.sdc $(6)/*.tcl > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(2)/%.done: $(2)/views.inputs
	VIEW_CORNER=$$* VIEW_LAYOUT=$(3) VIEW_DIR=$(2) VIEW_CONSTRAINTS=$(6) $(PNR_RUN) flow/views.tcl \
	  > $(2)/logs/views_$$*.log 2>&1 || { tail -20 $(2)/logs/views_$$*.log; exit 1; }
	@touch $$@
endef

$(eval $(call view_rules,views,$(VIEW_DIR),$(RELEASE_DIR),$(RELEASE_DEF),$(RELEASE_GDS),$(RELEASE_CONSTRAINTS)))

ifdef BASE_DIR
BASE_DEF := $(BASE_DIR)/6_final.def
BASE_GDS := $(BASE_DIR)/6_final.gds

$(eval $(call view_rules,views-base,$(BASE_VIEW_DIR),$(BASE_DIR),$(BASE_DEF),$(BASE_GDS),constraints))
endif

# Constraint tables

CONSTRAINT_DOC := doc/constraints.rst
CONSTRAINT_SDC_DIR ?= $(VIEW_DIR)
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
