include = ["signoff/lvd_reduced.limits.toml", "signoff/lvd_common.toml", "signoff/lvd_excess_common.toml"]

# Release 1.2: the excess limit and the crossing mends as a functional ECO (make excess-eco) on
# release 1.1's final database of the reduced outline.

[vars]
stage = "6_final"
variant = "reduced_excess"
start = "reduced_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/lvd/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lvd/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/lvd/$variant/6_final.gds"

# scan is added in the layout, here in the sized outline's layout before the outline ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the sized outline's floorplan, the chains are stitched after its global placement, and the ECO's flops join them; the ports stand in the RTL with outputs tied low"

[frozen]
start = "build/flow/results/ihp-sg13g2/lvd/$start/6_final.odb"
keep = ["placement", "outline", "pins", "pin_order"]
reason = "the ECO adds the excess limit's registers and their cones, one gate on the start decision, the crossings' take and commit registers, one gate on the snapshot's clock gate enable and the buffers that their loads need, and moves no cell of the start; the symbol pins moved with the notch's edge in the outline ECO, before this start, so against it they need no exception (sign-off fails an exception that matches no change)"

# hand-off views (make handoff), committed in folders of their own and rebuilt from this database
[[rebuilt]]
committed = "views/reduced_excess/*.lib"
built = "build/handoff/$variant/*.lib"

[[rebuilt]]
committed = "views/reduced_excess/*.lef"
built = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "views/reduced_excess/*.csv"
built = "build/handoff/$variant/*.csv"
