# Flow settings with a halo below 20 um and signals allowed onto TopMetal2
export CORE_UTILIZATION = 53
export UTILIZATION_TOLERANCE = 3
export CORE_ASPECT_RATIO = 1.3
export MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export STRAP_LAYER = TopMetal1
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_BUS = 1
