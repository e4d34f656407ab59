# Lane settings that break the floorplan: routing up to M7 and a narrower macro keep-out.
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
