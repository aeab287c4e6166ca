# Izar-DSP flow settings, read by make and by the flow scripts through the environment

# Kit and libraries
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_CELL = RM_IHPSG13_1P_512x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_CELL).lef
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export THREADS = 4

# Wire estimates before extraction
# At 1.3 the placement estimate of the loads on the 20 worst routed paths of the first full
# pass matched their extracted loads at the slow corner (runs/setup_closure.rst). The fast
# corner takes sign-off's 0.88, and the cuts the technology's resistance.
export ESTIMATE_CAP_SCALE = slow 1.3 fast 0.88
export ESTIMATE_VIA_OHMS = Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2

# Synthesis
# The ABC script is the kit flow's area script, which maps for the least delay it finds and
# has no use for a target: 7.0, 7.6 and 8.474 ns as ABC_PERIOD_PS gave the same netlist.
export ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
export ABC_PERIOD_PS = 8474
export ABC_DRIVER = sg13g2_buf_4
export ABC_LOAD_FF = 6
export ADDER_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
export DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIE_HI = sg13g2_tiehi L_HI
export TIE_LO = sg13g2_tielo L_LO
export MIN_BUFFER = sg13g2_buf_1 A X
SYNTH_SETTINGS = ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF ADDER_MAP CLOCK_GATE_CELL \
  CLOCK_GATE_MIN_FLOPS DONT_USE TIE_HI TIE_LO MIN_BUFFER

# Floorplan
# Core area = (cell area at placement + macro area) / utilization, where the cell area at
# placement is the synthesized area without ABC buffers, plus the scan flops' extra area,
# times PLACE_AREA_ALLOWANCE for ties and placement repair.
export CORE_UTILIZATION = 53
export UTILIZATION_TOLERANCE = 3
export CORE_ASPECT_RATIO = 1.3
export PLACE_AREA_ALLOWANCE = 1.10
export CORE_MARGIN = 10
# Outline fixed at RTL freeze (doc/floorplan.rst)
export CORE_WIDTH = 1590.24
export CORE_HEIGHT = 1224.72
export SITE = CoreSite
export MACRO_HALO = 20
export GAP_MOUTH_DEPTH = 40
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3
export WEST_PIN_PITCH = 4.2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
FLOORPLAN_SETTINGS = CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT_RATIO PLACE_AREA_ALLOWANCE CORE_MARGIN SITE \
  MACRO_HALO GAP_MOUTH_DEPTH PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL WEST_PIN_PITCH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Power grid
export RAIL_WIDTH = 0.44
export STRAP_LAYER = TopMetal1
export STRAP_WIDTH = 5.0
export STRAP_PITCH = 60.0
export STRAP_OFFSET = 20.0
export MACRO_STRIPE_LAYER = Metal5
export MACRO_STRIPE_WIDTH = 2.0
export MACRO_STRIPE_PITCH = 10.0
export MACRO_STRIPE_OFFSET = 4.0
export SRAM_GRID_HALO = 19
PDN_SETTINGS = SRAM_GRID_HALO RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH STRAP_OFFSET MACRO_STRIPE_LAYER \
  MACRO_STRIPE_WIDTH MACRO_STRIPE_PITCH MACRO_STRIPE_OFFSET

# Scan
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_BUS = 1
export SCAN_BAND = 20

# Spare cells
# Groups on a 200 um grid centred on the core, wherever a group fits three placement rows
# (doc/floorplan.rst, Spare cells). RESET_B is held high, every other input low.
export SPARE_PITCH = 200 200
export SPARE_ROW_WIDTH = 26
export SPARE_GROUP = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 \
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_8 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
# Held by the floorplan check
export SPARE_GROUPS = 36
export SPARE_MAX_GAP = 210
SPARE_SETTINGS = SPARE_PITCH SPARE_ROW_WIDTH SPARE_GROUP SPARE_HIGH_PINS SPARE_TIE_FANOUT TIE_HI TIE_LO

# Placement
export PLACE_DENSITY = 0.60
export PLACE_TIMING_DRIVEN = 1
export BANK_OUTPUT_BUFFER = sg13g2_buf_4
export LAYER_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export OCV_DERATE = 0.05
export SETUP_MARGIN = 0.0
PLACE_SETTINGS = SCAN_CHAINS_CORE SCAN_CHAINS_BUS SCAN_BAND PLACE_DENSITY PLACE_TIMING_DRIVEN BANK_OUTPUT_BUFFER LAYER_ADJUSTMENT \
  OCV_DERATE SETUP_MARGIN

