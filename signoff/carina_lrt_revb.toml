include = ["signoff/carina_lrt_revb.limits.toml", "signoff/carina_lrt_common.toml"]
design = "design.json"
patience = 4

# revision B is placed and routed from revision A's synthesized netlist
[files]
synth = "build/carina_lrt/1_synth.v"
odb = "build/carina_lrt_revb/final.odb"
gds = "build/carina_lrt_revb/final.gds"

# Revision A's placed database holds its netlist with the scan chains stitched. Revision B takes
# the same synthesized netlist and stitches its chains in A's order (flow/scripts/scan_stitch.tcl).
[frozen]
start = "build/carina_lrt/5_place.odb"
keep = ["logic", "ports"]
reason = "revision B reuses revision A's synthesized netlist without resynthesis, and revision A's scan chain order"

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
