include = "signoff/izar_dsp.limits.toml"
design = "design.json"

# One source divides down to both clocks, with rising edges aligned at the pins
related_clocks = [["core_clk", "bus_clk"]]

[files]
synth = "build/izar_dsp/1_synth.v"
odb = "build/izar_dsp/6_final.odb"
gds = "build/izar_dsp/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/izar_dsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/izar_dsp_shift.sdc"]

# Clock, reset and test pins
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Scan ports in func, with the budget of the interrupts beside them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.6]
load_ff = 20

# Scan ports in shift, a quarter of the 40 ns period on each side
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# Functional ports in shift, with their func budgets
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq*"
modes = ["shift"]
output_ns = [0.0, 4.6]
load_ff = 20

[[timing.port]]
name = "event_out"
modes = ["shift"]
output_ns = [0.0, 4.6]
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave decodes word addresses, and the memory map ignores byte address bits 1:0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are stitched after placement, and scan_out is tied low in the RTL until then"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "bus_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on the always-on clock of every domain it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "bus_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"

# Crossings with the top level's TopMetal2 straps at a 150 um pitch, from signoff/power_sources.tcl
# on the layout of the fixed outline
sources.VDD = [
  ["TopMetal1", 60.08, 37.50],
  ["TopMetal1", 120.08, 37.50],
  ["TopMetal1", 180.08, 37.50],
  ["TopMetal1", 240.08, 37.50],
  ["TopMetal1", 300.08, 37.50],
  ["TopMetal1", 360.08, 37.50],
  ["TopMetal1", 420.08, 37.50],
  ["TopMetal1", 480.08, 37.50],
  ["TopMetal1", 540.08, 37.50],
  ["TopMetal1", 600.08, 37.50],
  ["TopMetal1", 660.08, 37.50],
  ["TopMetal1", 720.08, 37.50],
  ["TopMetal1", 780.08, 37.50],
  ["TopMetal1", 840.08, 37.50],
  ["TopMetal1", 900.08, 37.50],
  ["TopMetal1", 960.08, 37.50],
  ["TopMetal1", 1020.08, 37.50],
  ["TopMetal1", 1080.08, 37.50],
  ["TopMetal1", 1140.08, 37.50],
  ["TopMetal1", 1200.08, 37.50],
  ["TopMetal1", 1260.08, 37.50],
  ["TopMetal1", 1320.08, 37.50],
  ["TopMetal1", 1380.08, 37.50],
  ["TopMetal1", 1440.08, 37.50],
  ["TopMetal1", 1500.08, 37.50],
  ["TopMetal1", 1560.08, 37.50],
  ["TopMetal1", 60.08, 187.50],
  ["TopMetal1", 120.08, 187.50],
  ["TopMetal1", 180.08, 187.50],
  ["TopMetal1", 240.08, 187.50],
  ["TopMetal1", 300.08, 187.50],
  ["TopMetal1", 360.08, 187.50],
  ["TopMetal1", 420.08, 187.50],
  ["TopMetal1", 480.08, 187.50],
  ["TopMetal1", 540.08, 187.50],
  ["TopMetal1", 600.08, 187.50],
  ["TopMetal1", 660.08, 187.50],
  ["TopMetal1", 720.08, 187.50],
  ["TopMetal1", 780.08, 187.50],
  ["TopMetal1", 840.08, 187.50],
  ["TopMetal1", 900.08, 187.50],
  ["TopMetal1", 960.08, 187.50],
  ["TopMetal1", 1020.08, 187.50],
  ["TopMetal1", 1080.08, 187.50],
  ["TopMetal1", 1140.08, 187.50],
  ["TopMetal1", 1200.08, 187.50],
  ["TopMetal1", 1260.08, 187.50],
  ["TopMetal1", 1320.08, 187.50],
  ["TopMetal1", 1380.08, 187.50],
  ["TopMetal1", 1440.08, 187.50],
  ["TopMetal1", 1500.08, 187.50],
  ["TopMetal1", 1560.08, 187.50],
  ["TopMetal1", 60.08, 337.50],
  ["TopMetal1", 120.08, 337.50],
  ["TopMetal1", 180.08, 337.50],
  ["TopMetal1", 240.08, 337.50],
  ["TopMetal1", 300.08, 337.50],
  ["TopMetal1", 360.08, 337.50],
  ["TopMetal1", 420.08, 337.50],
  ["TopMetal1", 480.08, 337.50],
  ["TopMetal1", 540.08, 337.50],
  ["TopMetal1", 600.08, 337.50],
  ["TopMetal1", 660.08, 337.50],
  ["TopMetal1", 720.08, 337.50],
  ["TopMetal1", 780.08, 337.50],
  ["TopMetal1", 840.08, 337.50],
  ["TopMetal1", 900.08, 337.50],
  ["TopMetal1", 960.08, 337.50],
  ["TopMetal1", 1020.08, 337.50],
  ["TopMetal1", 1080.08, 337.50],
  ["TopMetal1", 1140.08, 337.50],
  ["TopMetal1", 1200.08, 337.50],
  ["TopMetal1", 1260.08, 337.50],
  ["TopMetal1", 1320.08, 337.50],
  ["TopMetal1", 1380.08, 337.50],
  ["TopMetal1", 1440.08, 337.50],
  ["TopMetal1", 1500.08, 337.50],
  ["TopMetal1", 1560.08, 337.50],
  ["TopMetal1", 60.08, 487.50],
  ["TopMetal1", 120.08, 487.50],
  ["TopMetal1", 180.08, 487.50],
  ["TopMetal1", 240.08, 487.50],
  ["TopMetal1", 300.08, 487.50],
  ["TopMetal1", 360.08, 487.50],
  ["TopMetal1", 420.08, 487.50],
  ["TopMetal1", 480.08, 487.50],
  ["TopMetal1", 540.08, 487.50],
  ["TopMetal1", 600.08, 487.50],
  ["TopMetal1", 660.08, 487.50],
  ["TopMetal1", 720.08, 487.50],
  ["TopMetal1", 780.08, 487.50],
  ["TopMetal1", 840.08, 487.50],
  ["TopMetal1", 900.08, 487.50],
  ["TopMetal1", 960.08, 487.50],
  ["TopMetal1", 1020.08, 487.50],
  ["TopMetal1", 1080.08, 487.50],
  ["TopMetal1", 1140.08, 487.50],
  ["TopMetal1", 1200.08, 487.50],
  ["TopMetal1", 1260.08, 487.50],
  ["TopMetal1", 1320.08, 487.50],
  ["TopMetal1", 1380.08, 487.50],
  ["TopMetal1", 1440.08, 487.50],
  ["TopMetal1", 1500.08, 487.50],
  ["TopMetal1", 1560.08, 487.50],
  ["TopMetal1", 60.08, 637.50],
  ["TopMetal1", 120.08, 637.50],
  ["TopMetal1", 180.08, 637.50],
  ["TopMetal1", 240.08, 637.50],
  ["TopMetal1", 300.08, 637.50],
  ["TopMetal1", 360.08, 637.50],
  ["TopMetal1", 420.08, 637.50],
  ["TopMetal1", 480.08, 637.50],
  ["TopMetal1", 540.08, 637.50],
  ["TopMetal1", 600.08, 637.50],
  ["TopMetal1", 660.08, 637.50],
  ["TopMetal1", 720.08, 637.50],
  ["TopMetal1", 780.08, 637.50],
  ["TopMetal1", 840.08, 637.50],
  ["TopMetal1", 900.08, 637.50],
  ["TopMetal1", 960.08, 637.50],
  ["TopMetal1", 1020.08, 637.50],
  ["TopMetal1", 1080.08, 637.50],
  ["TopMetal1", 1140.08, 637.50],
  ["TopMetal1", 1200.08, 637.50],
  ["TopMetal1", 1260.08, 637.50],
  ["TopMetal1", 1320.08, 637.50],
  ["TopMetal1", 1380.08, 637.50],
  ["TopMetal1", 1440.08, 637.50],
  ["TopMetal1", 1500.08, 637.50],
  ["TopMetal1", 1560.08, 637.50],
  ["TopMetal1", 60.08, 787.50],
  ["TopMetal1", 120.08, 787.50],
  ["TopMetal1", 180.08, 787.50],
  ["TopMetal1", 240.08, 787.50],
  ["TopMetal1", 300.08, 787.50],
  ["TopMetal1", 360.08, 787.50],
  ["TopMetal1", 420.08, 787.50],
  ["TopMetal1", 480.08, 787.50],
  ["TopMetal1", 540.08, 787.50],
  ["TopMetal1", 600.08, 787.50],
  ["TopMetal1", 660.08, 787.50],
  ["TopMetal1", 720.08, 787.50],
  ["TopMetal1", 780.08, 787.50],
  ["TopMetal1", 840.08, 787.50],
  ["TopMetal1", 900.08, 787.50],
  ["TopMetal1", 960.08, 787.50],
  ["TopMetal1", 1020.08, 787.50],
  ["TopMetal1", 1080.08, 787.50],
  ["TopMetal1", 1140.08, 787.50],
  ["TopMetal1", 1200.08, 787.50],
  ["TopMetal1", 1260.08, 787.50],
  ["TopMetal1", 1320.08, 787.50],
  ["TopMetal1", 1380.08, 787.50],
  ["TopMetal1", 1440.08, 787.50],
  ["TopMetal1", 1500.08, 787.50],
  ["TopMetal1", 1560.08, 787.50],
  ["TopMetal1", 60.08, 937.50],
  ["TopMetal1", 120.08, 937.50],
  ["TopMetal1", 180.08, 937.50],
  ["TopMetal1", 240.08, 937.50],
  ["TopMetal1", 300.08, 937.50],
  ["TopMetal1", 360.08, 937.50],
  ["TopMetal1", 420.08, 937.50],
  ["TopMetal1", 480.08, 937.50],
  ["TopMetal1", 540.08, 937.50],
  ["TopMetal1", 600.08, 937.50],
  ["TopMetal1", 660.08, 937.50],
  ["TopMetal1", 720.08, 937.50],
  ["TopMetal1", 780.08, 937.50],
  ["TopMetal1", 840.08, 937.50],
  ["TopMetal1", 900.08, 937.50],
  ["TopMetal1", 960.08, 937.50],
  ["TopMetal1", 1020.08, 937.50],
  ["TopMetal1", 1080.08, 937.50],
  ["TopMetal1", 1140.08, 937.50],
  ["TopMetal1", 1200.08, 937.50],
  ["TopMetal1", 1260.08, 937.50],
  ["TopMetal1", 1320.08, 937.50],
  ["TopMetal1", 1380.08, 937.50],
  ["TopMetal1", 1440.08, 937.50],
  ["TopMetal1", 1500.08, 937.50],
  ["TopMetal1", 1560.08, 937.50],
  ["TopMetal1", 60.08, 1087.50],
  ["TopMetal1", 120.08, 1087.50],
  ["TopMetal1", 180.08, 1087.50],
  ["TopMetal1", 240.08, 1087.50],
  ["TopMetal1", 300.08, 1087.50],
  ["TopMetal1", 360.08, 1087.50],
  ["TopMetal1", 420.08, 1087.50],
  ["TopMetal1", 480.08, 1087.50],
  ["TopMetal1", 540.08, 1087.50],
  ["TopMetal1", 600.08, 1087.50],
  ["TopMetal1", 660.08, 1087.50],
  ["TopMetal1", 720.08, 1087.50],
  ["TopMetal1", 780.08, 1087.50],
  ["TopMetal1", 840.08, 1087.50],
  ["TopMetal1", 900.08, 1087.50],
  ["TopMetal1", 960.08, 1087.50],
  ["TopMetal1", 1020.08, 1087.50],
  ["TopMetal1", 1080.08, 1087.50],
  ["TopMetal1", 1140.08, 1087.50],
  ["TopMetal1", 1200.08, 1087.50],
  ["TopMetal1", 1260.08, 1087.50],
  ["TopMetal1", 1320.08, 1087.50],
  ["TopMetal1", 1380.08, 1087.50],
  ["TopMetal1", 1440.08, 1087.50],
  ["TopMetal1", 1500.08, 1087.50],
  ["TopMetal1", 1560.08, 1087.50],
  ["TopMetal1", 60.08, 1237.50],
  ["TopMetal1", 120.08, 1237.50],
  ["TopMetal1", 180.08, 1237.50],
  ["TopMetal1", 240.08, 1237.50],
  ["TopMetal1", 300.08, 1237.50],
  ["TopMetal1", 360.08, 1237.50],
  ["TopMetal1", 420.08, 1237.50],
  ["TopMetal1", 480.08, 1237.50],
  ["TopMetal1", 540.08, 1237.50],
  ["TopMetal1", 600.08, 1237.50],
  ["TopMetal1", 660.08, 1237.50],
  ["TopMetal1", 720.08, 1237.50],
  ["TopMetal1", 780.08, 1237.50],
  ["TopMetal1", 840.08, 1237.50],
  ["TopMetal1", 900.08, 1237.50],
  ["TopMetal1", 960.08, 1237.50],
  ["TopMetal1", 1020.08, 1237.50],
  ["TopMetal1", 1080.08, 1237.50],
  ["TopMetal1", 1140.08, 1237.50],
  ["TopMetal1", 1200.08, 1237.50],
  ["TopMetal1", 1260.08, 1237.50],
  ["TopMetal1", 1320.08, 1237.50],
  ["TopMetal1", 1380.08, 1237.50],
  ["TopMetal1", 1440.08, 1237.50],
  ["TopMetal1", 1500.08, 1237.50],
  ["TopMetal1", 1560.08, 1237.50],
]
sources.VSS = [
  ["TopMetal1", 30.08, 112.50],
  ["TopMetal1", 90.08, 112.50],
  ["TopMetal1", 150.08, 112.50],
  ["TopMetal1", 210.08, 112.50],
  ["TopMetal1", 270.08, 112.50],
  ["TopMetal1", 330.08, 112.50],
  ["TopMetal1", 390.08, 112.50],
  ["TopMetal1", 450.08, 112.50],
  ["TopMetal1", 510.08, 112.50],
  ["TopMetal1", 570.08, 112.50],
  ["TopMetal1", 630.08, 112.50],
  ["TopMetal1", 690.08, 112.50],
  ["TopMetal1", 750.08, 112.50],
  ["TopMetal1", 810.08, 112.50],
  ["TopMetal1", 870.08, 112.50],
  ["TopMetal1", 930.08, 112.50],
  ["TopMetal1", 990.08, 112.50],
  ["TopMetal1", 1050.08, 112.50],
  ["TopMetal1", 1110.08, 112.50],
  ["TopMetal1", 1170.08, 112.50],
  ["TopMetal1", 1230.08, 112.50],
  ["TopMetal1", 1290.08, 112.50],
  ["TopMetal1", 1350.08, 112.50],
  ["TopMetal1", 1410.08, 112.50],
  ["TopMetal1", 1470.08, 112.50],
  ["TopMetal1", 1530.08, 112.50],
  ["TopMetal1", 1590.08, 112.50],
  ["TopMetal1", 30.08, 262.50],
  ["TopMetal1", 90.08, 262.50],
  ["TopMetal1", 150.08, 262.50],
  ["TopMetal1", 210.08, 262.50],
  ["TopMetal1", 270.08, 262.50],
  ["TopMetal1", 330.08, 262.50],
  ["TopMetal1", 390.08, 262.50],
  ["TopMetal1", 450.08, 262.50],
  ["TopMetal1", 510.08, 262.50],
  ["TopMetal1", 570.08, 262.50],
  ["TopMetal1", 630.08, 262.50],
  ["TopMetal1", 690.08, 262.50],
  ["TopMetal1", 750.08, 262.50],
  ["TopMetal1", 810.08, 262.50],
  ["TopMetal1", 870.08, 262.50],
  ["TopMetal1", 930.08, 262.50],
  ["TopMetal1", 990.08, 262.50],
  ["TopMetal1", 1050.08, 262.50],
  ["TopMetal1", 1110.08, 262.50],
  ["TopMetal1", 1170.08, 262.50],
  ["TopMetal1", 1230.08, 262.50],
  ["TopMetal1", 1290.08, 262.50],
  ["TopMetal1", 1350.08, 262.50],
  ["TopMetal1", 1410.08, 262.50],
  ["TopMetal1", 1470.08, 262.50],
  ["TopMetal1", 1530.08, 262.50],
  ["TopMetal1", 1590.08, 262.50],
  ["TopMetal1", 30.08, 412.50],
  ["TopMetal1", 90.08, 412.50],
  ["TopMetal1", 150.08, 412.50],
  ["TopMetal1", 210.08, 412.50],
  ["TopMetal1", 270.08, 412.50],
  ["TopMetal1", 330.08, 412.50],
  ["TopMetal1", 390.08, 412.50],
  ["TopMetal1", 450.08, 412.50],
  ["TopMetal1", 510.08, 412.50],
  ["TopMetal1", 570.08, 412.50],
  ["TopMetal1", 630.08, 412.50],
  ["TopMetal1", 690.08, 412.50],
  ["TopMetal1", 750.08, 412.50],
  ["TopMetal1", 810.08, 412.50],
  ["TopMetal1", 870.08, 412.50],
  ["TopMetal1", 930.08, 412.50],
  ["TopMetal1", 990.08, 412.50],
  ["TopMetal1", 1050.08, 412.50],
  ["TopMetal1", 1110.08, 412.50],
  ["TopMetal1", 1170.08, 412.50],
  ["TopMetal1", 1230.08, 412.50],
  ["TopMetal1", 1290.08, 412.50],
  ["TopMetal1", 1350.08, 412.50],
  ["TopMetal1", 1410.08, 412.50],
  ["TopMetal1", 1470.08, 412.50],
  ["TopMetal1", 1530.08, 412.50],
  ["TopMetal1", 1590.08, 412.50],
  ["TopMetal1", 30.08, 562.50],
  ["TopMetal1", 90.08, 562.50],
  ["TopMetal1", 150.08, 562.50],
  ["TopMetal1", 210.08, 562.50],
  ["TopMetal1", 270.08, 562.50],
  ["TopMetal1", 330.08, 562.50],
  ["TopMetal1", 390.08, 562.50],
  ["TopMetal1", 450.08, 562.50],
  ["TopMetal1", 510.08, 562.50],
  ["TopMetal1", 570.08, 562.50],
  ["TopMetal1", 630.08, 562.50],
  ["TopMetal1", 690.08, 562.50],
  ["TopMetal1", 750.08, 562.50],
  ["TopMetal1", 810.08, 562.50],
  ["TopMetal1", 870.08, 562.50],
  ["TopMetal1", 930.08, 562.50],
  ["TopMetal1", 990.08, 562.50],
  ["TopMetal1", 1050.08, 562.50],
  ["TopMetal1", 1110.08, 562.50],
  ["TopMetal1", 1170.08, 562.50],
  ["TopMetal1", 1230.08, 562.50],
  ["TopMetal1", 1290.08, 562.50],
  ["TopMetal1", 1350.08, 562.50],
  ["TopMetal1", 1410.08, 562.50],
  ["TopMetal1", 1470.08, 562.50],
  ["TopMetal1", 1530.08, 562.50],
  ["TopMetal1", 1590.08, 562.50],
  ["TopMetal1", 30.08, 712.50],
  ["TopMetal1", 90.08, 712.50],
  ["TopMetal1", 150.08, 712.50],
  ["TopMetal1", 210.08, 712.50],
  ["TopMetal1", 270.08, 712.50],
  ["TopMetal1", 330.08, 712.50],
  ["TopMetal1", 390.08, 712.50],
  ["TopMetal1", 450.08, 712.50],
  ["TopMetal1", 510.08, 712.50],
  ["TopMetal1", 570.08, 712.50],
  ["TopMetal1", 630.08, 712.50],
  ["TopMetal1", 690.08, 712.50],
  ["TopMetal1", 750.08, 712.50],
  ["TopMetal1", 810.08, 712.50],
  ["TopMetal1", 870.08, 712.50],
  ["TopMetal1", 930.08, 712.50],
  ["TopMetal1", 990.08, 712.50],
  ["TopMetal1", 1050.08, 712.50],
  ["TopMetal1", 1110.08, 712.50],
  ["TopMetal1", 1170.08, 712.50],
  ["TopMetal1", 1230.08, 712.50],
  ["TopMetal1", 1290.08, 712.50],
  ["TopMetal1", 1350.08, 712.50],
  ["TopMetal1", 1410.08, 712.50],
  ["TopMetal1", 1470.08, 712.50],
  ["TopMetal1", 1530.08, 712.50],
  ["TopMetal1", 1590.08, 712.50],
  ["TopMetal1", 30.08, 862.50],
  ["TopMetal1", 90.08, 862.50],
  ["TopMetal1", 150.08, 862.50],
  ["TopMetal1", 210.08, 862.50],
  ["TopMetal1", 270.08, 862.50],
  ["TopMetal1", 330.08, 862.50],
  ["TopMetal1", 390.08, 862.50],
  ["TopMetal1", 450.08, 862.50],
  ["TopMetal1", 510.08, 862.50],
  ["TopMetal1", 570.08, 862.50],
  ["TopMetal1", 630.08, 862.50],
  ["TopMetal1", 690.08, 862.50],
  ["TopMetal1", 750.08, 862.50],
  ["TopMetal1", 810.08, 862.50],
  ["TopMetal1", 870.08, 862.50],
  ["TopMetal1", 930.08, 862.50],
  ["TopMetal1", 990.08, 862.50],
  ["TopMetal1", 1050.08, 862.50],
  ["TopMetal1", 1110.08, 862.50],
  ["TopMetal1", 1170.08, 862.50],
  ["TopMetal1", 1230.08, 862.50],
  ["TopMetal1", 1290.08, 862.50],
  ["TopMetal1", 1350.08, 862.50],
  ["TopMetal1", 1410.08, 862.50],
  ["TopMetal1", 1470.08, 862.50],
  ["TopMetal1", 1530.08, 862.50],
  ["TopMetal1", 1590.08, 862.50],
  ["TopMetal1", 30.08, 1012.50],
  ["TopMetal1", 90.08, 1012.50],
  ["TopMetal1", 150.08, 1012.50],
  ["TopMetal1", 210.08, 1012.50],
  ["TopMetal1", 270.08, 1012.50],
  ["TopMetal1", 330.08, 1012.50],
  ["TopMetal1", 390.08, 1012.50],
  ["TopMetal1", 450.08, 1012.50],
  ["TopMetal1", 510.08, 1012.50],
  ["TopMetal1", 570.08, 1012.50],
  ["TopMetal1", 630.08, 1012.50],
  ["TopMetal1", 690.08, 1012.50],
  ["TopMetal1", 750.08, 1012.50],
  ["TopMetal1", 810.08, 1012.50],
  ["TopMetal1", 870.08, 1012.50],
  ["TopMetal1", 930.08, 1012.50],
  ["TopMetal1", 990.08, 1012.50],
  ["TopMetal1", 1050.08, 1012.50],
  ["TopMetal1", 1110.08, 1012.50],
  ["TopMetal1", 1170.08, 1012.50],
  ["TopMetal1", 1230.08, 1012.50],
  ["TopMetal1", 1290.08, 1012.50],
  ["TopMetal1", 1350.08, 1012.50],
  ["TopMetal1", 1410.08, 1012.50],
  ["TopMetal1", 1470.08, 1012.50],
  ["TopMetal1", 1530.08, 1012.50],
  ["TopMetal1", 1590.08, 1012.50],
  ["TopMetal1", 30.08, 1162.50],
  ["TopMetal1", 90.08, 1162.50],
  ["TopMetal1", 150.08, 1162.50],
  ["TopMetal1", 210.08, 1162.50],
  ["TopMetal1", 270.08, 1162.50],
  ["TopMetal1", 330.08, 1162.50],
  ["TopMetal1", 390.08, 1162.50],
  ["TopMetal1", 450.08, 1162.50],
  ["TopMetal1", 510.08, 1162.50],
  ["TopMetal1", 570.08, 1162.50],
  ["TopMetal1", 630.08, 1162.50],
  ["TopMetal1", 690.08, 1162.50],
  ["TopMetal1", 750.08, 1162.50],
  ["TopMetal1", 810.08, 1162.50],
  ["TopMetal1", 870.08, 1162.50],
  ["TopMetal1", 930.08, 1162.50],
  ["TopMetal1", 990.08, 1162.50],
  ["TopMetal1", 1050.08, 1162.50],
  ["TopMetal1", 1110.08, 1162.50],
  ["TopMetal1", 1170.08, 1162.50],
  ["TopMetal1", 1230.08, 1162.50],
  ["TopMetal1", 1290.08, 1162.50],
  ["TopMetal1", 1350.08, 1162.50],
  ["TopMetal1", 1410.08, 1162.50],
  ["TopMetal1", 1470.08, 1162.50],
  ["TopMetal1", 1530.08, 1162.50],
  ["TopMetal1", 1590.08, 1162.50],
]

