# Figures of the signed-off layout for the documents: its picture, its cells
# by kind and the worst paths of sign-off's timing reports

FLOW_DIR ?= build/flow
REPORT_DIR ?= build/report
REPORT_THREADS ?= 2
REPORT_OPENROAD := timeout 900 openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)
# The shipped layout, its placement and the synthesis that names its cells.
# After an ECO the cells keep the names of the base layout's synthesis,
# because the ECO's own synthesis numbers the gates anew.
SIGNOFF_DEF ?= $(RELEASE_DEF)
PLACED_LAYOUT ?= $(FLOW_DIR)/3_place.def
KINDS_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
SIGNOFF_TIMING ?= build/signoff/wpq/timing
SIGNOFF_PARASITICS ?= build/signoff/wpq/parasitics
SIGNOFF_PICTURE := doc/images/wpq_signoff.png
# the spares that the release's ECO used, marked apart from the others
PICTURE_SPARES_USED ?= $(RELEASE_SPARES_USED)

.PHONY: picture picture-signoff cell-kinds worst-paths cell-kinds-fails worst-paths-fails report-def-changed

# The layout files are named in the recipes only. As prerequisites they would
# pull in the flow's stages, which rebuild the layout whenever an input of
# synthesis changes.
$(REPORT_DIR)/signoff_def.sha256: report-def-changed
	@[ -s $(SIGNOFF_DEF) ] || { echo "missing $(SIGNOFF_DEF): run make final"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@sha256sum $(SIGNOFF_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Picture
# flow/flow.mk has a picture target of its own, the placed layout, whose
# prerequisites are the flow's stages. picture-signoff draws this one alone.
# The PNG is written without its text and time chunks, which would otherwise
# carry the time of each run into an unchanged picture.
picture: picture-signoff

picture-signoff: $(SIGNOFF_PICTURE)

$(SIGNOFF_PICTURE): $(REPORT_DIR)/signoff_def.sha256 flow/picture_signoff.tcl $(PICTURE_SPARES_USED)
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(SIGNOFF_DEF) PICTURE_SPARES_USED=$(PICTURE_SPARES_USED) PICTURE_LAYERS="M4 M5 M6 M7" PICTURE_WIDTH=830 \
	  PICTURE_PNG=$(REPORT_DIR)/wpq_signoff_full.png \
	  $(PICTURE_RUN) -threads $(REPORT_THREADS) flow/picture_signoff.tcl > $(REPORT_DIR)/picture_signoff.log 2>&1 \
	  || { grep -v '^\[INFO' $(REPORT_DIR)/picture_signoff.log | tail -20; exit 1; }
	$(PICTURE_SHRINK) $(REPORT_DIR)/wpq_signoff_full.png -colors 56 -strip -define png:exclude-chunks=date,time $@

# Cells by kind
cell-kinds:
	@for file in $(SIGNOFF_DEF) $(PLACED_LAYOUT) $(KINDS_SYNTH_NETLIST); do \
	  [ -s $$file ] || { echo "missing $$file"; exit 1; }; \
	done
	@mkdir -p $(REPORT_DIR)
	KINDS_DEF=$(SIGNOFF_DEF) KINDS_PLACED_DEF=$(PLACED_LAYOUT) KINDS_NETLIST=$(KINDS_SYNTH_NETLIST) KINDS_REPORT=$(REPORT_DIR)/cell_kinds.rpt \
	  $(REPORT_OPENROAD) scripts/cell_kinds.tcl > $(REPORT_DIR)/cell_kinds.log 2>&1 \
	  || { grep -v '^\[INFO' $(REPORT_DIR)/cell_kinds.log | tail -20; exit 1; }
	@grep '^cell_kinds' $(REPORT_DIR)/cell_kinds.log
	@cat $(REPORT_DIR)/cell_kinds.rpt

# Planted cases: the layout's first hold cell renamed to a name that no kind
# takes, and its first NAND2 renamed as a hold cell. Each must stop the count.
KINDS_FAULTS := $(REPORT_DIR)/faults

cell-kinds-fails:
	@mkdir -p $(KINDS_FAULTS)
	@hold=$$(grep -o -m1 '^ *- hold[A-Za-z0-9_]* ' $(SIGNOFF_DEF) | tr -d ' -'); \
	  gate=$$(grep -o -m1 '^ *- [A-Za-z0-9_]* NAND2' $(SIGNOFF_DEF) | sed 's/^ *- //; s/ NAND2$$//'); \
	  [ -n "$$hold" ] || { echo "no hold cell in $(SIGNOFF_DEF)"; exit 1; }; \
	  [ -n "$$gate" ] || { echo "no NAND2 with a plain name in $(SIGNOFF_DEF)"; exit 1; }; \
	  for case in $$hold:stray_$$hold $$gate:hold_$$gate; do \
	    from=$${case%%:*}; to=$${case#*:}; echo "cell-kinds-fails: $$from renamed $$to"; \
	    sed "s/\b$$from\b/$$to/g" $(SIGNOFF_DEF) > $(KINDS_FAULTS)/renamed.def; \
	    KINDS_DEF=$(KINDS_FAULTS)/renamed.def KINDS_PLACED_DEF=$(PLACED_LAYOUT) KINDS_NETLIST=$(KINDS_SYNTH_NETLIST) \
	      KINDS_REPORT=$(KINDS_FAULTS)/cell_kinds_$$to.rpt $(REPORT_OPENROAD) scripts/cell_kinds.tcl \
	      > $(KINDS_FAULTS)/cell_kinds_$$to.log 2>&1; \
	    status=$$?; grep '^cell_kinds' $(KINDS_FAULTS)/cell_kinds_$$to.log; \
	    [ $$status -ne 0 ] && grep -q "^cell_kinds FAIL 1 cells of no kind, such as $$to " $(KINDS_FAULTS)/cell_kinds_$$to.log \
	      || { echo "cell_kinds did not fail on $$to"; exit 1; }; \
	  done
	@rm -f $(KINDS_FAULTS)/renamed.def
	@echo "cell_kinds failed on both planted cells, as it must"

# Worst paths
worst-paths:
	@mkdir -p $(REPORT_DIR)
	timeout 900 python3 scripts/worst_paths.py $(SIGNOFF_TIMING) --parasitics $(SIGNOFF_PARASITICS) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --output $(REPORT_DIR)/worst_paths.txt

# Timing folders without SHIFT, and without FAST at FF, must fail
worst-paths-fails:
	@rm -rf $(REPORT_DIR)/faults/timing_* && mkdir -p $(REPORT_DIR)/faults/timing_no_shift $(REPORT_DIR)/faults/timing_no_ff/FAST
	ln -s $(abspath $(SIGNOFF_TIMING))/FAST $(abspath $(SIGNOFF_TIMING))/SLOW $(REPORT_DIR)/faults/timing_no_shift/
	ln -s $(abspath $(SIGNOFF_TIMING))/SLOW $(abspath $(SIGNOFF_TIMING))/SHIFT $(REPORT_DIR)/faults/timing_no_ff/
	ln -s $(abspath $(SIGNOFF_TIMING))/FAST/SS $(REPORT_DIR)/faults/timing_no_ff/FAST/SS
	@for case in no_shift:'no SHIFT SS timing' no_ff:'no FAST FF timing'; do \
	  folder=$${case%%:*}; message=$${case#*:}; \
	  python3 scripts/worst_paths.py $(REPORT_DIR)/faults/timing_$$folder > $(REPORT_DIR)/faults/worst_paths_$$folder.log 2>&1; \
	  status=$$?; cat $(REPORT_DIR)/faults/worst_paths_$$folder.log; \
	  [ $$status -ne 0 ] && grep -q "^worst_paths FAIL $$message" $(REPORT_DIR)/faults/worst_paths_$$folder.log \
	    || { echo "worst_paths did not fail without $$folder"; exit 1; }; \
	done
	@echo "worst_paths failed on each missing mode and corner, as it must"
