# ============================================================================
# lamphuna_maa_eco.toml : sign-off configuration of release 1.1
# ============================================================================

include = "signoff/lamphuna_maa.limits.toml"
name = "lamphuna_maa-eco"

# Patched copy of the sources (make eco-source)
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/lamphuna_maa.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's views with their power groups removed (make macro-views), so that
# each macro draws the specification's 2 or 1.5 mW in the drop analysis.

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["build/eco/source/rtl/models/maa_sram_model_fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/macros/fakeram7_128x64.lib" }
model = ["build/eco/source/rtl/models/maa_sram_model_fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/macros/fakeregfile_32x46.lib" }
model = ["build/eco/source/rtl/models/maa_sram_model_fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["timer.tick_gray"]
reason = "Gray-coded tick count, one bit changes per tick, into a two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["timer.tick_running"]
reason = "timer reset state, a level held for at least two ticks, into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["tick_rst_n"]
modes = ["func"]
reason = "timer reset pin, asserted asynchronously and released through its reset synchronizer on tick_clk"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

# The layers listed are those whose wires and vias stay as they are: the
# supply straps on M8 and M9 and the vias up to them. The signal layers M1 to
# M7 and their vias are left out, so that the ECO may route on them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.0 is taped out in its base layers, and release 1.1 changes the signal metal alone, on spare cells"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded only
[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed LEF abstract and Liberty views of release 1.1
# (make eco-views-commit) must equal those that make eco-views has just built
# from the ECO layout.

[[rebuilt]]
committed = "eco/views/lamphuna_maa.lef"
built = "build/eco/handoff/lamphuna_maa.lef"

[[rebuilt]]
committed = "eco/views/lamphuna_maa_*.lib"
built = "build/eco/handoff/lamphuna_maa_*.lib"
