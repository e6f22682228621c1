# Reach of the spare cells: the largest distance from a standard cell to the
# nearest spare of each function, on the shipped layout unless another DEF is
# named (make check-spare-reach SPARE_DEF=build/flow/3_place.def). After an
# ECO the reach is measured again without the spares that it used, and the
# figure is what the next change has left; a function over the limit there is
# reported but does not fail the check.

SPARE_DEF ?= $(RELEASE_DEF)
SPARE_USED ?= $(RELEASE_SPARES_USED)
SPARE_REACH_UM := 20

.PHONY: check-spare-reach check-spare-reach-fails

check-spare-reach:
	@[ -s "$(SPARE_DEF)" ] || { echo "missing $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	SPARE_DEF=$(SPARE_DEF) SPARE_USED=$(SPARE_USED) SPARE_REACH_UM=$(SPARE_REACH_UM) $(CHECKS_OPENROAD) scripts/spare_reach.tcl \
	  > $(CHECKS_DIR)/spare_reach.log 2>&1 || { grep -v '^\[INFO' $(CHECKS_DIR)/spare_reach.log | tail -20; exit 1; }
	@sed -n '/^function /,$$p' $(CHECKS_DIR)/spare_reach.log
	@tail -n 1 $(CHECKS_DIR)/spare_reach.log | grep -q '^spare_reach PASS '

check-spare-reach-fails:
	@[ -s "$(SPARE_DEF)" ] || { echo "missing $(SPARE_DEF)"; exit 1; }
	SPARE_RUN="$(CHECKS_OPENROAD)" SPARE_REACH_UM=$(SPARE_REACH_UM) bash tests/spare_reach_fails.sh $(SPARE_DEF)
