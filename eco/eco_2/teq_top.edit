# Layout revision 3 of the top, for release 3.1: ECO 2 is a metal-only revision of the partition,
# and every such revision of either level raises the top's revision (Specification, section Layout
# revision). The INFO read gate of bit 0 moves from its tie-low cell to its tie-high cell. Names are those of release 3.0's routed top.
disconnect _36915_ A2
connect _36915_ A2 u_regs.u_revision.g_bit[0].high
