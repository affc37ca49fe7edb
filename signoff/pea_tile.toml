# ----------------------------------------------------------------------
# pea_tile.toml
# Sign-off configuration of the tile top level
# ----------------------------------------------------------------------

include = "signoff/pea_tile.limits.toml"
design  = "design.json"

# axil_clk is clk divided by two outside the tile, rising with every second
# clk edge, and the two are timed together.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/pea_tile/synth.v"
odb   = "build/pea_tile/final.odb"
gds   = "build/pea_tile/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pea_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pea_tile.sdc"]

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "outside resets, asserted asynchronously and released through pea_reset_sync in their own domains"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "the synchronizers stay off the chains, so shift keeps the functional reset path"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains by placement"

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "pea_column"
lef  = "build/pea_column/abstract/pea_column.lef"
gds  = "build/pea_column/final.gds"
lib  = { slow = "build/pea_column/abstract/pea_column_ss.lib", fast = "build/pea_column/abstract/pea_column_ff.lib" }

[[macro]]
name = "pea_drain"
lef  = "build/pea_drain/abstract/pea_drain.lef"
gds  = "build/pea_drain/final.gds"
lib  = { slow = "build/pea_drain/abstract/pea_drain_ss.lib", fast = "build/pea_drain/abstract/pea_drain_ff.lib" }
