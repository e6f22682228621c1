# A change to the released layout as an ECO: copies of rtl/, tb/ and
# constraints/ under build/eco with the patches of the release applied, and
# the stages that put the change into the base layout. rtl/, tb/ and
# constraints/ stay the base release's, so that make rebuilds its layout.
# Release 1.1's patches are kept in eco/release-1.1 and are folded into rtl/.

ECO_RELEASE := release-2.1
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_CONSTRAINTS_DIR := $(ECO_DIR)/constraints
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_RELEASE)/*.patch))
ECO_COPIED := $(RTL_SOURCES) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

.PHONY: eco-rtl

eco-rtl: $(ECO_DIR)/rtl.done

# made again when the content of a copied file or a patch changes
$(ECO_DIR)/rtl.inputs: $(ECO_COPIED) $(ECO_PATCHES) flow-inputs-changed
	@mkdir -p $(ECO_DIR)
	@new=$@.$$$$.new; sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The copied constraints source each other from the copy, so that the ECO's
# modes read its own crossings.
$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.inputs
	rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR) $(ECO_CONSTRAINTS_DIR) $@
	mkdir -p $(ECO_RTL_DIR) $(ECO_TB_DIR) $(ECO_CONSTRAINTS_DIR)
	cp $(RTL_SOURCES) $(ECO_RTL_DIR)
	cp $(sort $(wildcard tb/*.sv)) $(ECO_TB_DIR)
	cp $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) $(ECO_CONSTRAINTS_DIR)
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR) -p1 < $$patch || exit 1; done
	sed -i 's#^source constraints/#source $(ECO_CONSTRAINTS_DIR)/#' $(ECO_CONSTRAINTS_DIR)/*.sdc $(ECO_CONSTRAINTS_DIR)/*.tcl
	touch $@

# Base
# The released routed layout, rebuilt by the flow above. A base whose DEF
# differs from the released one stops the ECO.
BASE_DEF_SHA256 := 8771863b17181121f0feadbe714efe701930ee7c8e23140eb95335e2be0b4d56

$(ECO_DIR)/base.checked: $(FINAL_DEF) flow/check_digest.sh
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	flow/check_digest.sh $(FINAL_DEF) $(BASE_DEF_SHA256) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Patch
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach part,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

$(ECO_DIR)/patch.inputs: flow/eco_patch.py $(ECO_SYNTH_NETLIST) $(ECO_DIR)/base.checked flow-inputs-changed
	@new=$@.$$$$.new; sha256sum flow/eco_patch.py $(ECO_SYNTH_NETLIST) $(FINAL_DEF) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The change is mapped onto the base's spare cells, so that it needs new
# metal alone
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	python3 flow/eco_patch.py --base-def $(FINAL_DEF) --new-netlist $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	  --tcl $@ --report $(ECO_DIR)/patch.rpt --spares --spare-map $(ECO_DIR)/spare_map.rpt \
	  --spares-used $(ECO_DIR)/spares_used.txt --proof-dir $(ECO_DIR)/proof

# Stages on the base database, each rerun when the content of its inputs changes
define eco_stage
$(ECO_DIR)/$(1).inputs: $(2) flow-inputs-changed
	@mkdir -p $(ECO_DIR)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).inputs
	$(PNR_RUN) $(3) > $(ECO_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,eco_1_patch,flow/eco_patch.tcl $(FLOW_COMMON) $(ECO_DIR)/patch.tcl $(FLOW_DIR)/6_final.odb,flow/eco_patch.tcl))
$(eval $(call eco_stage,eco_2_route,flow/eco_route.tcl $(FLOW_COMMON) $(ECO_DIR)/eco_1_patch.odb,flow/eco_route.tcl))

# The new wiring spliced into the patched layout, which must otherwise equal
# the base
$(ECO_DIR)/eco_2_route.def: $(ECO_DIR)/eco_2_route.odb flow/eco_splice.py
	python3 flow/eco_splice.py --base $(FINAL_DEF) --patched $(ECO_DIR)/eco_1_patch.def \
	  --routed $(ECO_DIR)/eco_2_route_scratch.def --nets $(ECO_DIR)/eco_nets.txt --cells $(ECO_DIR)/eco_cells.txt \
	  --out $@ > $(ECO_DIR)/eco_splice.log 2>&1 || { cat $(ECO_DIR)/eco_splice.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/eco_splice.log

$(eval $(call eco_stage,6_final,flow/eco_final.tcl $(FLOW_COMMON) $(ECO_DIR)/eco_2_route.def,flow/eco_final.tcl))

.PHONY: eco-layout eco-gds

ECO_DEF := $(ECO_DIR)/6_final.def
ECO_GDS := $(ECO_DIR)/6_final.gds

eco-layout: $(ECO_DEF)

eco-gds: $(ECO_GDS)

$(ECO_DEF): $(ECO_DIR)/6_final.odb
	@test -f $@

$(ECO_GDS): $(ECO_DEF) flow/stream_gds.py
	$(GDS_RUN) -r flow/stream_gds.py -rd def=$(ECO_DEF) -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  > $(ECO_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(ECO_DIR)/6_final_gds.log

# The base's digest check and the splice's check, each on a planted fault
.PHONY: check-eco-fails

check-eco-fails: $(ECO_DIR)/eco_2_route.def
	BASE_DEF_SHA256=$(BASE_DEF_SHA256) tests/eco_fails.sh $(FINAL_DEF) $(ECO_DIR) $(ECO_DIR)/faults
