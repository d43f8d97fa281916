include = ["signoff/lvd.limits.toml", "signoff/lvd_common.toml", "signoff/lvd_excess_common.toml"]

# Release 1.2: the excess limit and the crossing mends as a functional ECO (make excess-eco) on
# release 1.1's final database of the sized outline.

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
reason = "the ECO adds the excess limit's registers and their cones, one gate on the start decision, the crossings' take and commit registers, one gate on the snapshot's clock gate enable and the buffers that their loads need, and moves no cell of the start"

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
