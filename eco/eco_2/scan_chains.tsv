# Flops that ECO 2 puts on the scan chains after stitching (Specification, section ECO 2)
level	chain	flop	after
teq_partition	2	spare_14_flop_0	u_sequencer.g_line[2].phase[1]$_DFF_PN0_
