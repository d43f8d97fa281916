# Release 1.2's settings shared by both outlines' configurations. The RTL and bench are the patched
# copy that make excess-copy writes from eco/excess.patch and eco/crossing.patch.
design = "build/excess/design.json"

# the ECO's own figures, derived in doc/floorplan.rst, section "Release 1.2 ECO"
[[goal]]
figure = "cells_added"
max = 280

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
max = 1122

# the candidate store's collision hold, whose loss only the wrapper's assertion shows; the patched
# copy is made again after the fault is planted
[[fault]]
patch = "tests/faults/cand_no_hold.patch"
build = "make excess-copy"
fails = "bench"

# the crossings' commits without the other domain's reset status, which the ring's assertions show
[[fault]]
name = "crossing_unqualified"
build = "make excess-copy && patch -s -p1 < tests/faults/crossing_unqualified.patch"
fails = "bench"

# the held snapshot frozen during a ring reset, which the ring reset snapshot test shows
[[fault]]
name = "snapshot_stale"
build = "make excess-copy && patch -s -p1 < tests/faults/snapshot_stale.patch"
fails = "bench"
