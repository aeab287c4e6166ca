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

# Synthesis
# The ABC script is the kit flow's area script, which maps for delay.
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
export SITE = CoreSite
export MACRO_HALO = 20
export GAP_MOUTH_DEPTH = 40
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3
export WEST_PIN_PITCH = 4.2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO PLACE_AREA_ALLOWANCE CORE_MARGIN SITE \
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
PDN_SETTINGS = RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH STRAP_OFFSET MACRO_STRIPE_LAYER \
  MACRO_STRIPE_WIDTH MACRO_STRIPE_PITCH MACRO_STRIPE_OFFSET

# Scan
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_BUS = 1
export SCAN_BAND = 20

# Placement
export PLACE_DENSITY = 0.60
export LAYER_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export OCV_DERATE = 0.05
export SETUP_MARGIN = 0.0
PLACE_SETTINGS = SCAN_CHAINS_CORE SCAN_CHAINS_BUS SCAN_BAND PLACE_DENSITY LAYER_ADJUSTMENT \
  OCV_DERATE SETUP_MARGIN
