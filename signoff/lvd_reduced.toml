include = ["signoff/lvd_reduced.limits.toml", "signoff/lvd_common.toml"]
design = "design.json"

# The reduced outline is an ECO on the sized outline's signed-off database (make outline-eco): the
# notch's east edge moves 690.24 um east and the symbol pins move with it. The clock ECO
# (flow/clock_split_eco.tcl) then runs on it as on the sized outline (reduced_eco from reduced, and
# the base sized_eco3 from sized_eco2).
[vars]
base = "sized_eco3"
variant = "reduced_eco"

# files.synth is the sized outline's final netlist, scan chains included, so that equiv proves the
# reduced outline's final netlist equal to it register by register
[files]
synth = "build/flow/results/ihp-sg13g2/lvd/$base/6_final.v"
odb = "build/flow/results/ihp-sg13g2/lvd/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lvd/$variant/6_final.gds"

# scan stands in files.synth too, so equiv compares the chains with scan_en free; rtl compares the
# functional mode with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops replace plain ones at the sized outline's floorplan and the chains are stitched after its global placement; the ports stand in the RTL with outputs tied low"

[frozen]
start = "build/flow/results/ihp-sg13g2/lvd/$base/6_final.odb"
keep = ["logic", "pin_order", "outline", "pins"]
except = ["sym_valid", "sym_ready", "sym_first", "sym_data"]
reason = "the symbol pins move with the notch's east edge by the strip's width, which is the change"

# hand-off views (make handoff), committed and rebuilt from this database
[[rebuilt]]
committed = "views/reduced/*.lib"
built = "build/handoff/$variant/*.lib"

[[rebuilt]]
committed = "views/reduced/*.lef"
built = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "views/reduced/*.csv"
built = "build/handoff/$variant/*.csv"

# the candidate store's collision hold, whose loss only the wrapper's assertion shows
[[fault]]
patch = "tests/faults/cand_no_hold.patch"
fails = "bench"
