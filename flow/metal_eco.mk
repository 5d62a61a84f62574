# Levels of a metal-only change (the plan, Levels of a metal-only change)
# Release 1.2 built its ECO levels with these rules, at commit 81b2b82. They are kept for the next
# metal-only change and are not included by the Makefile: such a change includes this file after
# flow/base_record.mk, puts its RTL and test patches in eco/*.patch and its edits in eco/*.tcl,
# and sets ECO_EDITS_A and ECO_EDITS_B to them.
ifeq ($(ECO_EDITS_A),)
$(error flow/metal_eco.mk needs ECO_EDITS_A and ECO_EDITS_B, the edit scripts of each revision)
endif

# The fixes to the frozen RTL and testbench are patches in eco/, applied to a copy under build/.
# The copy gets its own synthesis, so that no base stage sees a patch.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_A = build/carina_lrt_eco
ECO_B = build/carina_lrt_revb_eco
BASE_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/cases/*)) design.json

.PHONY: eco-sources eco-synth
build/eco/src.hash: FORCE
	$(call input_hash,$(BASE_SOURCES) $(ECO_PATCHES),)

build/eco/design.json: build/eco/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(BASE_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open("design.json")); \
	  moved = lambda names: ["$(ECO_SRC)/" + name for name in names]; \
	  d["files"] = moved(d["files"]); d["bench"]["files"] = moved(d["bench"]["files"]); \
	  d["bench"]["inc"] = moved(d["bench"]["inc"]); json.dump(d, sys.stdout, indent=2)' > $@.tmp
	mv $@.tmp $@

eco-sources: build/eco/design.json

# the patched RTL through the base's synthesis settings, into the ECO's own folder
eco-synth: build/eco/design.json
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_A) VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  $(ECO_A)/1_synth.v

# The edits are Tcl on the base's final database, ECO_EDITS_A and ECO_EDITS_B.
ECO_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
# The router gets a few iterations a pass: in runs 16 and 17 its count stopped falling after about
# ten. A violation that it cannot clear usually needs a held neighbour moved, so the next pass
# routes again the nets that the violations name, with every other routed net held, and frees the
# held nets that the report names or that have a shape on the violation's layer within
# ECO_FREE_MARGIN_UM of it (one Metal2 track). The thread count is pinned, because the router's
# result depends on it.
ECO_DRT_END_ITERATION = 20
ECO_ROUTE_PASSES = 4
ECO_FREE_MARGIN_UM = 0.5
ECO_ROUTE_THREADS = 4
export ECO_DRT_END_ITERATION ECO_ROUTE_PASSES ECO_FREE_MARGIN_UM
ECO_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER \
  ECO_DRT_END_ITERATION ECO_ROUTE_PASSES ECO_FREE_MARGIN_UM ECO_ROUTE_THREADS
ECO_CLOCK_SLEW_NS = 0.150
ECO_TIMING = $(foreach mode,func shift,$(foreach corner,slow fast typ,$(mode)_$(corner)))
export ECO_CLOCK_SLEW_NS

# $(1) is the ECO's folder, $(2) the base's folder and $(3) the edit scripts.
define metal_eco
$(1)/eco_edit.hash: $(2)/final.odb $(2)/base_record.ok FORCE
	$$(call input_hash,$(2)/final.odb $(2)/5_place_spares.txt $(3) flow/scripts/metal_eco.tcl flow/scripts/load.tcl,)

$(1)/eco_edit.odb $(1)/eco_edit.def $(1)/eco_touched.txt $(1)/eco_record.txt &: $(1)/eco_edit.hash
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) ECO_BASE_ODB=$(2)/final.odb SPARE_RECORD=$(2)/5_place_spares.txt ECO_EDITS="$(3)" \
	  $(TIMED) $(OPENROAD) flow/scripts/metal_eco.tcl 2>&1 | tee $(1)/logs/9_metal_edit.log

$(1)/eco_route.hash: $(1)/eco_edit.odb FORCE
	$$(call input_hash,$(1)/eco_edit.odb $(1)/eco_edit.def $(1)/eco_touched.txt flow/scripts/metal_route.py,$(ECO_ROUTE_SETTINGS))

$(1)/eco_routed.odb: $(1)/eco_route.hash
	@mkdir -p $(1)/logs $(1)/reports
	ECO_EDIT_ODB=$(1)/eco_edit.odb ECO_EDIT_DEF=$(1)/eco_edit.def ECO_TOUCHED=$(1)/eco_touched.txt \
	  ECO_ROUTED_DEF=$(1)/eco_routed.def ECO_ROUTED_ODB=$$@ ECO_ROUTE_REPORT=$(1)/reports/eco_route \
	  ECO_ROUTED_NETS=$(1)/eco_routed_nets.txt \
	  ECO_LEFS="$(ECO_LEFS)" $(TIMED) openroad -python -no_splash -exit -threads $(ECO_ROUTE_THREADS) flow/scripts/metal_route.py \
	  2>&1 | tee $(1)/logs/9_metal_route.log

$(1)/final.odb: $(1)/eco_routed.odb
	BUILD_DIR=$(1) $(TIMED) $(OPENROAD) flow/scripts/metal_final.tcl 2>&1 | tee $(1)/logs/9_metal_final.log

$(1)/final_extract.hash: $(1)/final.odb FORCE
	$$(call input_hash,$(1)/final.odb flow/scripts/extract.tcl $(STAGE_CHECK_SCRIPTS) $(COMMON_SCRIPTS),$(LIBRARY_SETTINGS) $(CLOCK_SLEW_SETTINGS))

$(1)/final.spef: $(1)/final_extract.hash
	BUILD_DIR=$(1) EXTRACT_ODB=$(1)/final.odb EXTRACT_STAGE=final $(TIMED) $(OPENROAD) flow/scripts/extract.tcl 2>&1 \
	  | tee $(1)/logs/final_extract.log

$(foreach run,$(ECO_TIMING),$(1)/reports/eco_timing_$(run).txt): $(1)/reports/eco_timing_%.txt: $(1)/final.spef \
  flow/scripts/metal_timing.tcl
	BUILD_DIR=$(1) SIGNOFF_MODE=$$(word 1,$$(subst _, ,$$*)) ECO_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  ECO_RECORD=$(1)/eco_record.txt $(OPENROAD) flow/scripts/metal_timing.tcl > $(1)/logs/eco_timing_$$*.log 2>&1 || \
	  { tail -n 5 $(1)/logs/eco_timing_$$*.log; exit 1; }

$(call gds_rule,$(1))
endef

$(eval $(call metal_eco,$(ECO_A),$(BUILD_DIR),$(ECO_EDITS_A)))
$(eval $(call metal_eco,$(ECO_B),$(REVB_DIR),$(ECO_EDITS_B)))

.PHONY: eco eco-revb eco-timing eco-timing-revb
eco: $(ECO_A)/final.gds
eco-revb: $(ECO_B)/final.gds
eco-timing: $(foreach run,$(ECO_TIMING),$(ECO_A)/reports/eco_timing_$(run).txt)
eco-timing-revb: $(foreach run,$(ECO_TIMING),$(ECO_B)/reports/eco_timing_$(run).txt)

# hand-off views and checks of the ECO levels
$(eval $(call handoff_views,$(ECO_A),BUILD_DIR=$(ECO_A) ECO_RECORD=$(ECO_A)/eco_record.txt,handoff-eco))
$(eval $(call handoff_views,$(ECO_B),BUILD_DIR=$(ECO_B) ECO_RECORD=$(ECO_B)/eco_record.txt,handoff-eco-revb))

.PHONY: views-eco check-final-eco check-final-eco-revb check-spares-eco-selftest scan-sim-final-eco \
  scan-sim-final-eco-revb check-liberty-eco check-liberty-eco-revb
views-eco: handoff-eco handoff-eco-revb
	@mkdir -p views/$(DESIGN_NAME)_eco views/$(DESIGN_NAME)_revb_eco
	cp $(addprefix $(ECO_A)/handoff/,$(HANDOFF_VIEWS)) views/$(DESIGN_NAME)_eco/
	cp $(addprefix $(ECO_B)/handoff/,$(HANDOFF_VIEWS)) views/$(DESIGN_NAME)_revb_eco/

check-final-eco: $(ECO_A)/final.odb
	CHECK_ODB=$< CHECK_STAGE=final $(OPENROAD) flow/check_floorplan.tcl
	CHECK_ODB=$< SPARE_RECORD=$(BUILD_DIR)/5_place_spares.txt ECO_RECORD=$(ECO_A)/eco_record.txt \
	  $(OPENROAD) flow/check_spares.tcl

check-final-eco-revb: $(ECO_B)/final.odb $(REVA_PINS)
	CHECK_ODB=$< CHECK_STAGE=final REVISION=b TARGET_UTILIZATION=$(REVB_TARGET_UTILIZATION) $(OPENROAD) flow/check_floorplan.tcl
	CHECK_ODB=$< REVA_PINS=$(REVA_PINS) $(OPENROAD) flow/check_pins_revb.tcl
	CHECK_ODB=$< SPARE_RECORD=$(REVB_DIR)/5_place_spares.txt ECO_RECORD=$(ECO_B)/eco_record.txt \
	  $(OPENROAD) flow/check_spares.tcl

check-spares-eco-selftest: $(ECO_A)/final.odb
	CHECK_ODB=$< SPARE_RECORD=$(BUILD_DIR)/5_place_spares.txt ECO_RECORD=$(ECO_A)/eco_record.txt \
	  $(OPENROAD) flow/check_spares_selftest.tcl

scan-sim-final-eco: $(ECO_A)/final.odb
	$(SCAN_SIM) --odb $< --work $(ECO_A)/sim/scan_final

scan-sim-final-eco-revb: $(ECO_B)/final.odb
	$(SCAN_SIM) --odb $< --work $(ECO_B)/sim/scan_final

check-liberty-eco: $(ECO_A)/handoff/$(DESIGN_NAME).sha256
	$(call check_liberty,$(ECO_A),BUILD_DIR=$(ECO_A))

check-liberty-eco-revb: $(ECO_B)/handoff/$(DESIGN_NAME).sha256
	$(call check_liberty,$(ECO_B),BUILD_DIR=$(ECO_B))

# the RTL checks on the patched copy
.PHONY: reset-sim-eco reset-domains-eco fit-time-eco
reset-sim-eco: eco-synth
	$(RESET_SIM) --netlist $(ECO_A)/1_synth.v --work $(ECO_A)/sim/reset

reset-domains-eco: eco-sources
	$(MAKE) --no-print-directory reset-domains VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  RESET_DOMAINS_WORK=$(ECO_A)/reset_domains

fit-time-eco: eco-sources
	$(PYTHON_EXE) flow/fit_time.py --report build/signoff/test_eco/report.json \
	  --lanes $(shell sed -n 's/.*parameter int SCAN_LANES = \([0-9]*\).*/\1/p' $(ECO_SRC)/rtl/carina_lrt.sv)
