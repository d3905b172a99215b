rtl/maa_clock_gate.sv
rtl/maa_sync.sv
rtl/maa_reset_sync.sv
rtl/maa_sram_1r1w_128x64.sv
rtl/maa_sram_1rw_128x64.sv
rtl/maa_sram_1r1w_32x46.sv
rtl/maa_timer.sv
rtl/maa_lane.sv
rtl/maa_crossbar.sv
rtl/maa_ingress.sv
rtl/maa_config.sv
rtl/maa_scanner.sv
rtl/maa_coalescer.sv
rtl/maa_bank.sv
rtl/maa_reply_arbiter.sv
rtl/maa_replicate_arbiter.sv
rtl/lamphuna_maa.sv
