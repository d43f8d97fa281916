include = ["signoff/lvd.limits.toml", "signoff/lvd_common.toml"]
design = "design.json"

# The kit's extra DRC rules run flat and on one core a part; on this 6.9 mm2 die the latch-up part
# and the general front-end part have not finished within 180 minutes (runs 14 and 15). The whole
# run keeps the stock time-outs, so that its verdict comes within a session; signoff/lvd_drc.toml
# runs the DRC alone with longer ones.

# the flow's database: by default the clock ECO (flow/clock_split_eco.tcl) after the second timing
# ECO round of the sized outline (make signoff);
# -D stage=3_place judges the placed one while the later stages are built, and -D variant=base_eco2
# the first estimate of the outline
[vars]
stage = "6_final"
variant = "sized_eco3"

[files]
synth = "build/flow/results/ihp-sg13g2/lvd/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lvd/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/lvd/$variant/6_final.gds"

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement; the ports stand in the RTL with outputs tied low"

# hand-off views (make handoff), committed and rebuilt from this database
[[rebuilt]]
committed = "views/sized/*.lib"
built = "build/handoff/$variant/*.lib"

[[rebuilt]]
committed = "views/sized/*.lef"
built = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "views/sized/*.csv"
built = "build/handoff/$variant/*.csv"

# the candidate store's collision hold, whose loss only the wrapper's assertion shows
[[fault]]
patch = "tests/faults/cand_no_hold.patch"
fails = "bench"
