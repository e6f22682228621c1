# Liberty models of the hand-off views against flat timing of the routed netlist

COMPARE_VIEWS ?= $(or $(VIEW_DIR),build/views)
COMPARE_DIR := $(COMPARE_VIEWS)/liberty_compare
COMPARE_TABLE := $(COMPARE_VIEWS)/liberty_compare.txt
COMPARE_RUN := timeout 1800 sta -threads 2 -no_init -no_splash -exit
COMPARE_SCENES := $(foreach corner,ss tt ff,$(foreach mode,fast slow shift,$(mode)_$(corner)))
COMPARE_PARTS := $(foreach scene,$(COMPARE_SCENES),$(COMPARE_DIR)/$(scene).txt)
COMPARE_INPUTS := scripts/liberty_compare.tcl $(wildcard constraints/*.sdc constraints/*.tcl) \
  $(COMPARE_VIEWS)/wpq.v $(COMPARE_VIEWS)/wpq.spef

.PHONY: liberty-compare liberty-compare-fails

liberty-compare: $(COMPARE_TABLE)
	@cat $<

$(COMPARE_TABLE): $(COMPARE_PARTS)
	@{ printf '%-3s %-6s %-36s %8s %8s %8s %7s %7s\n' '' mode arc model derated flat 'm - f' 'd - f'; \
	  cat $^; } > $@.new
	@mv $@.new $@

# one session a mode and corner; a missing model has no rule and stops make
$(COMPARE_DIR)/%.txt: $(COMPARE_VIEWS)/wpq_%.lib $(COMPARE_INPUTS)
	@mkdir -p $(COMPARE_DIR)
	COMPARE_MODE=$(word 1,$(subst _, ,$*)) COMPARE_CORNER=$(word 2,$(subst _, ,$*)) \
	  COMPARE_VIEWS=$(COMPARE_VIEWS) COMPARE_OUTPUT=$@ \
	  $(COMPARE_RUN) scripts/liberty_compare.tcl > $(COMPARE_DIR)/$*.log 2>&1 \
	  || { grep -v '^Warning' $(COMPARE_DIR)/$*.log | tail -20; exit 1; }

# Planted case: the SLOW model at SS stands in for the FAST one. Its arcs are
# related to ck_b, so the comparison must find no arc against ck_a.
COMPARE_PLANTED := $(COMPARE_DIR)/planted

liberty-compare-fails:
	@mkdir -p $(COMPARE_PLANTED)
	@for file in wpq.v wpq.spef; do \
	  [ -s $(COMPARE_VIEWS)/$$file ] || { echo "missing $(COMPARE_VIEWS)/$$file: run make views"; exit 1; }; \
	  ln -sf $(abspath $(COMPARE_VIEWS))/$$file $(COMPARE_PLANTED)/$$file; \
	done
	@ln -sf $(abspath $(COMPARE_VIEWS))/wpq_slow_ss.lib $(COMPARE_PLANTED)/wpq_fast_ss.lib
	@if COMPARE_MODE=fast COMPARE_CORNER=ss COMPARE_VIEWS=$(COMPARE_PLANTED) COMPARE_OUTPUT=$(COMPARE_PLANTED)/fast_ss.txt \
	  $(COMPARE_RUN) scripts/liberty_compare.tcl > $(COMPARE_PLANTED)/fast_ss.log 2>&1; then \
	  echo "liberty-compare-fails: the SLOW model passed as the FAST one"; exit 1; \
	fi
	@grep -q ' in model' $(COMPARE_PLANTED)/fast_ss.log \
	  || { echo "liberty-compare-fails: failed for another reason"; grep -v '^Warning' $(COMPARE_PLANTED)/fast_ss.log | tail -5; exit 1; }
	@grep '^Error' $(COMPARE_PLANTED)/fast_ss.log | head -1
	@echo "liberty-compare-fails: PASS, the SLOW model in place of the FAST one was refused"

# ck_core_out with one corner loaded, one session a mode and corner
FORWARD_DIR := $(COMPARE_VIEWS)/forwarded_clock
FORWARD_TABLE := $(COMPARE_VIEWS)/forwarded_clock.txt
FORWARD_RUN := timeout 1200 sta -threads 1 -no_init -no_splash -exit
FORWARD_SCENES := $(foreach corner,ss tt ff,$(foreach mode,fast slow,$(mode)_$(corner)))
FORWARD_PARTS := $(foreach scene,$(FORWARD_SCENES),$(FORWARD_DIR)/$(scene).txt)

.PHONY: forwarded-clock forwarded-clock-fails

forwarded-clock: $(FORWARD_TABLE)
	@cat $<

$(FORWARD_TABLE): $(FORWARD_PARTS)
	@cat $^ > $@.new
	@mv $@.new $@

$(FORWARD_DIR)/%.txt: scripts/forwarded_clock.tcl $(COMPARE_INPUTS)
	@mkdir -p $(FORWARD_DIR)
	FORWARD_MODE=$(word 1,$(subst _, ,$*)) FORWARD_CORNER=$(word 2,$(subst _, ,$*)) \
	  FORWARD_VIEWS=$(COMPARE_VIEWS) FORWARD_OUTPUT=$@ \
	  $(FORWARD_RUN) scripts/forwarded_clock.tcl > $(FORWARD_DIR)/$*.log 2>&1 \
	  || { grep -v '^Warning' $(FORWARD_DIR)/$*.log | tail -20; exit 1; }

# Planted case: FAST at TT timed with the SS libraries must miss the TT window
FORWARD_PLANTED := $(FORWARD_DIR)/planted

forwarded-clock-fails:
	@mkdir -p $(FORWARD_PLANTED)
	@if FORWARD_MODE=fast FORWARD_CORNER=tt FORWARD_LIB_CORNER=ss FORWARD_VIEWS=$(COMPARE_VIEWS) \
	  FORWARD_OUTPUT=$(FORWARD_PLANTED)/fast_tt.txt \
	  $(FORWARD_RUN) scripts/forwarded_clock.tcl > $(FORWARD_PLANTED)/fast_tt.log 2>&1; then \
	  echo "forwarded-clock-fails: the SS libraries passed under the TT window"; exit 1; \
	fi
	@grep -q 'outside its window' $(FORWARD_PLANTED)/fast_tt.log \
	  || { echo "forwarded-clock-fails: failed for another reason"; grep -v '^Warning' $(FORWARD_PLANTED)/fast_tt.log | tail -5; exit 1; }
	@grep '^forwarded_clock:' $(FORWARD_PLANTED)/fast_tt.log
	@echo "forwarded-clock-fails: PASS, SS delays under the TT window were refused"

# Release 1.0's views against the shipped ones. Only the sessions that write
# the LEF, SDC and Liberty files are brought up to date, with each layout
# marked old, so that neither the flow nor the ECO can start here and release
# 1.0's GDS is not needed.
VIEWS_REPORT := $(VIEW_DIR)/compare_views.rpt
VIEWS_PLANTED := build/checks/compare_views_planted
VIEWS_PLANTED_PIN := fe_wr_valid
VIEWS_TIMING := $(foreach mode,fast slow shift,wpq_$(mode).sdc $(foreach corner,ss tt ff,wpq_$(mode)_$(corner).lib))

.PHONY: compare-views compare-views-fails

compare-views:
	$(MAKE) --no-print-directory VIEW_LAYOUT=$(FLOW_DIR) VIEW_DIR=$(BASE_VIEW_DIR) -o $(FINAL_DEF) \
	  $(foreach session,$(VIEW_SESSIONS),$(BASE_VIEW_DIR)/$(session).done)
	$(MAKE) --no-print-directory -o $(RELEASE_DEF) $(foreach session,$(VIEW_SESSIONS),$(VIEW_DIR)/$(session).done)
	python3 scripts/compare_views.py $(BASE_VIEW_DIR) $(VIEW_DIR) --report $(VIEWS_REPORT)

# Planted case: one pin of the shipped LEF moved by 8 nm, compared with the
# shipped views. That pin must be the only failure.
compare-views-fails:
	@rm -rf $(VIEWS_PLANTED)
	@mkdir -p $(VIEWS_PLANTED)
	@for file in $(VIEWS_TIMING); do \
	  [ -s $(VIEW_DIR)/$$file ] || { echo "missing $(VIEW_DIR)/$$file: run make views"; exit 1; }; \
	  ln -s $(abspath $(VIEW_DIR))/$$file $(VIEWS_PLANTED)/$$file; \
	done
	awk -v pin=$(VIEWS_PLANTED_PIN) -f tests/cases/views_faults/move_pin.awk $(VIEW_DIR)/wpq.lef > $(VIEWS_PLANTED)/wpq.lef
	@if python3 scripts/compare_views.py $(VIEW_DIR) $(VIEWS_PLANTED) > $(VIEWS_PLANTED)/compare_views.log 2>&1; then \
	  echo "compare-views-fails: the moved pin passed"; exit 1; \
	fi
	@tail -1 $(VIEWS_PLANTED)/compare_views.log | grep -qx 'COMPARE VIEWS FAIL LEF pins changed: $(VIEWS_PLANTED_PIN)' \
	  || { echo "compare-views-fails: failed for another reason"; tail -5 $(VIEWS_PLANTED)/compare_views.log; exit 1; }
	@grep '^  pin $(VIEWS_PLANTED_PIN):' $(VIEWS_PLANTED)/compare_views.log
	@echo "compare-views-fails: PASS, $(VIEWS_PLANTED_PIN) moved by 8 nm was refused"
