# The outline sized at RTL freeze: 42% over the L at the cell area of run 12 (705,274 um2 of
# standard cells after the tree, repair and ECO, without fill, and 1,439,951 um2 of memories).
# The L's core area is then 2,145,225 / 0.42 = 5,107,679 um2; with a 2:1 core whose southwest
# quarter is the notch, the core is 3,690.6 um wide, rounded up to 7,689 sites (3,690.72 um) by
# 489 rows (1,848.42 um). The notch, half the core's width and height, is rounded out by the flow
# to 3,845 sites by 245 rows (1,845.60 x 926.10 um), which leaves an L core of 5,112,791 um2
# (42.0% at run 12's area). The margins are those of the first estimate. The strip is one eighth
# of the L core over the notch's height, 690.10 um, rounded up to 1,438 sites (690.24 um).
export DIE_AREA = 0 0 3710.88 1871.10
export CORE_AREA = 10.08 11.34 3700.80 1859.76
export LVD_NOTCH = 1845.36 924.21
export LVD_STRIP = 1845.60 2535.84
export LVD_OUTLINE_FROZEN = 1
