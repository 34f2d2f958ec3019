include = "signoff/lidar_tile.limits.toml"
design = "designs/lidar_tile.json"

[files]
synth = "build/tile/synth/lidar_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/tile/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/constraints/shift.sdc"]

# PORTS
# Budgets as shares of the period, derived in the constraints from the top's own budgets.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "col_grant*"
output_pct = [0, 55]

[[timing.port]]
name = "col_*"
input_pct = [0, 50]

[[timing.port]]
name = "nbw_*"
input_pct = [0, 50]

[[timing.port]]
name = "nbe_*"
input_pct = [0, 50]

[[timing.port]]
name = "ev*"
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "acq"
input_pct = [0, 55]

[[timing.port]]
name = "busy"
output_pct = [0, 55]

[[timing.port]]
name = "rst_n"
input_pct = [0, 55]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 55]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 55]

# REGISTER WRITES
[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the widest tile register (a column offset) has 14 bits; the register bus carries a 16-bit word and the tile ignores its top two bits, as the interface specification's tile register map gives"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement; the RTL ties scan_out low"

# TILE BENCH
# Cases that the top's ports cannot reach: a stalled lane, a counter clear against an
# increment, and strobes at the edges of a reset.
[[extra_bench]]
top = "lidar_tile_tb"
files = ["tb/lidar_model_pkg.sv", "tb/tile/lidar_tile_tb.sv"]
inc = ["tb/tile"]
timescale = "1ns/1ps"
plusargs = ["+test=overflow", "+test=clear", "+test=reset_edge"]
