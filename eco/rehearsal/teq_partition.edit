# Metal-only rehearsal on release 4.0's routed partition, with no change of function. The second
# NAND of cluster 15 drives the cluster's second inverter, whose output stays open. Both NAND
# inputs stay on their tie cell, so the new net is held high.
disconnect spare_15_inv_1 A
connect spare_15_inv_1 A rehearsal_15
connect spare_15_nand2_1 Y rehearsal_15
