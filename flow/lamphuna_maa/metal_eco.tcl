# ============================================================================
# metal_eco.tcl : release 1.1 connections on the spare cells
# ============================================================================

# Nets of release 1.0 are named as the routed netlist names them. The
# configuration unit, scanner and interval register sit at the north end
# of the bank 1 channel, so sets bank1_1 and bank1_2 take most of the
# change, with the core time's increment at the north end of that channel
# too. The write-data decode lies beside the ingress (set bank0_0).

# ----------------------------------------------------------------------------
# Write of zero to SCAN_INTERVAL
# ----------------------------------------------------------------------------

# Bits [15:2] zero and bits [1:0] zero give zero16. A write of zero then
# clears interval bits 0 and 1 through the functional side of their scan
# muxes, because the clamp of release 1.0 already leaves bits [8:2] at 0.
eco_net eco_data_high_nonzero
eco_connect spare_bank0_0_nand2_0 A _047824_
eco_connect spare_bank0_0_nand2_0 B _047821_
eco_connect spare_bank0_0_nand2_0 Y eco_data_high_nonzero

eco_net eco_data_low_nonzero
eco_connect spare_bank0_0_nand2_1 A _002032_
eco_connect spare_bank0_0_nand2_1 B _002033_
eco_connect spare_bank0_0_nand2_1 Y eco_data_low_nonzero

eco_net eco_data_zero_local
eco_connect spare_bank0_0_nor2_0 A eco_data_high_nonzero
eco_connect spare_bank0_0_nor2_0 B eco_data_low_nonzero
eco_connect spare_bank0_0_nor2_0 Y eco_data_zero_local

# About 85 um to the interval register, too far for the NOR2 alone
eco_net eco_data_zero
eco_connect spare_bank0_0_buf_0 A eco_data_zero_local
eco_connect spare_bank0_0_buf_0 Y eco_data_zero

# Functional select of the two scan muxes: low in shift or on a pause write
eco_net eco_interval_keep
eco_connect spare_bank1_1_aoi21_0 A1 _062461_
eco_connect spare_bank1_1_aoi21_0 A2 eco_data_zero
eco_connect spare_bank1_1_aoi21_0 B  net481
eco_connect spare_bank1_1_aoi21_0 Y  eco_interval_keep
eco_connect scan_mux_986 A2 eco_interval_keep
eco_connect scan_mux_987 A2 eco_interval_keep

# ----------------------------------------------------------------------------
# Pause decode
# ----------------------------------------------------------------------------

# Interval register outputs are inverted (QN), so NAND pairs give the OR of
# two bits.
foreach {pair first second} {01 _002249_ _002250_ 23 _002251_ _002252_ 45 _002253_ _002254_ 67 _002255_ _002256_} {
    set index [expr {[string index $pair 0] / 2}]
    eco_net eco_interval_any_$pair
    eco_connect spare_bank1_1_nand2_$index A $first
    eco_connect spare_bank1_1_nand2_$index B $second
    eco_connect spare_bank1_1_nand2_$index Y eco_interval_any_$pair
}

eco_net eco_interval_zero_low
eco_connect spare_bank1_1_nor2_0 A eco_interval_any_01
eco_connect spare_bank1_1_nor2_0 B eco_interval_any_23
eco_connect spare_bank1_1_nor2_0 Y eco_interval_zero_low

eco_net eco_interval_zero_high
eco_connect spare_bank1_1_nor2_1 A eco_interval_any_45
eco_connect spare_bank1_1_nor2_1 B eco_interval_any_67
eco_connect spare_bank1_1_nor2_1 Y eco_interval_zero_high

# OAI21 with A2 left on its tie serves as the fifth NAND2
eco_net eco_interval_any_low
eco_connect spare_bank1_1_oai21_0 A1 eco_interval_zero_low
eco_connect spare_bank1_1_oai21_0 B  eco_interval_zero_high
eco_connect spare_bank1_1_oai21_0 Y  eco_interval_any_low

eco_net eco_scan_paused
eco_connect spare_bank1_1_nor2_2 A eco_interval_any_low
eco_connect spare_bank1_1_nor2_2 B net8475
eco_connect spare_bank1_1_nor2_2 Y eco_scan_paused

