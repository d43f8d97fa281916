include = ["signoff/lvd.limits.toml", "signoff/lvd_common.toml"]

# Release 1.2: the excess limit as a functional ECO (make excess-eco) on release 1.1's final
# database of the sized outline. The RTL and bench are the patched copy that make excess-copy writes
# from eco/excess.patch.
design = "build/excess/design.json"

[vars]
stage = "6_final"
variant = "sized_excess"
start = "sized_eco3"

[files]
synth = "build/flow/results/ihp-sg13g2/lvd/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lvd/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/lvd/$variant/6_final.gds"

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan, the chains are stitched after global placement, and the ECO's flops join them; the ports stand in the RTL with outputs tied low"

[frozen]
start = "build/flow/results/ihp-sg13g2/lvd/$start/6_final.odb"
keep = ["placement", "outline", "pins", "pin_order"]
reason = "the ECO adds the excess limit's registers, their cones, one gate on the start decision and the buffers that their loads need, and moves no cell of the start"

# the ECO's own figures, derived in doc/floorplan.rst, section "Release 1.2 ECO": the patch's 47
# cells and at most one repair buffer for each of the 34 existing nets that it loads, no start
# cell moved, removed or resized, and at most 1% of the block's nets routed again
[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 374

# hand-off views (make handoff), committed in folders of their own and rebuilt from this database
[[rebuilt]]
committed = "views/sized_excess/*.lib"
built = "build/handoff/$variant/*.lib"

[[rebuilt]]
committed = "views/sized_excess/*.lef"
built = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "views/sized_excess/*.csv"
built = "build/handoff/$variant/*.csv"

# the candidate store's collision hold, whose loss only the wrapper's assertion shows; the patched
# copy is made again after the fault is planted
[[fault]]
patch = "tests/faults/cand_no_hold.patch"
build = "make excess-copy"
fails = "bench"
