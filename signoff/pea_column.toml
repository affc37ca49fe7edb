# ----------------------------------------------------------------------
# pea_column.toml
# Sign-off configuration of the PE column partition
# ----------------------------------------------------------------------

include = "signoff/pea_column.limits.toml"
design  = "designs/pea_column.json"

[files]
synth = "build/pea_column/synth.v"
odb   = "build/pea_column/final.odb"
gds   = "build/pea_column/final.gds"

# ======================================================================
# Modes
# ======================================================================

# Sign-off drives the clock port, which only the timing views leave out.
[[mode]]
name = "func"
sdc  = ["constraints/pea_column.sdc"]
vars = { TIMING_VIEWS = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/pea_column.sdc"]
vars = { TIMING_VIEWS = "0" }

# ======================================================================
# Port budgets
# ======================================================================

# Budgets of the partition's own ports, derived in its SDC from the
# channel registers of the top. The scan ports run straight to the tile's
# pins, so in shift they carry the tester's delay as well.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the two chains by placement"

# ======================================================================
# Structure
# ======================================================================

# The result lane number is two bits wide so that the column's ports stay
# the same for LANES of 2 to 4 (a hardened partition takes no parameter
# overrides). With LANES = 2 its upper bit is always 0, and the drain does
# not read the lane number.
[[allow]]
what   = "constant_output"
names  = ["res_lane[1]"]
reason = "the lane number is sized for four lanes; with LANES = 2 its upper bit is 0 (rtl/pea_pkg.sv), and the drain does not read it"

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Macros of the top, which the bench simulates around the partition

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
