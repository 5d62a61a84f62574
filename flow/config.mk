export DESIGN_NAME = carina_lrt
export DESIGN_NICKNAME = carina_lrt
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/constraints/carina_lrt.sdc

# memory macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# Sign-off's capacitance factor for each corner on extracted parasitics; the flow's estimates and
# extractions take the same factors (flow/scripts/load.tcl). Typical is timed beside slow and fast
# in the stages from the clock tree on, for sign-off's clock slew limit (flow/scripts/clock_slew.tcl).
export RC_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
# keeps each site bank's own write-request registers (see the script)
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep.tcl

# scan
export SCAN_CORE_CHAINS = 8
export SCAN_HOST_CHAINS = 1

# floorplan
# The outline is sized on the placed cell area with clock tree and repair in. At global route the
# design held 1,482,000 um2 of standard cells, antenna diodes included (run 8).
export PLACED_AREA_UM2 = 1490000
export TARGET_UTILIZATION = 0.46
export CORE_ASPECT = 2.0
export DIE_MARGIN_UM = 10
export HALO_PIN_FACE_UM = 40
export HALO_OTHER_UM = 10
export NORTH_PIN_WINDOW_UM = 830
export REVB_CUT_FRACTION = 0.1

# power grid
# Core straps on Metal5 in pairs every 75.6 um, over Metal4 straps under each TopMetal1 strap.
# The memories keep their own Metal5 straps at half that pitch.
export PDN_M4_WIDTH = 4.0
export PDN_CORE_M5_WIDTH = 2.0
export PDN_CORE_M5_PITCH = 75.6
export PDN_CORE_M5_OFFSET = 8.45
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 37.8
export PDN_M5_OFFSET = 10.0
export PDN_TM1_WIDTH = 4.0
export PDN_TM1_PITCH = 75.6
export PDN_TM1_OFFSET = 13.6

# placement
export PLACE_DENSITY = 0.60
export PORT_BUFFER_CELL = sg13g2_buf_4
# Electrical repair aims below Liberty's limits, because sign-off's extraction put a memory data
# input 3% over its slew limit after repair to the limit itself.
export SLEW_MARGIN_PCT = 10
export CAP_MARGIN_PCT = 10
export PLACE_REPAIR_TIMING = 1

# spare cells
# An 8 x 4 grid of groups over the core, and more groups on the flops of the control units, each
# split along its longer side. Every group holds every kind of cell. doc/plan.rst gives the mix.
export SPARE_GRID = 8 4
export SPARE_UNITS = ahb u_ahb.* 2 hclk cdc u_cdc.* 1 core_clk regs u_regs.* 3 core_clk \
  solver u_solver.* 2 core_clk scan g_scan* 1 core_clk fft u_fft.* 2 core_clk tags u_tags.* 2 core_clk \
  peak u_peak.* 1 core_clk front u_front.* 1 core_clk tile u_tile.* 1 core_clk
export SPARE_CELLS = sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand3_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_buf_8 \
  sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_antennanp
export SPARE_CONTROL_EXTRA = sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
export SPARE_TIE_FANOUT = 8
export SPARE_EDGE_UM = 40
export SPARE_GAP_UM = 0.96
# every row point lies within this distance of a spare of each kind (flow/check_spares.tcl)
export SPARE_REACH_UM = 300
export SPARE_SAMPLE_UM = 10
export NUM_CORES ?= 7

# clock tree
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters stay at 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Buffers every 200 um rather than 100 took the mean flop latency at slow from 3.37 to 2.95 ns, and with
# it the derate on the tree's divergent part (runs/r14_shallow_tree.rst).
export CTS_BUF_DISTANCE = 200
# Without a list every tree buffer was buf_16, so the leaves get the smaller sizes to choose from.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The memories are clocked this much ahead of the mean flop, which buys time for the read paths
# (6.6 ns clock to data at slow) and covers most of their input hold, up to about 1 ns at slow.
export CTS_MACRO_LEAD_NS = 0.45
# The site banks' forward select registers are clocked this much ahead of their leaves (useful skew,
# flow/scripts/cts.tcl), for the path through the 64-bit forward mux to the forwarding adder.
export CTS_EARLY_REGISTERS = u_bank?.sel_*
export CTS_EARLY_LEAD_NS = 0.4
# Sign-off's clock slew limit at typical, which the clock-tree, global-route and final stages check
# after every repair step. The tree is repaired to the target after it is built, with wires estimated
# at Metal4's values (flow/scripts/clock_slew.tcl), by buf_8 repeaters beside the loads. At that
# estimate run 16's revision B read 137 ps where sign-off found 249 ps on the two hclk leaves about
# 1,000 um from their registers, and those leaves were the only nets above 120 ps.
export CLOCK_SLEW_LIMIT_NS = 0.150
export CLOCK_SLEW_TARGET_NS = 0.120
export CLOCK_SLEW_LAYER = Metal4
export CLOCK_REPEATER_CELL = sg13g2_buf_8
export CLOCK_REPEATER_DISTANCE_UM = 500
# Global route repairs once more, on its own parasitics, to this target. Its parasitics read lower
# than extraction's: bank 1's lower memory passed 135 ps there on release 1.3's first clean run and
# read 151.4 ps once extracted.
export CLOCK_SLEW_TARGET_GRT_NS = 0.120
# Setup reads about 0.6 ns worse at global route than after the tree, and repair there is slow,
# so the tree stage repairs to a margin.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.03

# global route
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER = 0.15
# Repair at global route sizes gates only, because new buffers there cost another routing round.
export GRT_SETUP_MARGIN = 0.05
# Setup repair with buffers after the sizing (flow/scripts/grt.tcl). Revision A takes it too since
# the core Metal5 straps, which left it at -0.731 ns after sizing alone at global route.
export GRT_SETUP_BUFFERING = 1
# cells kept out of that buffering repair (flow/scripts/grt.tcl)
export GRT_BUFFERING_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
# Rebuffer chains of this length or more after the buffering repair (flow/scripts/grt.tcl): both
# revisions remove those on a failing path (all, failing or none).
export GRT_REBUFFER_CHAIN = 4
export GRT_REBUFFER_CHAIN_RULE = failing
export GRT_ANTENNA_ITERATIONS = 5
export GRT_ANTENNA_MARGIN = 10

# detailed route
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export DRT_END_ITERATION = 64
export DRT_ANTENNA_ROUNDS = 3

# eco
# Timing here is read with sign-off's corner factors on the extracted parasitics, so the margin only
# covers extraction after the ECO's own rerouting.
export ECO_SETUP_MARGIN = 0.1
# The hold margin also covers the rerouting of nets that the ECO's own hold buffers touch: on the
# clean build's trial ECOs a register's direct net into an FFT memory's data pin, rerouted for a hold
# buffer on its scan branch, lost up to 51 ps of hold (+0.050 to -0.001 ns on revision B).
export ECO_HOLD_MARGIN = 0.1
# delay cells kept out of the ECO's hold repair (flow/scripts/eco.tcl)
export ECO_HOLD_DONT_USE = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_ELECTRICAL_MARGIN_PCT = 10
export ECO_BUFFER_CELL = sg13g2_buf_4
# a gate at its largest drive strength on a failing path gets a buffer beside it from this load on
export ECO_WEAK_DRIVER_CAP = 0.03
export ECO_WEAK_BUFFER_CELL = sg13g2_buf_8

# revision b
# Expected utilization of the cut outline, with the same cell area as revision A.
export REVB_TARGET_UTILIZATION = 0.525
