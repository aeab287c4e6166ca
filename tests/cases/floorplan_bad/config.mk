# Flow settings with a halo below 20 um and signals allowed onto TopMetal2, and the spare settings
export CORE_UTILIZATION = 53
export UTILIZATION_TOLERANCE = 3
export CORE_ASPECT_RATIO = 1.3
export MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export STRAP_LAYER = TopMetal1
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_BUS = 1
export SPARE_GROUP = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 \
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_8 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_GROUPS = 36
export SPARE_MAX_GAP = 210
export TIE_HI = sg13g2_tiehi L_HI
export TIE_LO = sg13g2_tielo L_LO
