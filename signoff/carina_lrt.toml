include = ["signoff/carina_lrt.limits.toml", "signoff/carina_lrt_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/carina_lrt/1_synth.v"
odb = "build/carina_lrt/final.odb"
gds = "build/carina_lrt/final.gds"

# hand-off views, committed from `make views`
[[rebuilt]]
committed = "views/carina_lrt/*.lef"
built = "build/carina_lrt/handoff/*.lef"

[[rebuilt]]
committed = "views/carina_lrt/*.lib"
built = "build/carina_lrt/handoff/*.lib"

[[rebuilt]]
committed = "views/carina_lrt/*_pins.txt"
built = "build/carina_lrt/handoff/*_pins.txt"

[[rebuilt]]
committed = "views/carina_lrt/*_spares.txt"
built = "build/carina_lrt/handoff/*_spares.txt"
