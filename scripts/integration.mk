# Liberty models of the hand-off views against flat timing of the routed netlist

COMPARE_VIEWS ?= $(or $(VIEW_DIR),build/views)
COMPARE_DIR := $(COMPARE_VIEWS)/liberty_compare
COMPARE_TABLE := $(COMPARE_VIEWS)/liberty_compare.txt
COMPARE_RUN := timeout 1800 sta -threads 2 -no_init -no_splash -exit
COMPARE_SCENES := $(foreach corner,ss tt ff,$(foreach mode,fast slow shift,$(mode)_$(corner)))
COMPARE_PARTS := $(foreach scene,$(COMPARE_SCENES),$(COMPARE_DIR)/$(scene).txt)
# the constraints that the views were written with
COMPARE_CONSTRAINTS ?= $(RELEASE_CONSTRAINTS)
COMPARE_INPUTS := scripts/liberty_compare.tcl $(wildcard $(COMPARE_CONSTRAINTS)/*.sdc $(COMPARE_CONSTRAINTS)/*.tcl) \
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
	  COMPARE_VIEWS=$(COMPARE_VIEWS) COMPARE_CONSTRAINTS=$(COMPARE_CONSTRAINTS) COMPARE_OUTPUT=$@ \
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
	@if COMPARE_MODE=fast COMPARE_CORNER=ss COMPARE_VIEWS=$(COMPARE_PLANTED) COMPARE_CONSTRAINTS=$(COMPARE_CONSTRAINTS) \
	  COMPARE_OUTPUT=$(COMPARE_PLANTED)/fast_ss.txt \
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
	  FORWARD_VIEWS=$(COMPARE_VIEWS) FORWARD_CONSTRAINTS=$(COMPARE_CONSTRAINTS) FORWARD_OUTPUT=$@ \
	  $(FORWARD_RUN) scripts/forwarded_clock.tcl > $(FORWARD_DIR)/$*.log 2>&1 \
	  || { grep -v '^Warning' $(FORWARD_DIR)/$*.log | tail -20; exit 1; }

# Planted case: FAST at TT timed with the SS libraries must miss the TT window
FORWARD_PLANTED := $(FORWARD_DIR)/planted

forwarded-clock-fails:
	@mkdir -p $(FORWARD_PLANTED)
	@if FORWARD_MODE=fast FORWARD_CORNER=tt FORWARD_LIB_CORNER=ss FORWARD_VIEWS=$(COMPARE_VIEWS) \
	  FORWARD_CONSTRAINTS=$(COMPARE_CONSTRAINTS) \
	  FORWARD_OUTPUT=$(FORWARD_PLANTED)/fast_tt.txt \
	  $(FORWARD_RUN) scripts/forwarded_clock.tcl > $(FORWARD_PLANTED)/fast_tt.log 2>&1; then \
	  echo "forwarded-clock-fails: the SS libraries passed under the TT window"; exit 1; \
	fi
	@grep -q 'outside its window' $(FORWARD_PLANTED)/fast_tt.log \
	  || { echo "forwarded-clock-fails: failed for another reason"; grep -v '^Warning' $(FORWARD_PLANTED)/fast_tt.log | tail -5; exit 1; }
	@grep '^forwarded_clock:' $(FORWARD_PLANTED)/fast_tt.log
	@echo "forwarded-clock-fails: PASS, SS delays under the TT window were refused"

# LEF abstract against release 1.1's, which is committed in views/ with a
# note of its generator, so that no other commit is built here. The views'
# shapes session is brought up to date with the layout marked old.
VIEWS_REFERENCE := views/release-1.1/wpq.lef
VIEWS_REPORT := $(VIEW_DIR)/compare_views.rpt
VIEWS_PLANTED := build/checks/compare_views_planted
VIEWS_PLANTED_PIN := fe_wr_valid

.PHONY: compare-views compare-views-fails compare-liberty-release-1.1

compare-views:
	$(MAKE) --no-print-directory -o $(RELEASE_DEF) $(VIEW_DIR)/shapes.done
	python3 scripts/compare_views.py lef $(VIEWS_REFERENCE) $(VIEW_DIR)/wpq.lef --report $(VIEWS_REPORT)

# Planted cases on the reference: one pin moved by 8 nm must be the only
# failure, two signal pins exchanged in the file must fail on their order, and
# the supply pins exchanged must pass.
compare-views-fails:
	@rm -rf $(VIEWS_PLANTED)
	@mkdir -p $(VIEWS_PLANTED)
	awk -v pin=$(VIEWS_PLANTED_PIN) -f tests/cases/views_faults/move_pin.awk $(VIEWS_REFERENCE) > $(VIEWS_PLANTED)/moved_pin.lef
	python3 tests/cases/views_faults/swap_pins.py $(VIEWS_REFERENCE) signal $(VIEWS_PLANTED)/signal_order.lef
	python3 tests/cases/views_faults/swap_pins.py $(VIEWS_REFERENCE) supply $(VIEWS_PLANTED)/supply_order.lef
	@if python3 scripts/compare_views.py lef $(VIEWS_REFERENCE) $(VIEWS_PLANTED)/moved_pin.lef > $(VIEWS_PLANTED)/moved_pin.log 2>&1; then \
	  echo "compare-views-fails: the moved pin passed"; exit 1; \
	fi
	@tail -1 $(VIEWS_PLANTED)/moved_pin.log | grep -qx 'COMPARE LEF FAIL pins changed: $(VIEWS_PLANTED_PIN)' \
	  || { echo "compare-views-fails: the moved pin failed for another reason"; tail -5 $(VIEWS_PLANTED)/moved_pin.log; exit 1; }
	@grep '^  pin $(VIEWS_PLANTED_PIN):' $(VIEWS_PLANTED)/moved_pin.log
	@if python3 scripts/compare_views.py lef $(VIEWS_REFERENCE) $(VIEWS_PLANTED)/signal_order.lef > $(VIEWS_PLANTED)/signal_order.log 2>&1; then \
	  echo "compare-views-fails: the exchanged signal pins passed"; exit 1; \
	fi
	@tail -1 $(VIEWS_PLANTED)/signal_order.log | grep -q '^COMPARE LEF FAIL signal pin order differs from ' \
	  || { echo "compare-views-fails: the exchanged signal pins failed for another reason"; tail -5 $(VIEWS_PLANTED)/signal_order.log; exit 1; }
	@grep '^LEF: signal pin order' $(VIEWS_PLANTED)/signal_order.log
	@python3 scripts/compare_views.py lef $(VIEWS_REFERENCE) $(VIEWS_PLANTED)/supply_order.lef > $(VIEWS_PLANTED)/supply_order.log 2>&1 \
	  || { echo "compare-views-fails: the exchanged supply pins failed"; tail -5 $(VIEWS_PLANTED)/supply_order.log; exit 1; }
	@grep '^LEF: supply pins' $(VIEWS_PLANTED)/supply_order.log
	@echo "compare-views-fails: PASS, $(VIEWS_PLANTED_PIN) moved by 8 nm and two signal pins exchanged were refused, the supply pins exchanged passed"

# SDC of each mode against the base's views of a release made as an ECO,
# layout objects by kind. Every added or removed constraint must be one of the
# release's declared changes, and every declared change must be found. Both
# shapes sessions are brought up to date with the layouts marked old. A
# release that the flow lays out anew has no base, and these comparisons are
# not defined.
SDC_REPORT := $(VIEW_DIR)/compare_sdc.rpt
SDC_PLANTED := build/checks/compare_sdc_planted

ifdef BASE_DIR
.PHONY: compare-sdc compare-sdc-fails compare-liberty-base

compare-sdc:
	$(MAKE) --no-print-directory -o $(RELEASE_DEF) -o $(BASE_DEF) $(VIEW_DIR)/shapes.done $(BASE_VIEW_DIR)/shapes.done
	python3 scripts/compare_views.py sdc $(BASE_VIEW_DIR) $(VIEW_DIR) --base-netlist $(BASE_DIR)/6_final.v \
	  --new-netlist $(RELEASE_DIR)/6_final.v $(if $(RELEASE_SDC_CHANGES),--changes $(RELEASE_SDC_CHANGES)) --report $(SDC_REPORT)

compare-sdc-fails:
	$(MAKE) --no-print-directory -o $(BASE_DEF) $(BASE_VIEW_DIR)/shapes.done
	PNR_RUN="$(PNR_RUN)" bash tests/compare_sdc_fails.sh $(BASE_VIEW_DIR) $(BASE_DIR) $(SDC_PLANTED)

# The release's nine Liberty models against the base's, made in the same
# build. Moved arcs are listed. A missing or added arc or pin, or a file that
# can't be read, fails.
compare-liberty-base:
	$(MAKE) --no-print-directory -o $(RELEASE_DEF) -o $(BASE_DEF) \
	  $(foreach corner,SS TT FF,$(VIEW_DIR)/$(corner).done $(BASE_VIEW_DIR)/$(corner).done)
	python3 scripts/compare_views.py models $(BASE_VIEW_DIR) $(VIEW_DIR) --report $(VIEW_DIR)/compare_models_base.rpt
endif

# The SDC by kind of object and the nine Liberty models against release
# 1.1's views, from a folder of its `make views` output, outside sign-off
VIEWS_11_DIR ?= build/views-1.1

compare-liberty-release-1.1:
	status=0; \
	python3 scripts/compare_views.py sdc $(VIEWS_11_DIR) $(VIEW_DIR) --new-netlist $(RELEASE_DIR)/6_final.v \
	  $(if $(RELEASE_SDC_CHANGES),--changes $(RELEASE_SDC_CHANGES)) --report $(VIEW_DIR)/compare_sdc_release_1.1.rpt || status=1; \
	python3 scripts/compare_views.py models $(VIEWS_11_DIR) $(VIEW_DIR) \
	  --report $(VIEW_DIR)/compare_models_release_1.1.rpt || status=1; \
	exit $$status
