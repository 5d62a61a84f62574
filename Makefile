FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

DESIGN_CONFIG = flow/config.mk
include $(DESIGN_CONFIG)

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
include flow/reset_domains.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR ?= build/carina_lrt
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOG_DIR = $(BUILD_DIR)/logs

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED = /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

.PHONY: all synth scan floorplan pdn place placed check-floorplan check-floorplan-selftest clean FORCE
all: placed

# Each stage keeps a hash of its inputs' contents and of its settings, and
# reruns only when that hash changes.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# synthesis
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
  ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LEFS ADDITIONAL_TYP_LIBS SYNTH_CANONICALIZE_TCL

$(BUILD_DIR)/1_synth.hash: FORCE
	$(call input_hash,$(VERILOG_FILES) $(SYNTH_CANONICALIZE_TCL),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	@mkdir -p $(LOG_DIR)
	rm -rf $(ORFS_WORK)
	$(TIMED) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(ORFS_WORK) do-yosys-canonicalize do-yosys 2>&1 | tee $(LOG_DIR)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(BUILD_DIR)/1_synth.v

# OpenROAD stages
COMMON_SCRIPTS = flow/scripts/load.tcl flow/constraints/carina_lrt.sdc
LIBRARY_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES RC_CAP_SCALE

define openroad_stage
	@mkdir -p $(LOG_DIR)
	$(TIMED) $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(notdir $(basename $@)).log
endef

SCAN_SETTINGS = $(LIBRARY_SETTINGS) REMOVE_ABC_BUFFERS DONT_USE_CELLS

$(BUILD_DIR)/2_scan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call input_hash,$< flow/scripts/scan.tcl $(COMMON_SCRIPTS),$(SCAN_SETTINGS))

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_scan.hash
	$(call openroad_stage,scan)

scan: $(BUILD_DIR)/2_scan.odb

FLOORPLAN_SETTINGS = PLACED_AREA_UM2 TARGET_UTILIZATION CORE_ASPECT DIE_MARGIN_UM HALO_PIN_FACE_UM HALO_OTHER_UM \
  NORTH_PIN_WINDOW_UM REVB_CUT_FRACTION PLACE_SITE IO_PLACER_H IO_PLACER_V \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

