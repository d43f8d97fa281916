# DRC alone, with the kit's extra rules given the time that they need on this die:
#   signoff run signoff/lvd_drc.toml --only drc --out build/signoff-drc
# every other setting is the design's (signoff/lvd.toml); patience 1.85 gives each part 333
# minutes, the most that fits a session after the GDS is rebuilt
include = "signoff/lvd.toml"
name = "lvd"
patience = 1.85
