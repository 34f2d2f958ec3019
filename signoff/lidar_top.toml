include = "signoff/lidar_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/tile/abstract"

[files]
synth = "build/top/synth/lidar_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/top/constraints/func.sdc", "flow/top/constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/constraints/shift.sdc"]

# SHIFT MODE PORTS
# The specification budgets the ports in functional mode only. In shift mode
# every data port gets 40% of the shift clock, in and out.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
# The bank register file is a black box with our own model of its LEF's pins; its
# Liberty is typical only, so it serves every corner.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "lidar_tile"
lef = "$tile_views/lidar_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "$tile_views/lidar_tile_slow.lib", typical = "$tile_views/lidar_tile_typical.lib", fast = "$tile_views/lidar_tile_fast.lib" }

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# POWER
# The bank macro's abstract has no array power: 2.0 mW a macro is added as an
# estimate, on top of its Liberty's clock-pin energy.
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 2.0
# BUMP FEED POINTS: written by scripts/power_sources.py from the floorplan DEF; do not edit
# 17 VDD and 17 VSS bumps, 16 um pads on a 50 um grid
sources.VDD = [
  ["M9", 20.796, 19.920], ["M9", 20.796, 21.920], ["M9", 20.796, 23.920], ["M9", 20.796, 25.920], ["M9", 20.796, 27.920], ["M9", 20.796, 29.920], ["M9", 20.796, 31.920], ["M9", 20.796, 33.920], ["M9", 20.796, 35.920], ["M9", 15.596, 19.920], ["M9", 15.596, 21.920], ["M9", 15.596, 23.920], ["M9", 15.596, 25.920], ["M9", 15.596, 27.920], ["M9", 15.596, 29.920], ["M9", 15.596, 31.920], ["M9", 15.596, 33.920], ["M9", 15.596, 35.920], ["M9", 10.396, 19.920], ["M9", 10.396, 21.920], ["M9", 10.396, 23.920], ["M9", 10.396, 25.920], ["M9", 10.396, 27.920], ["M9", 10.396, 29.920], ["M9", 10.396, 31.920], ["M9", 10.396, 33.920], ["M9", 10.396, 35.920],
  ["M9", 119.596, 19.920], ["M9", 119.596, 21.920], ["M9", 119.596, 23.920], ["M9", 119.596, 25.920], ["M9", 119.596, 27.920], ["M9", 119.596, 29.920], ["M9", 119.596, 31.920], ["M9", 119.596, 33.920], ["M9", 119.596, 35.920], ["M9", 114.396, 19.920], ["M9", 114.396, 21.920], ["M9", 114.396, 23.920], ["M9", 114.396, 25.920], ["M9", 114.396, 27.920], ["M9", 114.396, 29.920], ["M9", 114.396, 31.920], ["M9", 114.396, 33.920], ["M9", 114.396, 35.920], ["M9", 109.196, 19.920], ["M9", 109.196, 21.920], ["M9", 109.196, 23.920], ["M9", 109.196, 25.920], ["M9", 109.196, 27.920], ["M9", 109.196, 29.920], ["M9", 109.196, 31.920], ["M9", 109.196, 33.920], ["M9", 109.196, 35.920],
  ["M9", 223.596, 19.920], ["M9", 223.596, 21.920], ["M9", 223.596, 23.920], ["M9", 223.596, 25.920], ["M9", 223.596, 27.920], ["M9", 223.596, 29.920], ["M9", 223.596, 31.920], ["M9", 223.596, 33.920], ["M9", 223.596, 35.920], ["M9", 218.396, 19.920], ["M9", 218.396, 21.920], ["M9", 218.396, 23.920], ["M9", 218.396, 25.920], ["M9", 218.396, 27.920], ["M9", 218.396, 29.920], ["M9", 218.396, 31.920], ["M9", 218.396, 33.920], ["M9", 218.396, 35.920], ["M9", 213.196, 19.920], ["M9", 213.196, 21.920], ["M9", 213.196, 23.920], ["M9", 213.196, 25.920], ["M9", 213.196, 27.920], ["M9", 213.196, 29.920], ["M9", 213.196, 31.920], ["M9", 213.196, 33.920], ["M9", 213.196, 35.920],
  ["M9", 322.396, 19.920], ["M9", 322.396, 21.920], ["M9", 322.396, 23.920], ["M9", 322.396, 25.920], ["M9", 322.396, 27.920], ["M9", 322.396, 29.920], ["M9", 322.396, 31.920], ["M9", 322.396, 33.920], ["M9", 322.396, 35.920], ["M9", 317.196, 19.920], ["M9", 317.196, 21.920], ["M9", 317.196, 23.920], ["M9", 317.196, 25.920], ["M9", 317.196, 27.920], ["M9", 317.196, 29.920], ["M9", 317.196, 31.920], ["M9", 317.196, 33.920], ["M9", 317.196, 35.920], ["M9", 311.996, 19.920], ["M9", 311.996, 21.920], ["M9", 311.996, 23.920], ["M9", 311.996, 25.920], ["M9", 311.996, 27.920], ["M9", 311.996, 29.920], ["M9", 311.996, 31.920], ["M9", 311.996, 33.920], ["M9", 311.996, 35.920],
  ["M9", 421.196, 19.920], ["M9", 421.196, 21.920], ["M9", 421.196, 23.920], ["M9", 421.196, 25.920], ["M9", 421.196, 27.920], ["M9", 421.196, 29.920], ["M9", 421.196, 31.920], ["M9", 421.196, 33.920], ["M9", 421.196, 35.920], ["M9", 415.996, 19.920], ["M9", 415.996, 21.920], ["M9", 415.996, 23.920], ["M9", 415.996, 25.920], ["M9", 415.996, 27.920], ["M9", 415.996, 29.920], ["M9", 415.996, 31.920], ["M9", 415.996, 33.920], ["M9", 415.996, 35.920], ["M9", 410.796, 19.920], ["M9", 410.796, 21.920], ["M9", 410.796, 23.920], ["M9", 410.796, 25.920], ["M9", 410.796, 27.920], ["M9", 410.796, 29.920], ["M9", 410.796, 31.920], ["M9", 410.796, 33.920], ["M9", 410.796, 35.920],
  ["M9", 519.996, 19.920], ["M9", 519.996, 21.920], ["M9", 519.996, 23.920], ["M9", 519.996, 25.920], ["M9", 519.996, 27.920], ["M9", 519.996, 29.920], ["M9", 519.996, 31.920], ["M9", 519.996, 33.920], ["M9", 519.996, 35.920], ["M9", 514.796, 19.920], ["M9", 514.796, 21.920], ["M9", 514.796, 23.920], ["M9", 514.796, 25.920], ["M9", 514.796, 27.920], ["M9", 514.796, 29.920], ["M9", 514.796, 31.920], ["M9", 514.796, 33.920], ["M9", 514.796, 35.920], ["M9", 509.596, 19.920], ["M9", 509.596, 21.920], ["M9", 509.596, 23.920], ["M9", 509.596, 25.920], ["M9", 509.596, 27.920], ["M9", 509.596, 29.920], ["M9", 509.596, 31.920], ["M9", 509.596, 33.920], ["M9", 509.596, 35.920],
  ["M9", 623.996, 19.920], ["M9", 623.996, 21.920], ["M9", 623.996, 23.920], ["M9", 623.996, 25.920], ["M9", 623.996, 27.920], ["M9", 623.996, 29.920], ["M9", 623.996, 31.920], ["M9", 623.996, 33.920], ["M9", 623.996, 35.920], ["M9", 618.796, 19.920], ["M9", 618.796, 21.920], ["M9", 618.796, 23.920], ["M9", 618.796, 25.920], ["M9", 618.796, 27.920], ["M9", 618.796, 29.920], ["M9", 618.796, 31.920], ["M9", 618.796, 33.920], ["M9", 618.796, 35.920], ["M9", 613.596, 19.920], ["M9", 613.596, 21.920], ["M9", 613.596, 23.920], ["M9", 613.596, 25.920], ["M9", 613.596, 27.920], ["M9", 613.596, 29.920], ["M9", 613.596, 31.920], ["M9", 613.596, 33.920], ["M9", 613.596, 35.920],
  ["M9", 722.796, 19.920], ["M9", 722.796, 21.920], ["M9", 722.796, 23.920], ["M9", 722.796, 25.920], ["M9", 722.796, 27.920], ["M9", 722.796, 29.920], ["M9", 722.796, 31.920], ["M9", 722.796, 33.920], ["M9", 722.796, 35.920], ["M9", 717.596, 19.920], ["M9", 717.596, 21.920], ["M9", 717.596, 23.920], ["M9", 717.596, 25.920], ["M9", 717.596, 27.920], ["M9", 717.596, 29.920], ["M9", 717.596, 31.920], ["M9", 717.596, 33.920], ["M9", 717.596, 35.920], ["M9", 712.396, 19.920], ["M9", 712.396, 21.920], ["M9", 712.396, 23.920], ["M9", 712.396, 25.920], ["M9", 712.396, 27.920], ["M9", 712.396, 29.920], ["M9", 712.396, 31.920], ["M9", 712.396, 33.920], ["M9", 712.396, 35.920],
  ["M9", 821.596, 19.920], ["M9", 821.596, 21.920], ["M9", 821.596, 23.920], ["M9", 821.596, 25.920], ["M9", 821.596, 27.920], ["M9", 821.596, 29.920], ["M9", 821.596, 31.920], ["M9", 821.596, 33.920], ["M9", 821.596, 35.920], ["M9", 816.396, 19.920], ["M9", 816.396, 21.920], ["M9", 816.396, 23.920], ["M9", 816.396, 25.920], ["M9", 816.396, 27.920], ["M9", 816.396, 29.920], ["M9", 816.396, 31.920], ["M9", 816.396, 33.920], ["M9", 816.396, 35.920], ["M9", 811.196, 19.920], ["M9", 811.196, 21.920], ["M9", 811.196, 23.920], ["M9", 811.196, 25.920], ["M9", 811.196, 27.920], ["M9", 811.196, 29.920], ["M9", 811.196, 31.920], ["M9", 811.196, 33.920], ["M9", 811.196, 35.920],
  ["M9", 72.796, 69.920], ["M9", 72.796, 71.920], ["M9", 72.796, 73.920], ["M9", 72.796, 75.920], ["M9", 72.796, 77.920], ["M9", 72.796, 79.920], ["M9", 72.796, 81.920], ["M9", 72.796, 83.920], ["M9", 72.796, 85.920], ["M9", 67.596, 69.920], ["M9", 67.596, 71.920], ["M9", 67.596, 73.920], ["M9", 67.596, 75.920], ["M9", 67.596, 77.920], ["M9", 67.596, 79.920], ["M9", 67.596, 81.920], ["M9", 67.596, 83.920], ["M9", 67.596, 85.920], ["M9", 62.396, 69.920], ["M9", 62.396, 71.920], ["M9", 62.396, 73.920], ["M9", 62.396, 75.920], ["M9", 62.396, 77.920], ["M9", 62.396, 79.920], ["M9", 62.396, 81.920], ["M9", 62.396, 83.920], ["M9", 62.396, 85.920],
  ["M9", 171.596, 69.920], ["M9", 171.596, 71.920], ["M9", 171.596, 73.920], ["M9", 171.596, 75.920], ["M9", 171.596, 77.920], ["M9", 171.596, 79.920], ["M9", 171.596, 81.920], ["M9", 171.596, 83.920], ["M9", 171.596, 85.920], ["M9", 166.396, 69.920], ["M9", 166.396, 71.920], ["M9", 166.396, 73.920], ["M9", 166.396, 75.920], ["M9", 166.396, 77.920], ["M9", 166.396, 79.920], ["M9", 166.396, 81.920], ["M9", 166.396, 83.920], ["M9", 166.396, 85.920], ["M9", 161.196, 69.920], ["M9", 161.196, 71.920], ["M9", 161.196, 73.920], ["M9", 161.196, 75.920], ["M9", 161.196, 77.920], ["M9", 161.196, 79.920], ["M9", 161.196, 81.920], ["M9", 161.196, 83.920], ["M9", 161.196, 85.920],
  ["M9", 270.396, 69.920], ["M9", 270.396, 71.920], ["M9", 270.396, 73.920], ["M9", 270.396, 75.920], ["M9", 270.396, 77.920], ["M9", 270.396, 79.920], ["M9", 270.396, 81.920], ["M9", 270.396, 83.920], ["M9", 270.396, 85.920], ["M9", 265.196, 69.920], ["M9", 265.196, 71.920], ["M9", 265.196, 73.920], ["M9", 265.196, 75.920], ["M9", 265.196, 77.920], ["M9", 265.196, 79.920], ["M9", 265.196, 81.920], ["M9", 265.196, 83.920], ["M9", 265.196, 85.920], ["M9", 259.996, 69.920], ["M9", 259.996, 71.920], ["M9", 259.996, 73.920], ["M9", 259.996, 75.920], ["M9", 259.996, 77.920], ["M9", 259.996, 79.920], ["M9", 259.996, 81.920], ["M9", 259.996, 83.920], ["M9", 259.996, 85.920],
  ["M9", 374.396, 69.920], ["M9", 374.396, 71.920], ["M9", 374.396, 73.920], ["M9", 374.396, 75.920], ["M9", 374.396, 77.920], ["M9", 374.396, 79.920], ["M9", 374.396, 81.920], ["M9", 374.396, 83.920], ["M9", 374.396, 85.920], ["M9", 369.196, 69.920], ["M9", 369.196, 71.920], ["M9", 369.196, 73.920], ["M9", 369.196, 75.920], ["M9", 369.196, 77.920], ["M9", 369.196, 79.920], ["M9", 369.196, 81.920], ["M9", 369.196, 83.920], ["M9", 369.196, 85.920], ["M9", 363.996, 69.920], ["M9", 363.996, 71.920], ["M9", 363.996, 73.920], ["M9", 363.996, 75.920], ["M9", 363.996, 77.920], ["M9", 363.996, 79.920], ["M9", 363.996, 81.920], ["M9", 363.996, 83.920], ["M9", 363.996, 85.920], ["M9", 358.796, 69.920], ["M9", 358.796, 71.920], ["M9", 358.796, 73.920], ["M9", 358.796, 75.920], ["M9", 358.796, 77.920], ["M9", 358.796, 79.920], ["M9", 358.796, 81.920], ["M9", 358.796, 83.920], ["M9", 358.796, 85.920],
  ["M9", 473.196, 69.920], ["M9", 473.196, 71.920], ["M9", 473.196, 73.920], ["M9", 473.196, 75.920], ["M9", 473.196, 77.920], ["M9", 473.196, 79.920], ["M9", 473.196, 81.920], ["M9", 473.196, 83.920], ["M9", 473.196, 85.920], ["M9", 467.996, 69.920], ["M9", 467.996, 71.920], ["M9", 467.996, 73.920], ["M9", 467.996, 75.920], ["M9", 467.996, 77.920], ["M9", 467.996, 79.920], ["M9", 467.996, 81.920], ["M9", 467.996, 83.920], ["M9", 467.996, 85.920], ["M9", 462.796, 69.920], ["M9", 462.796, 71.920], ["M9", 462.796, 73.920], ["M9", 462.796, 75.920], ["M9", 462.796, 77.920], ["M9", 462.796, 79.920], ["M9", 462.796, 81.920], ["M9", 462.796, 83.920], ["M9", 462.796, 85.920],
  ["M9", 571.996, 69.920], ["M9", 571.996, 71.920], ["M9", 571.996, 73.920], ["M9", 571.996, 75.920], ["M9", 571.996, 77.920], ["M9", 571.996, 79.920], ["M9", 571.996, 81.920], ["M9", 571.996, 83.920], ["M9", 571.996, 85.920], ["M9", 566.796, 69.920], ["M9", 566.796, 71.920], ["M9", 566.796, 73.920], ["M9", 566.796, 75.920], ["M9", 566.796, 77.920], ["M9", 566.796, 79.920], ["M9", 566.796, 81.920], ["M9", 566.796, 83.920], ["M9", 566.796, 85.920], ["M9", 561.596, 69.920], ["M9", 561.596, 71.920], ["M9", 561.596, 73.920], ["M9", 561.596, 75.920], ["M9", 561.596, 77.920], ["M9", 561.596, 79.920], ["M9", 561.596, 81.920], ["M9", 561.596, 83.920], ["M9", 561.596, 85.920],
  ["M9", 670.796, 69.920], ["M9", 670.796, 71.920], ["M9", 670.796, 73.920], ["M9", 670.796, 75.920], ["M9", 670.796, 77.920], ["M9", 670.796, 79.920], ["M9", 670.796, 81.920], ["M9", 670.796, 83.920], ["M9", 670.796, 85.920], ["M9", 665.596, 69.920], ["M9", 665.596, 71.920], ["M9", 665.596, 73.920], ["M9", 665.596, 75.920], ["M9", 665.596, 77.920], ["M9", 665.596, 79.920], ["M9", 665.596, 81.920], ["M9", 665.596, 83.920], ["M9", 665.596, 85.920], ["M9", 660.396, 69.920], ["M9", 660.396, 71.920], ["M9", 660.396, 73.920], ["M9", 660.396, 75.920], ["M9", 660.396, 77.920], ["M9", 660.396, 79.920], ["M9", 660.396, 81.920], ["M9", 660.396, 83.920], ["M9", 660.396, 85.920],
  ["M9", 769.596, 69.920], ["M9", 769.596, 71.920], ["M9", 769.596, 73.920], ["M9", 769.596, 75.920], ["M9", 769.596, 77.920], ["M9", 769.596, 79.920], ["M9", 769.596, 81.920], ["M9", 769.596, 83.920], ["M9", 769.596, 85.920], ["M9", 764.396, 69.920], ["M9", 764.396, 71.920], ["M9", 764.396, 73.920], ["M9", 764.396, 75.920], ["M9", 764.396, 77.920], ["M9", 764.396, 79.920], ["M9", 764.396, 81.920], ["M9", 764.396, 83.920], ["M9", 764.396, 85.920], ["M9", 759.196, 69.920], ["M9", 759.196, 71.920], ["M9", 759.196, 73.920], ["M9", 759.196, 75.920], ["M9", 759.196, 77.920], ["M9", 759.196, 79.920], ["M9", 759.196, 81.920], ["M9", 759.196, 83.920], ["M9", 759.196, 85.920],
]
sources.VSS = [
  ["M9", 70.196, 19.920], ["M9", 70.196, 21.920], ["M9", 70.196, 23.920], ["M9", 70.196, 25.920], ["M9", 70.196, 27.920], ["M9", 70.196, 29.920], ["M9", 70.196, 31.920], ["M9", 70.196, 33.920], ["M9", 70.196, 35.920], ["M9", 64.996, 19.920], ["M9", 64.996, 21.920], ["M9", 64.996, 23.920], ["M9", 64.996, 25.920], ["M9", 64.996, 27.920], ["M9", 64.996, 29.920], ["M9", 64.996, 31.920], ["M9", 64.996, 33.920], ["M9", 64.996, 35.920], ["M9", 59.796, 19.920], ["M9", 59.796, 21.920], ["M9", 59.796, 23.920], ["M9", 59.796, 25.920], ["M9", 59.796, 27.920], ["M9", 59.796, 29.920], ["M9", 59.796, 31.920], ["M9", 59.796, 33.920], ["M9", 59.796, 35.920],
  ["M9", 174.196, 19.920], ["M9", 174.196, 21.920], ["M9", 174.196, 23.920], ["M9", 174.196, 25.920], ["M9", 174.196, 27.920], ["M9", 174.196, 29.920], ["M9", 174.196, 31.920], ["M9", 174.196, 33.920], ["M9", 174.196, 35.920], ["M9", 168.996, 19.920], ["M9", 168.996, 21.920], ["M9", 168.996, 23.920], ["M9", 168.996, 25.920], ["M9", 168.996, 27.920], ["M9", 168.996, 29.920], ["M9", 168.996, 31.920], ["M9", 168.996, 33.920], ["M9", 168.996, 35.920], ["M9", 163.796, 19.920], ["M9", 163.796, 21.920], ["M9", 163.796, 23.920], ["M9", 163.796, 25.920], ["M9", 163.796, 27.920], ["M9", 163.796, 29.920], ["M9", 163.796, 31.920], ["M9", 163.796, 33.920], ["M9", 163.796, 35.920], ["M9", 158.596, 19.920], ["M9", 158.596, 21.920], ["M9", 158.596, 23.920], ["M9", 158.596, 25.920], ["M9", 158.596, 27.920], ["M9", 158.596, 29.920], ["M9", 158.596, 31.920], ["M9", 158.596, 33.920], ["M9", 158.596, 35.920],
  ["M9", 272.996, 19.920], ["M9", 272.996, 21.920], ["M9", 272.996, 23.920], ["M9", 272.996, 25.920], ["M9", 272.996, 27.920], ["M9", 272.996, 29.920], ["M9", 272.996, 31.920], ["M9", 272.996, 33.920], ["M9", 272.996, 35.920], ["M9", 267.796, 19.920], ["M9", 267.796, 21.920], ["M9", 267.796, 23.920], ["M9", 267.796, 25.920], ["M9", 267.796, 27.920], ["M9", 267.796, 29.920], ["M9", 267.796, 31.920], ["M9", 267.796, 33.920], ["M9", 267.796, 35.920], ["M9", 262.596, 19.920], ["M9", 262.596, 21.920], ["M9", 262.596, 23.920], ["M9", 262.596, 25.920], ["M9", 262.596, 27.920], ["M9", 262.596, 29.920], ["M9", 262.596, 31.920], ["M9", 262.596, 33.920], ["M9", 262.596, 35.920],
  ["M9", 371.796, 19.920], ["M9", 371.796, 21.920], ["M9", 371.796, 23.920], ["M9", 371.796, 25.920], ["M9", 371.796, 27.920], ["M9", 371.796, 29.920], ["M9", 371.796, 31.920], ["M9", 371.796, 33.920], ["M9", 371.796, 35.920], ["M9", 366.596, 19.920], ["M9", 366.596, 21.920], ["M9", 366.596, 23.920], ["M9", 366.596, 25.920], ["M9", 366.596, 27.920], ["M9", 366.596, 29.920], ["M9", 366.596, 31.920], ["M9", 366.596, 33.920], ["M9", 366.596, 35.920], ["M9", 361.396, 19.920], ["M9", 361.396, 21.920], ["M9", 361.396, 23.920], ["M9", 361.396, 25.920], ["M9", 361.396, 27.920], ["M9", 361.396, 29.920], ["M9", 361.396, 31.920], ["M9", 361.396, 33.920], ["M9", 361.396, 35.920],
  ["M9", 470.596, 19.920], ["M9", 470.596, 21.920], ["M9", 470.596, 23.920], ["M9", 470.596, 25.920], ["M9", 470.596, 27.920], ["M9", 470.596, 29.920], ["M9", 470.596, 31.920], ["M9", 470.596, 33.920], ["M9", 470.596, 35.920], ["M9", 465.396, 19.920], ["M9", 465.396, 21.920], ["M9", 465.396, 23.920], ["M9", 465.396, 25.920], ["M9", 465.396, 27.920], ["M9", 465.396, 29.920], ["M9", 465.396, 31.920], ["M9", 465.396, 33.920], ["M9", 465.396, 35.920], ["M9", 460.196, 19.920], ["M9", 460.196, 21.920], ["M9", 460.196, 23.920], ["M9", 460.196, 25.920], ["M9", 460.196, 27.920], ["M9", 460.196, 29.920], ["M9", 460.196, 31.920], ["M9", 460.196, 33.920], ["M9", 460.196, 35.920],
  ["M9", 569.396, 19.920], ["M9", 569.396, 21.920], ["M9", 569.396, 23.920], ["M9", 569.396, 25.920], ["M9", 569.396, 27.920], ["M9", 569.396, 29.920], ["M9", 569.396, 31.920], ["M9", 569.396, 33.920], ["M9", 569.396, 35.920], ["M9", 564.196, 19.920], ["M9", 564.196, 21.920], ["M9", 564.196, 23.920], ["M9", 564.196, 25.920], ["M9", 564.196, 27.920], ["M9", 564.196, 29.920], ["M9", 564.196, 31.920], ["M9", 564.196, 33.920], ["M9", 564.196, 35.920], ["M9", 558.996, 19.920], ["M9", 558.996, 21.920], ["M9", 558.996, 23.920], ["M9", 558.996, 25.920], ["M9", 558.996, 27.920], ["M9", 558.996, 29.920], ["M9", 558.996, 31.920], ["M9", 558.996, 33.920], ["M9", 558.996, 35.920],
  ["M9", 673.396, 19.920], ["M9", 673.396, 21.920], ["M9", 673.396, 23.920], ["M9", 673.396, 25.920], ["M9", 673.396, 27.920], ["M9", 673.396, 29.920], ["M9", 673.396, 31.920], ["M9", 673.396, 33.920], ["M9", 673.396, 35.920], ["M9", 668.196, 19.920], ["M9", 668.196, 21.920], ["M9", 668.196, 23.920], ["M9", 668.196, 25.920], ["M9", 668.196, 27.920], ["M9", 668.196, 29.920], ["M9", 668.196, 31.920], ["M9", 668.196, 33.920], ["M9", 668.196, 35.920], ["M9", 662.996, 19.920], ["M9", 662.996, 21.920], ["M9", 662.996, 23.920], ["M9", 662.996, 25.920], ["M9", 662.996, 27.920], ["M9", 662.996, 29.920], ["M9", 662.996, 31.920], ["M9", 662.996, 33.920], ["M9", 662.996, 35.920],
  ["M9", 772.196, 19.920], ["M9", 772.196, 21.920], ["M9", 772.196, 23.920], ["M9", 772.196, 25.920], ["M9", 772.196, 27.920], ["M9", 772.196, 29.920], ["M9", 772.196, 31.920], ["M9", 772.196, 33.920], ["M9", 772.196, 35.920], ["M9", 766.996, 19.920], ["M9", 766.996, 21.920], ["M9", 766.996, 23.920], ["M9", 766.996, 25.920], ["M9", 766.996, 27.920], ["M9", 766.996, 29.920], ["M9", 766.996, 31.920], ["M9", 766.996, 33.920], ["M9", 766.996, 35.920], ["M9", 761.796, 19.920], ["M9", 761.796, 21.920], ["M9", 761.796, 23.920], ["M9", 761.796, 25.920], ["M9", 761.796, 27.920], ["M9", 761.796, 29.920], ["M9", 761.796, 31.920], ["M9", 761.796, 33.920], ["M9", 761.796, 35.920],
  ["M9", 23.396, 69.920], ["M9", 23.396, 71.920], ["M9", 23.396, 73.920], ["M9", 23.396, 75.920], ["M9", 23.396, 77.920], ["M9", 23.396, 79.920], ["M9", 23.396, 81.920], ["M9", 23.396, 83.920], ["M9", 23.396, 85.920], ["M9", 18.196, 69.920], ["M9", 18.196, 71.920], ["M9", 18.196, 73.920], ["M9", 18.196, 75.920], ["M9", 18.196, 77.920], ["M9", 18.196, 79.920], ["M9", 18.196, 81.920], ["M9", 18.196, 83.920], ["M9", 18.196, 85.920], ["M9", 12.996, 69.920], ["M9", 12.996, 71.920], ["M9", 12.996, 73.920], ["M9", 12.996, 75.920], ["M9", 12.996, 77.920], ["M9", 12.996, 79.920], ["M9", 12.996, 81.920], ["M9", 12.996, 83.920], ["M9", 12.996, 85.920],
  ["M9", 122.196, 69.920], ["M9", 122.196, 71.920], ["M9", 122.196, 73.920], ["M9", 122.196, 75.920], ["M9", 122.196, 77.920], ["M9", 122.196, 79.920], ["M9", 122.196, 81.920], ["M9", 122.196, 83.920], ["M9", 122.196, 85.920], ["M9", 116.996, 69.920], ["M9", 116.996, 71.920], ["M9", 116.996, 73.920], ["M9", 116.996, 75.920], ["M9", 116.996, 77.920], ["M9", 116.996, 79.920], ["M9", 116.996, 81.920], ["M9", 116.996, 83.920], ["M9", 116.996, 85.920], ["M9", 111.796, 69.920], ["M9", 111.796, 71.920], ["M9", 111.796, 73.920], ["M9", 111.796, 75.920], ["M9", 111.796, 77.920], ["M9", 111.796, 79.920], ["M9", 111.796, 81.920], ["M9", 111.796, 83.920], ["M9", 111.796, 85.920],
  ["M9", 220.996, 69.920], ["M9", 220.996, 71.920], ["M9", 220.996, 73.920], ["M9", 220.996, 75.920], ["M9", 220.996, 77.920], ["M9", 220.996, 79.920], ["M9", 220.996, 81.920], ["M9", 220.996, 83.920], ["M9", 220.996, 85.920], ["M9", 215.796, 69.920], ["M9", 215.796, 71.920], ["M9", 215.796, 73.920], ["M9", 215.796, 75.920], ["M9", 215.796, 77.920], ["M9", 215.796, 79.920], ["M9", 215.796, 81.920], ["M9", 215.796, 83.920], ["M9", 215.796, 85.920], ["M9", 210.596, 69.920], ["M9", 210.596, 71.920], ["M9", 210.596, 73.920], ["M9", 210.596, 75.920], ["M9", 210.596, 77.920], ["M9", 210.596, 79.920], ["M9", 210.596, 81.920], ["M9", 210.596, 83.920], ["M9", 210.596, 85.920],
  ["M9", 319.796, 69.920], ["M9", 319.796, 71.920], ["M9", 319.796, 73.920], ["M9", 319.796, 75.920], ["M9", 319.796, 77.920], ["M9", 319.796, 79.920], ["M9", 319.796, 81.920], ["M9", 319.796, 83.920], ["M9", 319.796, 85.920], ["M9", 314.596, 69.920], ["M9", 314.596, 71.920], ["M9", 314.596, 73.920], ["M9", 314.596, 75.920], ["M9", 314.596, 77.920], ["M9", 314.596, 79.920], ["M9", 314.596, 81.920], ["M9", 314.596, 83.920], ["M9", 314.596, 85.920], ["M9", 309.396, 69.920], ["M9", 309.396, 71.920], ["M9", 309.396, 73.920], ["M9", 309.396, 75.920], ["M9", 309.396, 77.920], ["M9", 309.396, 79.920], ["M9", 309.396, 81.920], ["M9", 309.396, 83.920], ["M9", 309.396, 85.920],
  ["M9", 423.796, 69.920], ["M9", 423.796, 71.920], ["M9", 423.796, 73.920], ["M9", 423.796, 75.920], ["M9", 423.796, 77.920], ["M9", 423.796, 79.920], ["M9", 423.796, 81.920], ["M9", 423.796, 83.920], ["M9", 423.796, 85.920], ["M9", 418.596, 69.920], ["M9", 418.596, 71.920], ["M9", 418.596, 73.920], ["M9", 418.596, 75.920], ["M9", 418.596, 77.920], ["M9", 418.596, 79.920], ["M9", 418.596, 81.920], ["M9", 418.596, 83.920], ["M9", 418.596, 85.920], ["M9", 413.396, 69.920], ["M9", 413.396, 71.920], ["M9", 413.396, 73.920], ["M9", 413.396, 75.920], ["M9", 413.396, 77.920], ["M9", 413.396, 79.920], ["M9", 413.396, 81.920], ["M9", 413.396, 83.920], ["M9", 413.396, 85.920],
  ["M9", 522.596, 69.920], ["M9", 522.596, 71.920], ["M9", 522.596, 73.920], ["M9", 522.596, 75.920], ["M9", 522.596, 77.920], ["M9", 522.596, 79.920], ["M9", 522.596, 81.920], ["M9", 522.596, 83.920], ["M9", 522.596, 85.920], ["M9", 517.396, 69.920], ["M9", 517.396, 71.920], ["M9", 517.396, 73.920], ["M9", 517.396, 75.920], ["M9", 517.396, 77.920], ["M9", 517.396, 79.920], ["M9", 517.396, 81.920], ["M9", 517.396, 83.920], ["M9", 517.396, 85.920], ["M9", 512.196, 69.920], ["M9", 512.196, 71.920], ["M9", 512.196, 73.920], ["M9", 512.196, 75.920], ["M9", 512.196, 77.920], ["M9", 512.196, 79.920], ["M9", 512.196, 81.920], ["M9", 512.196, 83.920], ["M9", 512.196, 85.920],
  ["M9", 621.396, 69.920], ["M9", 621.396, 71.920], ["M9", 621.396, 73.920], ["M9", 621.396, 75.920], ["M9", 621.396, 77.920], ["M9", 621.396, 79.920], ["M9", 621.396, 81.920], ["M9", 621.396, 83.920], ["M9", 621.396, 85.920], ["M9", 616.196, 69.920], ["M9", 616.196, 71.920], ["M9", 616.196, 73.920], ["M9", 616.196, 75.920], ["M9", 616.196, 77.920], ["M9", 616.196, 79.920], ["M9", 616.196, 81.920], ["M9", 616.196, 83.920], ["M9", 616.196, 85.920], ["M9", 610.996, 69.920], ["M9", 610.996, 71.920], ["M9", 610.996, 73.920], ["M9", 610.996, 75.920], ["M9", 610.996, 77.920], ["M9", 610.996, 79.920], ["M9", 610.996, 81.920], ["M9", 610.996, 83.920], ["M9", 610.996, 85.920],
  ["M9", 720.196, 69.920], ["M9", 720.196, 71.920], ["M9", 720.196, 73.920], ["M9", 720.196, 75.920], ["M9", 720.196, 77.920], ["M9", 720.196, 79.920], ["M9", 720.196, 81.920], ["M9", 720.196, 83.920], ["M9", 720.196, 85.920], ["M9", 714.996, 69.920], ["M9", 714.996, 71.920], ["M9", 714.996, 73.920], ["M9", 714.996, 75.920], ["M9", 714.996, 77.920], ["M9", 714.996, 79.920], ["M9", 714.996, 81.920], ["M9", 714.996, 83.920], ["M9", 714.996, 85.920], ["M9", 709.796, 69.920], ["M9", 709.796, 71.920], ["M9", 709.796, 73.920], ["M9", 709.796, 75.920], ["M9", 709.796, 77.920], ["M9", 709.796, 79.920], ["M9", 709.796, 81.920], ["M9", 709.796, 83.920], ["M9", 709.796, 85.920],
  ["M9", 824.196, 69.920], ["M9", 824.196, 71.920], ["M9", 824.196, 73.920], ["M9", 824.196, 75.920], ["M9", 824.196, 77.920], ["M9", 824.196, 79.920], ["M9", 824.196, 81.920], ["M9", 824.196, 83.920], ["M9", 824.196, 85.920], ["M9", 818.996, 69.920], ["M9", 818.996, 71.920], ["M9", 818.996, 73.920], ["M9", 818.996, 75.920], ["M9", 818.996, 77.920], ["M9", 818.996, 79.920], ["M9", 818.996, 81.920], ["M9", 818.996, 83.920], ["M9", 818.996, 85.920], ["M9", 813.796, 69.920], ["M9", 813.796, 71.920], ["M9", 813.796, 73.920], ["M9", 813.796, 75.920], ["M9", 813.796, 77.920], ["M9", 813.796, 79.920], ["M9", 813.796, 81.920], ["M9", 813.796, 83.920], ["M9", 813.796, 85.920], ["M9", 808.596, 69.920], ["M9", 808.596, 71.920], ["M9", 808.596, 73.920], ["M9", 808.596, 75.920], ["M9", 808.596, 77.920], ["M9", 808.596, 79.920], ["M9", 808.596, 81.920], ["M9", 808.596, 83.920], ["M9", 808.596, 85.920],
]
# END OF BUMP FEED POINTS