# Release 1.4 power recovery at the same throughput
# 31.98 mW is 90% of release 1.3's 35.53 mW in the FIR window. The bench figures hold 1.3's.
[[goal]]
figure = "power_mw"
max = 31.98

[[goal]]
figure = "bench_fir_cycles_per_sample"
max = 37.62

[[goal]]
figure = "bench_branch_target_cycles"
max = 4

[[goal]]
figure = "bench_mac_stall_cycles"
max = 0

# recorded only
[[goal]]
figure = "workload_energy_nj"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "internal_power_mw"

[[goal]]
figure = "switching_power_mw"

[[goal]]
figure = "leakage_power_mw"

# Hand-off views committed under views/, against the ones that make views builds
[[rebuilt]]
committed = "views/izar_dsp.lef"
built = "build/izar_dsp/views/izar_dsp.lef"

[[rebuilt]]
committed = "views/izar_dsp_slow.lib"
built = "build/izar_dsp/views/izar_dsp_slow.lib"

[[rebuilt]]
committed = "views/izar_dsp_fast.lib"
built = "build/izar_dsp/views/izar_dsp_fast.lib"

# Input overrun flag (release 1.1)
[[fault]]
patch = "tests/faults/overrun_set_without_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_set_from_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_clear_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_clear_any_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_clear_any_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_clear_on_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_reset_to_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_read_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_read_late.patch"
fails = "bench"

# Output underrun flag and the error interrupt (release 1.3)
[[fault]]
patch = "tests/faults/underrun_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/underrun_clear_by_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/underrun_clear_any_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/underrun_read_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/underrun_set_without_arm.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/underrun_armed_from_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/underrun_armed_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_without_overrun_rise.patch"
fails = "bench"
