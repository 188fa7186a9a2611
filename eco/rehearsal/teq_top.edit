# Metal-only rehearsal on the routed top (release 6.0's), with no change of function. As in the
# partition, the second NAND of cluster 0 drives the cluster's second inverter, whose output stays
# open, and the NAND inputs stay tied low. The revision cells of INFO keep their connections.
disconnect spare_0_inv_1 A
connect spare_0_inv_1 A rehearsal_0
connect spare_0_nand2_1 Y rehearsal_0
