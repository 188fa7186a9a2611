Runs
====

==========  =============  ===============  ==========  =========  =========  ========  ====  ===========
Date        Level          Stage reached    WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC   Cell area
==========  =============  ===============  ==========  =========  =========  ========  ====  ===========
2026-12-22  teq_partition  placement        +1.507      0          -0.463     none      --    304,342 um2
2026-12-22  teq_top        placement        +0.693      0          -0.640     none      --    504,632 um2
==========  =============  ===============  ==========  =========  =========  ========  ====  ===========

Timing is at the slow corner with ideal clocks and wires estimated from the placement. Overflow
is the global router's estimate on the placed design, and hold is before the clock tree. The
record of these runs is "First placements of the partition and the top".
