Routed top
==========

The top was routed twice: first around the placed partition's abstract, then around the views
that the partition's back end writes from its routed design (``make final-top``). Before global
routing an ``sg13g2_antennanp`` is placed just outside every partition input and beside every
gate that a partition drives (535 cells), since the partition's abstract gives the router no
gate area behind its pins. Global routing keeps 0.65 of Metal2, 0.5 of Metal3 and 0.15 of the
layers above in reserve. It overflowed nowhere, and detailed routing ended with no violation
on both runs. A repair pass on the extracted wires then took the fast corner's hold from
-0.001 ns at global route to +0.127 ns.

==================================  ===============  ================
Figure                              Placed abstract  Routed partition
==================================  ===============  ================
Cells of the top (no fill)          30,712           31,487
Cell area                           522,328 um2      532,216 um2
Setup WNS, slow corner              +1.144 ns        +1.069 ns
Setup WNS, fast corner              +2.996 ns        +3.103 ns
Hold WNS, slow corner               +0.347 ns        +0.360 ns
Hold WNS, fast corner               +0.127 ns        +0.127 ns
Hold WNS, shift at the fast corner  --               +0.127 ns
Router violations                   0                0
Antenna violations (router)         0                0
Wire length                         --               2,322,080 um
==================================  ===============  ================

All figures are the router's own, on its extraction. Sign-off's timing, placement, macro,
grid, routing and antenna groups (``--only``) passed on the second layout, at a setup slack of
+1.112 ns and a hold slack of +0.116 ns. Its timing reads the partitions through their Liberty
views, so it leaves out the paths inside them.

Two faults came up on the way. The first timing check on the routed top stopped on a syntax
error in sign-off's SPEF: the partition's views had been rewritten from its new floorplan while
the top was being routed, so 200 wires ended beside the old pin places and the extractor found
no driver at their start (``RCX-0114 ... does not start from an iterm or a bterm``). Routing
again on the current views cured it. The second was in the GDS merge. The kit's SRAM files hold
inner cells of the same name but different contents (75 of 443 names), and reading them into
one layout let the last file overwrite the SRAMs of the others. The merge now gives an inner
cell that collides the name of its file as a suffix, and the merged SRAMs and partitions were
compared with their own files layer by layer and found equal.

Not checked here: DRC, LVS, power and static drop, which need the whole sign-off run.
