# DRC alone, with the kit's extra rules given the time that they need on this die:
#   signoff run signoff/lvd_drc.toml --only drc --out build/signoff-drc
# every other setting is the design's (signoff/lvd.toml)
include = "signoff/lvd.toml"
name = "lvd"
patience = 3