$(BUILD_DIR)/3_floorplan.hash: $(BUILD_DIR)/2_scan.odb FORCE
	$(call input_hash,$< flow/scripts/floorplan.tcl flow/scripts/outline.tcl $(COMMON_SCRIPTS),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/3_floorplan.hash
	$(call openroad_stage,floorplan)

floorplan: $(BUILD_DIR)/3_floorplan.odb

PDN_SETTINGS = PDN_M4_WIDTH PDN_CORE_M5_WIDTH PDN_CORE_M5_PITCH PDN_CORE_M5_OFFSET PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET

$(BUILD_DIR)/4_pdn.hash: $(BUILD_DIR)/3_floorplan.odb FORCE
	$(call input_hash,$< flow/scripts/pdn.tcl $(COMMON_SCRIPTS),$(PDN_SETTINGS))

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.hash
	$(call openroad_stage,pdn)

pdn: $(BUILD_DIR)/4_pdn.odb

PLACE_SETTINGS = PLACE_DENSITY PORT_BUFFER_CELL SLEW_MARGIN_PCT CAP_MARGIN_PCT PLACE_REPAIR_TIMING SCAN_CORE_CHAINS SCAN_HOST_CHAINS DONT_USE_CELLS IO_PLACER_H IO_PLACER_V \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_GRID SPARE_UNITS SPARE_CELLS SPARE_CONTROL_EXTRA SPARE_TIE_FANOUT SPARE_EDGE_UM \
  SPARE_GAP_UM
PLACE_SCRIPTS = flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl

$(BUILD_DIR)/5_place.hash: $(BUILD_DIR)/4_pdn.odb FORCE
	$(call input_hash,$< $(PLACE_SCRIPTS) $(COMMON_SCRIPTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.hash
	$(call openroad_stage,place)

place placed: $(BUILD_DIR)/5_place.odb

# floorplan and scan targets
check-floorplan: $(BUILD_DIR)/5_place.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-selftest: $(BUILD_DIR)/5_place.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan_selftest.tcl

clean:
	rm -rf $(BUILD_DIR)

# spare cells against the placement's insertion record
.PHONY: check-spares check-spares-selftest
$(BUILD_DIR)/5_place_spares.txt: $(BUILD_DIR)/5_place.odb
	@test -s $@

check-spares: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place_spares.txt
	CHECK_ODB=$< SPARE_RECORD=$(BUILD_DIR)/5_place_spares.txt $(OPENROAD) flow/check_spares.tcl

check-spares-selftest: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place_spares.txt
	CHECK_ODB=$< SPARE_RECORD=$(BUILD_DIR)/5_place_spares.txt $(OPENROAD) flow/check_spares_selftest.tcl

# constraints, macros and supplies of the placed design, in each mode
check-placed: $(BUILD_DIR)/5_place.odb
	CHECK_ODB=$< SIGNOFF_MODE=func $(OPENROAD) flow/check_placed.tcl
	CHECK_ODB=$< SIGNOFF_MODE=shift $(OPENROAD) flow/check_placed.tcl

# continuous integration
SIGNOFF_JOBS ?= 8
.PHONY: ci test check-placed
test: eco-sources
	signoff run signoff/carina_lrt.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test
	signoff run signoff/carina_lrt_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/test_eco_sources
	signoff run signoff/carina_lrt_revb_eco.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/test_eco_revb_sources

# The sign-off of the sources and the placement take most of the time, so they run side by side
# on seven threads each. The sub-makes start without DONT_USE_CELLS, which the platform appends to.
CI_CHECKS = check-placed check-floorplan check-floorplan-selftest check-spares check-spares-selftest scan-sim scan-sim-selftest reset-sim \
  reset-sim-selftest reset-domains reset-domains-selftest fit-time fit-time-selftest mutant-proofs mutant-proofs-selftest
.PHONY: ci-checks
ci:
	env -u DONT_USE_CELLS $(MAKE) --no-print-directory -j2 test placed NUM_CORES=7 SIGNOFF_JOBS=7
	env -u DONT_USE_CELLS $(MAKE) --no-print-directory ci-checks

ci-checks: $(CI_CHECKS)
	signoff run signoff/carina_lrt.toml --early $(BUILD_DIR)/5_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early
	signoff run signoff/carina_lrt_revb.toml --early $(BUILD_DIR)/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_revb

# layout picture of the placed design
IMAGE_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
runs/carina_lrt_placed.png: $(BUILD_DIR)/5_place.odb flow/scripts/layout_image.py
	IMAGE_ODB=$< IMAGE_DEF=$(BUILD_DIR)/5_place.def $(OPENROAD) flow/scripts/write_def.tcl
	IMAGE_DEF=$(BUILD_DIR)/5_place.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_LYP=$(PLATFORM_DIR)/sg13g2.lyp \
	  $(PYTHON_EXE) flow/scripts/layout_image.py

image: runs/carina_lrt_placed.png


# clock tree, global route, detailed route, eco and gds
# The same rules serve both revisions: $(1) is the build folder and $(2) the environment.
.PHONY: cts grt route final gds handoff handoff-revb cts-revb grt-revb route-revb final-revb gds-revb
CTS_SETTINGS = $(LIBRARY_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_MACRO_LEAD_NS CTS_EARLY_REGISTERS CTS_EARLY_LEAD_NS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  SLEW_MARGIN_PCT CAP_MARGIN_PCT
GRT_SETTINGS = $(LIBRARY_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_METAL2 \
  GRT_ADJUST_METAL3 GRT_ADJUST_UPPER GRT_SETUP_MARGIN GRT_SETUP_BUFFERING REVB_GRT_REBUFFER_CHAIN HOLD_SLACK_MARGIN GRT_ANTENNA_ITERATIONS GRT_ANTENNA_MARGIN \
  SLEW_MARGIN_PCT CAP_MARGIN_PCT
ROUTE_SETTINGS = $(LIBRARY_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS \
  DRT_END_ITERATION DRT_ANTENNA_ROUNDS GRT_ANTENNA_MARGIN
ECO_SETTINGS = $(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN_PCT ECO_BUFFER_CELL
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# GDS from the final DEF; $(1) is the build folder
define gds_rule
$(1)/final.gds: $(1)/final.odb
	@mkdir -p $(1)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(1) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(1)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/final_gds.log
endef

define back_end
$(1)/6_cts.hash: $(1)/5_place.odb FORCE
	$$(call input_hash,$$< flow/scripts/cts.tcl $(COMMON_SCRIPTS),$(CTS_SETTINGS))

$(1)/6_cts.odb: $(1)/6_cts.hash
	@mkdir -p $(1)/logs
	$(2) $(TIMED) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(1)/logs/6_cts.log

$(1)/7_grt.hash: $(1)/6_cts.odb FORCE
	$$(call input_hash,$$< flow/scripts/grt.tcl $(COMMON_SCRIPTS),$(GRT_SETTINGS))

$(1)/7_grt.odb: $(1)/7_grt.hash
	@mkdir -p $(1)/logs
	$(2) $(TIMED) $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(1)/logs/7_grt.log

$(1)/8_route.hash: $(1)/7_grt.odb FORCE
	$$(call input_hash,$$< flow/scripts/route.tcl flow/scripts/droute.tcl $(COMMON_SCRIPTS),$(ROUTE_SETTINGS))

$(1)/8_route.odb: $(1)/8_route.hash
	@mkdir -p $(1)/logs
	$(2) $(TIMED) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(1)/logs/8_route.log

$(1)/8_route_extract.hash: $(1)/8_route.odb FORCE
	$$(call input_hash,$$< flow/scripts/extract.tcl $(COMMON_SCRIPTS),$(LIBRARY_SETTINGS))

$(1)/8_route.spef: $(1)/8_route_extract.hash
	@mkdir -p $(1)/logs
	$(2) EXTRACT_ODB=$(1)/8_route.odb EXTRACT_STAGE=8_route $(TIMED) $(OPENROAD) flow/scripts/extract.tcl 2>&1 \
	  | tee $(1)/logs/8_route_extract.log

$(1)/9_eco.hash: $(1)/8_route.odb $(1)/8_route.spef FORCE
	$$(call input_hash,$$< flow/scripts/eco.tcl flow/scripts/droute.tcl $(COMMON_SCRIPTS),$(ECO_SETTINGS))

$(1)/final.odb: $(1)/9_eco.hash
	@mkdir -p $(1)/logs
	$(2) $(TIMED) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(1)/logs/9_eco.log

$(1)/final_extract.hash: $(1)/final.odb FORCE
	$$(call input_hash,$$< flow/scripts/extract.tcl $(COMMON_SCRIPTS),$(LIBRARY_SETTINGS))

$(1)/final.spef: $(1)/final_extract.hash
	@mkdir -p $(1)/logs
	$(2) EXTRACT_ODB=$(1)/final.odb EXTRACT_STAGE=final $(TIMED) $(OPENROAD) flow/scripts/extract.tcl 2>&1 \
	  | tee $(1)/logs/final_extract.log

$(call gds_rule,$(1))
endef

$(eval $(call back_end,$(BUILD_DIR),))
$(eval $(call back_end,build/carina_lrt_revb,BUILD_DIR=build/carina_lrt_revb REVISION=b))

cts: $(BUILD_DIR)/6_cts.odb
grt: $(BUILD_DIR)/7_grt.odb
route: $(BUILD_DIR)/8_route.spef
final: $(BUILD_DIR)/final.spef
gds: $(BUILD_DIR)/final.gds
cts-revb: build/carina_lrt_revb/6_cts.odb
grt-revb: build/carina_lrt_revb/7_grt.odb
route-revb: build/carina_lrt_revb/8_route.spef
final-revb: build/carina_lrt_revb/final.spef
gds-revb: build/carina_lrt_revb/final.gds

# revision b
.PHONY: scan-revb floorplan-revb pdn-revb placed-revb check-floorplan-revb check-pins-revb check-pins-revb-selftest
REVB_DIR = build/carina_lrt_revb
REVB_ENV = BUILD_DIR=$(REVB_DIR) REVISION=b REVA_PLACE_ODB=$(BUILD_DIR)/5_place.odb \
  SCAN_ORDER_IN=$(BUILD_DIR)/5_place_scan_order.txt

define revb_stage
	@mkdir -p $(REVB_DIR)/logs
	$(REVB_ENV) $(TIMED) $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(REVB_DIR)/logs/$(notdir $(basename $@)).log
endef

# Revision B takes revision A's netlist as it stands and has no synthesis of its own.
$(REVB_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.v FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(REVB_DIR)/2_scan.hash: $(REVB_DIR)/1_synth.v FORCE
	$(call input_hash,$< flow/scripts/scan.tcl $(COMMON_SCRIPTS),$(SCAN_SETTINGS))

$(REVB_DIR)/2_scan.odb: $(REVB_DIR)/2_scan.hash
	$(call revb_stage,scan)

scan-revb: $(REVB_DIR)/2_scan.odb

# The outline and the pins come from revision A's placed database, which B does not rebuild.
$(REVB_DIR)/3_floorplan.hash: $(REVB_DIR)/2_scan.odb $(BUILD_DIR)/5_place.odb FORCE
	$(call input_hash,$< $(BUILD_DIR)/5_place.odb flow/scripts/floorplan_revb.tcl flow/scripts/floorplan.tcl \
	  flow/scripts/outline.tcl $(COMMON_SCRIPTS),$(FLOORPLAN_SETTINGS))

$(REVB_DIR)/3_floorplan.odb: $(REVB_DIR)/3_floorplan.hash
	$(call revb_stage,floorplan_revb)

floorplan-revb: $(REVB_DIR)/3_floorplan.odb

$(REVB_DIR)/4_pdn.hash: $(REVB_DIR)/3_floorplan.odb FORCE
	$(call input_hash,$< flow/scripts/pdn.tcl $(COMMON_SCRIPTS),$(PDN_SETTINGS))

$(REVB_DIR)/4_pdn.odb: $(REVB_DIR)/4_pdn.hash
	$(call revb_stage,pdn)

pdn-revb: $(REVB_DIR)/4_pdn.odb

# Revision B's chains follow revision A's order, which A's placement writes beside its database.
$(BUILD_DIR)/5_place_scan_order.txt: $(BUILD_DIR)/5_place.odb
	@test -s $@

$(REVB_DIR)/5_place.hash: $(REVB_DIR)/4_pdn.odb $(BUILD_DIR)/5_place_scan_order.txt FORCE
	$(call input_hash,$< $(BUILD_DIR)/5_place_scan_order.txt $(PLACE_SCRIPTS) $(COMMON_SCRIPTS),$(PLACE_SETTINGS))

$(REVB_DIR)/5_place.odb: $(REVB_DIR)/5_place.hash
	$(call revb_stage,place)

placed-revb: $(REVB_DIR)/5_place.odb

check-floorplan-revb: $(REVB_DIR)/5_place.odb
	CHECK_ODB=$< REVISION=b TARGET_UTILIZATION=$(REVB_TARGET_UTILIZATION) $(OPENROAD) flow/check_floorplan.tcl

# Revision B's pins are held to revision A's committed pin table.
REVA_PINS = views/$(DESIGN_NAME)/$(DESIGN_NAME)_pins.txt

check-pins-revb: $(REVB_DIR)/5_place.odb $(REVA_PINS)
	CHECK_ODB=$< REVA_PINS=$(REVA_PINS) $(OPENROAD) flow/check_pins_revb.tcl

check-pins-revb-selftest: $(REVB_DIR)/5_place.odb $(REVA_PINS)
	CHECK_ODB=$< REVA_PINS=$(REVA_PINS) $(OPENROAD) flow/check_pins_revb_selftest.tcl

# scan shift and reset simulations
.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest
SIM_DIR = $(BUILD_DIR)/sim
STDCELL_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SCAN_SIM = $(PYTHON_EXE) flow/scan_sim.py --threads 4 --liberty $(STDCELL_REF)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --macro-liberty $(ADDITIONAL_TYP_LIBS)
RESET_SIM_MODELS = $(STDCELL_REF)/verilog/sg13g2_stdcell.v $(STDCELL_REF)/verilog/sg13g2_udp.v \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_SIM = $(PYTHON_EXE) flow/reset_sim.py --models $(RESET_SIM_MODELS)

scan-sim: $(BUILD_DIR)/5_place.odb
	$(SCAN_SIM) --odb $< --work $(SIM_DIR)/scan

scan-sim-selftest: $(BUILD_DIR)/5_place.odb
	$(SCAN_SIM) --odb $< --work $(SIM_DIR)/scan_selftest --break-chain 3

reset-sim: $(BUILD_DIR)/1_synth.v
	$(RESET_SIM) --netlist $< --work $(SIM_DIR)/reset

reset-sim-selftest: $(BUILD_DIR)/1_synth.v
	$(RESET_SIM) --netlist $< --work $(SIM_DIR)/reset_selftest --selftest

# mutant 105 proved equal at peak_search's ports, and the proof's self-test
.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	$(PYTHON_EXE) tests/mutant_proofs/prove.py --work $(BUILD_DIR)/mutant_proofs

mutant-proofs-selftest:
	$(PYTHON_EXE) tests/mutant_proofs/prove.py --work $(BUILD_DIR)/mutant_proofs_selftest --selftest

# fit time from the testbench's figures
.PHONY: fit-time fit-time-selftest
SCAN_LANES = $(shell sed -n 's/.*parameter int SCAN_LANES = \([0-9]*\).*/\1/p' rtl/carina_lrt.sv)

fit-time:
	$(PYTHON_EXE) flow/fit_time.py --report build/signoff/test/report.json --lanes $(SCAN_LANES)

fit-time-selftest:
	! $(PYTHON_EXE) flow/fit_time.py --report tests/cases/fit_time_late.json --lanes 1
	@echo "fit time selftest PASS: the late fit was caught"

# checks of the finished layouts
.PHONY: check-final check-final-revb scan-sim-final scan-sim-final-revb own-checks signoff
check-final: $(BUILD_DIR)/final.odb
	CHECK_ODB=$< CHECK_STAGE=final $(OPENROAD) flow/check_floorplan.tcl
	CHECK_ODB=$< SPARE_RECORD=$(BUILD_DIR)/5_place_spares.txt $(OPENROAD) flow/check_spares.tcl

check-final-revb: $(REVB_DIR)/final.odb $(REVA_PINS)
	CHECK_ODB=$< CHECK_STAGE=final REVISION=b TARGET_UTILIZATION=$(REVB_TARGET_UTILIZATION) $(OPENROAD) flow/check_floorplan.tcl
	CHECK_ODB=$< REVA_PINS=$(REVA_PINS) $(OPENROAD) flow/check_pins_revb.tcl
	CHECK_ODB=$< SPARE_RECORD=$(REVB_DIR)/5_place_spares.txt $(OPENROAD) flow/check_spares.tcl

scan-sim-final: $(BUILD_DIR)/final.odb
	$(SCAN_SIM) --odb $< --work $(SIM_DIR)/scan_final

scan-sim-final-revb: $(REVB_DIR)/final.odb
	$(SCAN_SIM) --odb $< --work $(REVB_DIR)/sim/scan_final

OWN_CHECKS = base-check base-check-revb base-check-selftest check-final-eco check-final-eco-revb check-spares-eco-selftest \
  check-spares-selftest scan-sim-final-eco scan-sim-final-eco-revb scan-sim-selftest reset-sim-eco reset-sim-selftest \
  reset-domains-eco reset-domains-selftest check-floorplan-selftest check-pins-revb-selftest fit-time-eco fit-time-selftest \
  check-liberty-eco check-liberty-eco-revb check-liberty-selftest mutant-proofs mutant-proofs-selftest

# The release is the metal-only change: both bases are rebuilt (make finds them current when their
# inputs are unchanged) and checked against their records, both ECOs run, and the ECO levels are
# signed off. Every check runs even when an earlier one fails, so that one run lists all misses.
# A failed own check is marked with its own line, because the self-tests print their expected
# misses. The testbench run and the project's own checks go alongside the two recorded runs, which share
# runs/signoff.csv and so run one after the other. The checks' own make starts without
# DONT_USE_CELLS, because the platform appends to it and a doubled list changes every stage's hash,
# which rebuilt revision A under the checks of run 13.
signoff: eco-synth eco eco-revb handoff-eco handoff-eco-revb eco-timing eco-timing-revb
	@mkdir -p build/signoff; status=0; \
	( signoff run signoff/carina_lrt_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/test_eco > build/signoff/test_eco.log 2>&1 || echo "OWN CHECK FAILED: signoff test"; \
	  for check in $(OWN_CHECKS); do env -u DONT_USE_CELLS $(MAKE) --no-print-directory $$check \
	    || echo "OWN CHECK FAILED: $$check"; done \
	  ) > build/signoff/own_checks.log 2>&1 & side=$$!; \
	signoff run signoff/carina_lrt_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/carina_lrt_eco || status=1; \
	signoff run signoff/carina_lrt_revb_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/carina_lrt_revb_eco \
	  || status=1; \
	wait $$side; tail -n 1 build/signoff/test_eco.log; grep '^OWN CHECK FAILED: ' build/signoff/own_checks.log; \
	! grep -q '^OWN CHECK FAILED: ' build/signoff/own_checks.log || status=1; \
	exit $$status

# hand-off views
.PHONY: views check-liberty check-liberty-revb check-liberty-selftest clock-report
HANDOFF_CORNERS = slow typ fast
# The SDC sources sign-off's clock-arrival procedures, which set the stand-alone SDCs' numbers.
HANDOFF_SCRIPTS = flow/scripts/handoff.tcl flow/scripts/handoff_sdc.tcl flow/scripts/handoff_layout.tcl \
  /opt/signoff/sdc.tcl
HANDOFF_SETTINGS = $(LIBRARY_SETTINGS) TYP_LIB_FILES
HANDOFF_VIEWS = $(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) $(DESIGN_NAME)_pins.txt \
  $(DESIGN_NAME)_spares.txt
HANDOFF_FILES = $(HANDOFF_VIEWS) $(DESIGN_NAME).v $(DESIGN_NAME).gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).spef $(DESIGN_NAME)_func_$(corner).sdc \
  $(DESIGN_NAME)_shift_$(corner).sdc)

# $(1) is the build folder, $(2) the environment and $(3) the target that the views name.
define handoff_views
$(1)/handoff.hash: $(1)/final.odb $(1)/final.spef $(1)/final.gds FORCE
	$$(call input_hash,$(1)/final.odb $(1)/final.spef $(1)/final.gds $(HANDOFF_SCRIPTS) $(COMMON_SCRIPTS),$(HANDOFF_SETTINGS))

$(1)/handoff/$(DESIGN_NAME)_%.lib $(1)/handoff/$(DESIGN_NAME)_%.spef: $(1)/handoff.hash
	@mkdir -p $(1)/logs
	$(2) HANDOFF_TARGET=$(3) HANDOFF_CORNER=$$* $(OPENROAD) flow/scripts/handoff.tcl 2>&1 | tee $(1)/logs/handoff_$$*.log

$(1)/handoff/$(DESIGN_NAME)_func_%.sdc: $(1)/handoff/$(DESIGN_NAME)_%.spef
	$(2) HANDOFF_TARGET=$(3) HANDOFF_CORNER=$$* SIGNOFF_MODE=func $(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(1)/logs/handoff_func_$$*.log

$(1)/handoff/$(DESIGN_NAME)_shift_%.sdc: $(1)/handoff/$(DESIGN_NAME)_%.spef
	$(2) HANDOFF_TARGET=$(3) HANDOFF_CORNER=$$* SIGNOFF_MODE=shift $(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(1)/logs/handoff_shift_$$*.log

$(1)/handoff/$(DESIGN_NAME).lef $(1)/handoff/$(DESIGN_NAME).v $(1)/handoff/$(DESIGN_NAME)_pins.txt \
  $(1)/handoff/$(DESIGN_NAME)_spares.txt &: $(1)/handoff.hash
	@mkdir -p $(1)/logs
	$(2) HANDOFF_TARGET=$(3) $(OPENROAD) flow/scripts/handoff_layout.tcl 2>&1 | tee $(1)/logs/handoff_layout.log

$(1)/handoff/$(DESIGN_NAME).gds: $(1)/handoff.hash
	@mkdir -p $$(@D)
	cp $(1)/final.gds $$@

$(1)/handoff/$(DESIGN_NAME).sha256: $(addprefix $(1)/handoff/,$(HANDOFF_FILES))
	cd $(1)/handoff && sha256sum $(HANDOFF_FILES) > $$(@F)

$(3): $(1)/handoff/$(DESIGN_NAME).sha256
endef

$(eval $(call handoff_views,$(BUILD_DIR),,handoff))
$(eval $(call handoff_views,$(REVB_DIR),BUILD_DIR=$(REVB_DIR) REVISION=b,handoff-revb))

# committed copies of the built views
views: handoff handoff-revb
	@mkdir -p views/$(DESIGN_NAME) views/$(DESIGN_NAME)_revb
	cp $(addprefix $(BUILD_DIR)/handoff/,$(HANDOFF_VIEWS)) views/$(DESIGN_NAME)/
	cp $(addprefix $(REVB_DIR)/handoff/,$(HANDOFF_VIEWS)) views/$(DESIGN_NAME)_revb/

# each corner's model against the timer on the routed database
define check_liberty
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(2) CHECK_CORNER=$$corner CHECK_LIBERTY=$(1)/handoff/$(DESIGN_NAME)_$$corner.lib \
	    $(OPENROAD) flow/check_liberty.tcl || status=1; \
	done; exit $$status
endef

check-liberty: $(BUILD_DIR)/handoff/$(DESIGN_NAME).sha256
	$(call check_liberty,$(BUILD_DIR),)

check-liberty-revb: $(REVB_DIR)/handoff/$(DESIGN_NAME).sha256
	$(call check_liberty,$(REVB_DIR),BUILD_DIR=$(REVB_DIR))

check-liberty-selftest: $(BUILD_DIR)/handoff/$(DESIGN_NAME).sha256
	$(OPENROAD) flow/check_liberty_selftest.tcl

# clock insertion delay and skew of the finished levels
clock-report: $(BUILD_DIR)/handoff/$(DESIGN_NAME).sha256 $(REVB_DIR)/handoff/$(DESIGN_NAME).sha256
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner LEVEL=a $(OPENROAD) flow/clock_report.tcl || exit 1; \
	  BUILD_DIR=$(REVB_DIR) CLOCK_CORNER=$$corner LEVEL=b $(OPENROAD) flow/clock_report.tcl || exit 1; \
	done

# layout pictures of the finished levels
.PHONY: image-final
runs/carina_lrt_final.png: $(BUILD_DIR)/final.odb flow/scripts/layout_image.py
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_LYP=$(PLATFORM_DIR)/sg13g2.lyp \
	  $(PYTHON_EXE) flow/scripts/layout_image.py

runs/carina_lrt_revb_final.png: $(REVB_DIR)/final.odb flow/scripts/layout_image.py
	IMAGE_DEF=$(REVB_DIR)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_LYP=$(PLATFORM_DIR)/sg13g2.lyp \
	  $(PYTHON_EXE) flow/scripts/layout_image.py

# floorplan pictures: macros and each unit's registers on the finished levels
runs/carina_lrt_floorplan.png: $(BUILD_DIR)/final.odb flow/scripts/floorplan_image.py
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" $(PYTHON_EXE) flow/scripts/floorplan_image.py

runs/carina_lrt_revb_floorplan.png: $(REVB_DIR)/final.odb flow/scripts/floorplan_image.py
	IMAGE_DEF=$(REVB_DIR)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" $(PYTHON_EXE) flow/scripts/floorplan_image.py

image-final: runs/carina_lrt_final.png runs/carina_lrt_revb_final.png runs/carina_lrt_floorplan.png \
  runs/carina_lrt_revb_floorplan.png

# release 1.2: the metal-only change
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

# The edits are Tcl on the base's final database. Revision B adds its hclk repeaters.
ECO_EDITS_A = eco/logic.tcl
ECO_EDITS_B = eco/logic.tcl eco/hclk_revb.tcl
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
	$$(call input_hash,$(1)/final.odb flow/scripts/extract.tcl $(COMMON_SCRIPTS),$(LIBRARY_SETTINGS))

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
include flow/base_record.mk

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
