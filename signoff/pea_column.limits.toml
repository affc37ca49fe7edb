# ----------------------------------------------------------------------
# pea_column.limits.toml
# Specification limits of the PE column partition
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_64x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.3
