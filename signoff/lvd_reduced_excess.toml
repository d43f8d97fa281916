include = ["signoff/lvd_reduced.limits.toml", "signoff/lvd_common.toml"]

# Release 1.2: the excess limit as a functional ECO (make excess-eco) on release 1.1's final
# database of the reduced outline. The RTL and bench are the patched copy that make excess-copy
# writes from eco/excess.patch.
design = "build/excess/design.json"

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
except = ["sym_valid", "sym_ready", "sym_first", "sym_data"]
reason = "the ECO adds the excess limit's registers, their cones, one gate on the start decision and the buffers that their loads need, and moves no cell of the start; the symbol pins keep the outline ECO's exception, since they moved with the notch's east edge"

# the candidate store's collision hold, whose loss only the wrapper's assertion shows; the patched
# copy is made again after the fault is planted
[[fault]]
patch = "tests/faults/cand_no_hold.patch"
build = "make excess-copy"
fails = "bench"
