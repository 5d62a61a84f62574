# functional mode: both clocks at speed, scan and test held off
[[mode]]
name = "func"
sdc = ["flow/constraints/carina_lrt.sdc"]
vars = { SIGNOFF_MODE = "func" }

# shift mode: both clocks at 40 ns, scan_en and test_mode held high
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

# The kit's extra DRC rules run flat on one thread: on run 9's GDS of this die one of them had not
# ended after two hours. A release leaves them out above 10,000 cells, and so does every run here.
[decks]
extra_rules = false
