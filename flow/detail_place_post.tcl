# cells added by timing repair and scan stitching join the supply nets
global_connect
