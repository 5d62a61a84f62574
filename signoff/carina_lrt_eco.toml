include = ["signoff/carina_lrt.limits.toml", "signoff/carina_lrt_common.toml"]
design = "build/eco/design.json"
patience = 4

# the patched RTL's synthesis serves both revisions, so that their logic stays equal
[files]
synth = "build/carina_lrt_eco/1_synth.v"
odb = "build/carina_lrt_eco/final.odb"
gds = "build/carina_lrt_eco/final.gds"

# The change is made in the metal and via layers of the base's routed database, with its spares.
[frozen]
start = "build/carina_lrt/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 keeps the base layers, pins and outline of release 1.1's layout, and changes only metal and vias"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views, committed from `make views-eco`
[[rebuilt]]
committed = "views/carina_lrt_eco/*.lef"
built = "build/carina_lrt_eco/handoff/*.lef"

[[rebuilt]]
committed = "views/carina_lrt_eco/*.lib"
built = "build/carina_lrt_eco/handoff/*.lib"

[[rebuilt]]
committed = "views/carina_lrt_eco/*_pins.txt"
built = "build/carina_lrt_eco/handoff/*_pins.txt"

[[rebuilt]]
committed = "views/carina_lrt_eco/*_spares.txt"
built = "build/carina_lrt_eco/handoff/*_spares.txt"