# Clock tree
# Loads per buffer or gate, the kit's fanout limit. CTS_STAGE_DELAY is the slow-corner delay
# of one buffer level, by which a gate's subtree latency is turned into levels; loads are in
# fF, with CTS_WIRE_CAP per um of clock wire.
export CTS_FANOUT = 8
export CTS_STAGE_DELAY = 0.20
export CTS_GATE_DELAY = 0.30
export CTS_GROUP_CAP = 200
export CTS_GATE_CAP = 30
export CTS_WIRE_CAP = 0.145
# A buffer's internal power follows its size and hardly its load. These limits keep the
# output slew of each size under about 0.08 ns at the typical corner, and keep the node
# levels fast enough that insertion does not grow (record of the clock-tree power runs).
export CTS_BUFFERS = sg13g2_buf_4 50 sg13g2_buf_8 120 sg13g2_buf_16 1000
export CTS_TRUNK_SPACING = 450
export CTS_HANDSHAKE_MARGIN = 0.10
export CTS_MACRO_LEAD = 0.15
export CTS_BALANCE_PASSES = 5
export CTS_ROUTED_PASSES = 2
export CTS_BALANCE_QUANTILE = 0.95
export CTS_BALANCE_TOLERANCE = 0.06
# A balance pad and a bus pin stage (sg13g2_buf_8) as measured at the slow corner with the
# late derate. Pads run at the full clock rate, so they are sg13g2_buf_2, which draws half
# the internal power of sg13g2_buf_4 for a little less delay. Hold is repaired with
# 0.10 ns in hand, since 0.05 ns left only +0.003 ns at sign-off.
export CTS_PAD_CELL = sg13g2_buf_2
export CTS_PAD_DELAY = 0.105
export CTS_TRUNK_STAGE_DELAY = 0.10
export HOLD_MARGIN = 0.10
export PORT_BUFFER = sg13g2_buf_4
# Sign-off reads the slew and load limits at 1.12 times the nominal capacitance
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
CTS_SETTINGS = CTS_FANOUT CTS_STAGE_DELAY CTS_GATE_DELAY CTS_GROUP_CAP CTS_GATE_CAP CTS_WIRE_CAP \
  CTS_BUFFERS CTS_TRUNK_SPACING CTS_HANDSHAKE_MARGIN CTS_MACRO_LEAD \
  CTS_BALANCE_PASSES CTS_ROUTED_PASSES CTS_BALANCE_QUANTILE CTS_BALANCE_TOLERANCE CTS_PAD_CELL CTS_PAD_DELAY \
  CTS_TRUNK_STAGE_DELAY HOLD_MARGIN PORT_BUFFER SLEW_MARGIN CAP_MARGIN MACRO_HALO OCV_DERATE SETUP_MARGIN \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENT

# Routing
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN = 30
export ANTENNA_ROUNDS = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENT ANTENNA_CELL ANTENNA_ITERATIONS \
  ANTENNA_MARGIN ANTENNA_ROUNDS FILL_CELLS OCV_DERATE SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN

# Final views and ECO
# Sign-off extracts with the platform's rules and scales the capacitance by 1.12 at the
# slow corner and 0.88 at the fast one. The ECO repairs setup only when the worst path
# misses by less than ECO_SETUP_LIMIT. A larger miss is the RTL's or the placement's, and
# repair on a routed database would only string buffers along it.
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export RC_SCALE = slow 1.12 fast 0.88
export ECO_SETUP_LIMIT = 1.0
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
# KLayout's Python, for the GDS stream and the layer comparison
PYTHON_EXE ?= python3
export SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_CELL).gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
FINAL_SETTINGS = RCX_RULES RC_SCALE ECO_SETUP_LIMIT FILL_CELLS OCV_DERATE SETUP_MARGIN HOLD_MARGIN \
  SLEW_MARGIN CAP_MARGIN \
  ANTENNA_CELL ANTENNA_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Metal-only ECO
# The change is routed on the signal layers of the release, Metal2 to ECO_MAX_LAYER, with the
# cells' own Metal1 pins. The top metals carry only the grid and are never touched.
export ECO_MAX_LAYER = Metal5
