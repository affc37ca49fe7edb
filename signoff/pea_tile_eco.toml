# ----------------------------------------------------------------------
# pea_tile_eco.toml
# Sign-off configuration of the tile with the rounding drain
# ----------------------------------------------------------------------

include = ["signoff/pea_tile.limits.toml", "signoff/pea_tile_bumps.toml"]
design  = "designs/pea_tile_eco.json"

# axil_clk is clk divided by two outside the tile, rising with every second
# clk edge, and the two are timed together.
related_clocks = [["clk", "axil_clk"]]

# The drain is a black box in the tile's synthesis and keeps its outline
# and pins in the revision, so the tile's netlist and routed database are
# the base revision's. Only the GDS is streamed again, with the revision's
# layout in place of the drain's (make eco-tile).
[files]
synth = "build/pea_tile/synth.v"
odb   = "build/pea_tile/final.odb"
gds   = "build/eco/pea_tile/final.gds"

# ======================================================================
# Frozen design
# ======================================================================

# No [frozen] table: the revision's tile database is the base tile's
# final database itself, which the frozen check refuses as its own start.
# The freeze of the ECO is judged where it changes a layout, by the
# [frozen] table of signoff/pea_drain_eco.toml (start: a copy of the
# signed-off drain), and the tile's revision changes no file but the GDS.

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
# Register port
# ======================================================================

# The register port answers OKAY or SLVERR and reads always answer OKAY
# (doc/interface.rst, section 2.1), so three response bits are constant.
# Registers sit at word addresses and hold 19 bits at most, so the byte
# offset, the upper 13 data bits and their byte strobe are not read.
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "write responses are OKAY or SLVERR and read responses always OKAY (doc/interface.rst, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[3]"]
reason = "registers are words at word addresses and hold 19 bits at most; unused bits read 0 and ignore writes (doc/interface.rst, sections 2.1 and 2.2)"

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

# The partitions' routed hand-off views, the drain's from its ECO revision.
# The levels check reads the revision's own sign-off run.

[[macro]]
name = "pea_column"
lef  = "build/pea_column/views/pea_column.lef"
gds  = "build/pea_column/final.gds"
lib  = { slow = "build/pea_column/views/pea_column_ss.lib", typical = "build/pea_column/views/pea_column_tt.lib", fast = "build/pea_column/views/pea_column_ff.lib" }

[[macro]]
name   = "pea_drain"
lef    = "build/eco/pea_drain/views/pea_drain.lef"
gds    = "build/eco/pea_drain/final.gds"
lib    = { slow = "build/eco/pea_drain/views/pea_drain_ss.lib", typical = "build/eco/pea_drain/views/pea_drain_tt.lib", fast = "build/eco/pea_drain/views/pea_drain_ff.lib" }
report = "build/signoff/pea_drain_eco/report.json"
