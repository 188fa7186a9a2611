# ECO 2 on the routed partition of release 3.0: the sticky probe-stall bit in INFO bit 8
# (Specification, section ECO 2). Names are those of release 3.0's routed partition.

# Slot 43 or idle, cluster 10: the two terms whose OR blocks a pass start for the slot
disconnect spare_10_nor2_0 A
connect spare_10_nor2_0 A _00341_
disconnect spare_10_nor2_0 B
connect spare_10_nor2_0 B _00390_
connect spare_10_nor2_0 Y eco2_slot_free

# Set condition, cluster 15: slot free, no queue room, and a sample waiting after the clear
disconnect spare_15_nand2_0 A
connect spare_15_nand2_0 A eco2_slot_free
disconnect spare_15_nand2_0 B
connect spare_15_nand2_0 B u_probe_output.reserved[1]
connect spare_15_nand2_0 Y eco2_queue_room_n
disconnect spare_15_nor2_0 A
connect spare_15_nor2_0 A eco2_queue_room_n
disconnect spare_15_nor2_0 B
connect spare_15_nor2_0 B _02670_
connect spare_15_nor2_0 Y eco2_stall_set

# Next state, cluster 15: set, or held while not cleared
# The mux passes the set when it is high and the hold term otherwise. The cluster's second NAND
# can't be used, since a clock wire of the routed partition covers its output.
disconnect spare_15_inv_0 A
connect spare_15_inv_0 A eco2_stall_keep_n
connect spare_15_inv_0 Y eco2_stall_hold
disconnect spare_15_mux2_0 S
connect spare_15_mux2_0 S eco2_stall_set
disconnect spare_15_mux2_0 A0
connect spare_15_mux2_0 A0 eco2_stall_hold
disconnect spare_15_mux2_0 A1
connect spare_15_mux2_0 A1 eco2_stall_set
connect spare_15_mux2_0 X eco2_stall_next

# Clear, cluster 14: a register write to INFO with bit 8 set
disconnect spare_14_nor2_0 A
connect spare_14_nor2_0 A _03012_
disconnect spare_14_nor2_0 B
connect spare_14_nor2_0 B _08369_
connect spare_14_nor2_0 Y eco2_info_write
disconnect spare_14_nand2_0 A
connect spare_14_nand2_0 A eco2_info_write
disconnect spare_14_nand2_0 B
connect spare_14_nand2_0 B u_config.req_wdata[8]
connect spare_14_nand2_0 Y eco2_stall_clear_n
disconnect spare_14_nand2_1 A
connect spare_14_nand2_1 A eco2_stall
disconnect spare_14_nand2_1 B
connect spare_14_nand2_1 B eco2_stall_clear_n
connect spare_14_nand2_1 Y eco2_stall_keep_n

# Stall register, cluster 14, on the synchronized reset and in scan chain between two phase flops
disconnect spare_14_flop_0 D
connect spare_14_flop_0 D eco2_stall_next
disconnect spare_14_flop_0 RESET_B
connect spare_14_flop_0 RESET_B net1913
disconnect spare_14_flop_0 SCE
connect spare_14_flop_0 SCE net1044
disconnect spare_14_flop_0 SCD
connect spare_14_flop_0 SCD u_sequencer.g_line[2].phase[1]
connect spare_14_flop_0 Q eco2_stall
disconnect u_sequencer.g_line[3].phase[1]$_DFF_PN0_ SCD
connect u_sequencer.g_line[3].phase[1]$_DFF_PN0_ SCD eco2_stall

# Read, cluster 14: a register read of INFO takes bit 8 from the stall register
disconnect spare_14_mux2_0 S
connect spare_14_mux2_0 S _08384_
disconnect spare_14_mux2_0 A0
connect spare_14_mux2_0 A0 _08449_
disconnect spare_14_mux2_0 A1
connect spare_14_mux2_0 A1 eco2_stall
connect spare_14_mux2_0 X eco2_rdata8_next
disconnect u_config.cfg_rsp_rdata[8]$_DFFE_PP_ D
connect u_config.cfg_rsp_rdata[8]$_DFFE_PP_ D eco2_rdata8_next