# ----------------------------------------------------------------------------
# Scanner step
# ----------------------------------------------------------------------------

# contexts_open (inverted at the flop) and no pause
eco_net eco_scanner_enable
eco_connect spare_bank1_1_nor2_3 A _017246_
eco_connect spare_bank1_1_nor2_3 B eco_scan_paused
eco_connect spare_bank1_1_nor2_3 Y eco_scanner_enable
eco_connect remap9454 B eco_scanner_enable

# ----------------------------------------------------------------------------
# Core time
# ----------------------------------------------------------------------------

# net5502 is the advance, with little slack left on the carry into the high
# time bits. The pause therefore joins the carry terms at time_now[0]'s
# input of the AND2 and AND4 that take the advance, and the advance itself
# only where it feeds bit 0 and time_step, which have slack to spare.
eco_net eco_time_bit0_running
eco_connect spare_bank1_2_nor2_1 A _002258_
eco_connect spare_bank1_2_nor2_1 B eco_scan_paused
eco_connect spare_bank1_2_nor2_1 Y eco_time_bit0_running
eco_connect _107519_ A eco_time_bit0_running
eco_connect _107536_ C eco_time_bit0_running

eco_net eco_advance_n
eco_connect spare_bank1_2_inv_3 A net5502
eco_connect spare_bank1_2_inv_3 Y eco_advance_n

eco_net eco_advance_running
eco_connect spare_bank1_2_nor2_2 A eco_advance_n
eco_connect spare_bank1_2_nor2_2 B eco_scan_paused
eco_connect spare_bank1_2_nor2_2 Y eco_advance_running
eco_connect _107521_ A1 eco_advance_running
eco_connect scan_mux_1313 A1 eco_advance_running

# ----------------------------------------------------------------------------
# ID bits [15:8]
# ----------------------------------------------------------------------------

# _065595_ and _065596_ are reply word bits 8 and 9, inverted, ahead of the
# four queue entries. Address [11:2] zero is _047372_, address bits 0 and 1
# are _027072_ and net2030, and net1457 is the inverted config_error.
eco_net eco_address_low_zero
eco_connect spare_bank1_2_nor2_0 A _027072_
eco_connect spare_bank1_2_nor2_0 B net2030
eco_connect spare_bank1_2_nor2_0 Y eco_address_low_zero

eco_net eco_not_id
eco_connect spare_bank1_2_nand2_0 A eco_address_low_zero
eco_connect spare_bank1_2_nand2_0 B _047372_
eco_connect spare_bank1_2_nand2_0 Y eco_not_id

eco_net eco_id
eco_connect spare_bank1_2_inv_0 A eco_not_id
eco_connect spare_bank1_2_inv_0 Y eco_id

# Bit 8 cleared at the ID address
eco_net eco_reply_bit8
eco_connect spare_bank1_2_inv_1 A _065595_
eco_connect spare_bank1_2_inv_1 Y eco_reply_bit8

eco_net eco_reply_bit8_n
eco_connect spare_bank1_2_nand2_1 A eco_reply_bit8
eco_connect spare_bank1_2_nand2_1 B eco_not_id
eco_connect spare_bank1_2_nand2_1 Y eco_reply_bit8_n
foreach queue_mux {_113942_ _113943_ _113944_ _113945_} {
    eco_connect $queue_mux B1 eco_reply_bit8_n
}

# Bit 9 set at the ID address, unless the reply is a request error
eco_net eco_reply_bit9
eco_connect spare_bank1_2_inv_2 A _065596_
eco_connect spare_bank1_2_inv_2 Y eco_reply_bit9

eco_net eco_reply_bit9_n
eco_connect spare_bank1_2_aoi21_0 A1 eco_id
eco_connect spare_bank1_2_aoi21_0 A2 net1457
eco_connect spare_bank1_2_aoi21_0 B  eco_reply_bit9
eco_connect spare_bank1_2_aoi21_0 Y  eco_reply_bit9_n
foreach queue_mux {_113236_ _113956_ _113957_ _113958_} {
    eco_connect $queue_mux B1 eco_reply_bit9_n
}
