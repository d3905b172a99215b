# ============================================================================
# lamphuna_maa.common.toml : sign-off settings that every outline shares
# ============================================================================

# Modes, macros, scan, crossings, power and the goals of the 1.5 GHz grade
# are those of the block, whatever its outline. Each outline's configuration
# includes this file beside the specification's limits.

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
model = ["rtl/models/maa_sram_model_fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/macros/fakeram7_128x64.lib" }
model = ["rtl/models/maa_sram_model_fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/macros/fakeregfile_32x46.lib" }
model = ["rtl/models/maa_sram_model_fakeregfile_32x46.sv"]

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
# Goals of release 1.3
# ----------------------------------------------------------------------------

# The 1.5 GHz grade is met at SS with 5 ps kept for a later metal-only
# change, and hold is met in both modes. Port registers stay within 30 ps
# of the mean arrival. The targets that this command does not measure are
# the own check recovery.

[[goal]]
figure = "period_clk_ns"
max = 0.667

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "port_skew_ns"
max = 0.030
