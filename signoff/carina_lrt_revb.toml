include = "signoff/carina_lrt_revb.limits.toml"
design = "design.json"
patience = 4

# revision B is placed and routed from revision A's synthesized netlist
[files]
synth = "build/carina_lrt/1_synth.v"
odb = "build/carina_lrt_revb/final.odb"
gds = "build/carina_lrt_revb/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/carina_lrt.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/carina_lrt.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# hresetn belongs to the AHB-Lite bus and is released on an hclk edge, so it has the bus budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# HTRANS[0] only tells SEQ from NONSEQ, and the slave takes both alike
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave answers every NONSEQ or SEQ transfer the same way, so only HTRANS[1] is read"

# crossings between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "u_regs.irq_core"]
reason = "the bridge's request and acknowledge and the interrupt level each cross through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_up_sync.*"]
reason = "the core reset reaches hclk as core-ready through a two-stage synchronizer, so it changes only on hclk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync on core_clk for the core and for the bridge's core half"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.c_addr", "u_cdc.c_wdata", "u_cdc.c_write"]
reason = "the bridge's address, write data and direction registers (named after their outputs in the netlist) are written only when a transfer is accepted and held while the request is up, and the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.h_rdata", "u_cdc.h_error"]
reason = "the bridge's read data and error registers are written by the core before it raises the acknowledge, and read on hclk only while the synchronized acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Revision A's placed database holds its netlist with the scan chains stitched. Revision B takes
# the same synthesized netlist and stitches its chains in A's order (flow/scripts/scan_stitch.tcl).
[frozen]
start = "build/carina_lrt/5_place.odb"
keep = ["logic", "ports"]
reason = "revision B reuses revision A's synthesized netlist without resynthesis, and revision A's scan chain order"

# The kit's extra DRC rules run flat on one thread: on run 9's GDS of this die one of them had not
# ended after two hours. A release leaves them out above 10,000 cells, and so does every run here.
[decks]
extra_rules = false

# hand-off views, committed from `make views`
[[rebuilt]]
committed = "views/carina_lrt_revb/*.lef"
built = "build/carina_lrt_revb/handoff/*.lef"

[[rebuilt]]
committed = "views/carina_lrt_revb/*.lib"
built = "build/carina_lrt_revb/handoff/*.lib"

[[rebuilt]]
committed = "views/carina_lrt_revb/*_pins.txt"
built = "build/carina_lrt_revb/handoff/*_pins.txt"

[[rebuilt]]
committed = "views/carina_lrt_revb/*_spares.txt"
built = "build/carina_lrt_revb/handoff/*_spares.txt"
