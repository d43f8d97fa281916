# The first estimate of the outline, which runs 01 to 14 use: the plan's 3,520 x 1,760 um core
# rounded to whole sites (0.48 um) and rows (3.78 um), with a margin of 21 sites at the west and
# east edges and 3 rows at the south and north edges. The southwest quarter is the notch, and the
# strip that the reduced outline gives up lies east of it (x from the core's west edge, in um).
export DIE_AREA = 0 0 3540.00 1780.38
export CORE_AREA = 10.08 11.34 3529.92 1769.04
export LVD_NOTCH = 1760 880
export LVD_STRIP = 1760 2420
export LVD_OUTLINE_FROZEN = 0
