# mre_slice flow settings with the routing ceiling of the top level
export DIE_AREA = 0 0 111.9 132
export CORE_AREA = 1.08 1.08 110.82 130.92
export MACRO_ROWS_HALO_X = 6.5
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
