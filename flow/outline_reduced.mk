# The reduced outline of the sized one: the same die and core, with the notch's east edge moved
# east over the strip (1,845.60 + 690.24 = 2,535.84 um from the core's west edge, 5,283 sites), so
# that the chip gains one eighth of the L. The memories keep their places, since none lies in the
# strip; the symbol pins move east with the notch's edge, and the north pins keep the full
# outline's places (LVD_PIN_NOTCH, the full outline's notch width). The outline is made by the ECO on
# the sized outline's routed database (make outline-eco), and its target is 48% over the smaller L.
export DIE_AREA = 0 0 3710.88 1871.10
export CORE_AREA = 10.08 11.34 3700.80 1859.76
export LVD_NOTCH = 2535.84 924.21
export LVD_STRIP = 1845.60 2535.84
export LVD_PIN_NOTCH = 1845.36
export LVD_OUTLINE_FROZEN = 1
export LVD_UTILIZATION_TARGET = 48
