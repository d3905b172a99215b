# Lamphuna-MAA sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 156000                         # twice the planned 78,000 instances

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 for power

[power]
macro_mw.fakeregfile_128x64 = 2.0      # 1R1W bitmap macros
macro_mw.fakeregfile_32x46 = 2.0       # 1R1W reply queue
macro_mw.fakeram7_128x64 = 1.5         # single-port context data

[timing]
max_delay_ns = 0.714                   # crossings and asynchronous inputs: one core period

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714                      # 1,400 MHz, checked at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                       # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["tick_clk"]
modes = ["func", "shift"]
period_ns = 10.0                       # timestamp tick, 100 MHz
uncertainty_ns = [0.008, 0.021]

# Ports
[[timing.port]]
name = ["request_*", "replicate_*"]
modes = ["func"]
input_ns = [0.0, 0.285]                # west, replication engine adjacent
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.390]                # south, egress port groups distant
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["reply_*"]
modes = ["func"]
input_ns = [0.0, 0.320]                # north
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]                # scan ports, and every port in shift
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Goals
[[goal]]
figure = "bench_records_per_cycle"     # workload run, four lanes, contexts spread evenly: about 3 at 4 banks
min = 3.0

[[goal]]
figure = "bench_contexts_per_cycle"    # workload run, new contexts
min = 1.0

[[goal]]
figure = "bench_ack_to_reply_cycles"   # latency run, worst case without contention
max = 12

[[goal]]
figure = "die_area_um2"                # 1.5:1 outline at 62% utilization, 4 banks: 218.592 x 149.04 um
max = 32600
