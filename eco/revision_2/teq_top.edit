# Layout revision 2 of the top, on the routed top of release 1.1, whose net names it uses.

# BEST read, bit 26
# The bit leaves the mux of the running bits and takes the mux of mode bit 0, which feeds bit 20's
# read gate 530 um away. The mux ends in a nor4_1, which can't drive that wire at the slow corner
# (1.95 ns), so the buffer of the spare cluster nearest to it, 93 um off, takes the long run.
disconnect spare_20_buf_0 A
connect spare_20_buf_0 A _17536_
connect spare_20_buf_0 X best_test_mode
disconnect _36397_ A2
connect _36397_ A2 best_test_mode

# INFO read, bits 7:4 from 1 to 2
# The read gate of bit 0 moves from the bit's tie-high cell to its tie-low cell, and that of bit 1
# the other way. Each pair of tie cells stands side by side.
disconnect _35817_ A1
connect _35817_ A1 u_regs.u_revision.g_bit[0].low
disconnect _35852_ A2
connect _35852_ A2 u_regs.u_revision.g_bit[1].high
