Port budgets
============

Every port of the partition is driven from, or captured in, a register at the partition's east
edge, and the link on the other side starts or ends at a register of the top. Each such path
crosses the level boundary once, so we split its clock period between the two levels. The
partition's constraints hold the top's share as the port delay, counted from the mean clock
arrival at the partition's registers (``at_mean_arrival``), and the partition must close its own
part in the time that is left.

The usable time on a link is the period less the setup uncertainty, 8.695 ns - 0.26 ns =
8.435 ns, with 5% derates on cells and wires at both levels.

First budgets
-------------

Until a trial placement of the top gives real link lengths, the partition takes the port
figures of the top's own interfaces. A link gets the figure of the top interface that it serves.
Selection and configuration have no such figure, so they take the largest one (4.3 ns), since
they come across the spine from the score unit and the register block. The reset is budgeted
like a link: it only reaches the synchronizer's clears, and the budget bounds its wire. Scan
ports get a quarter of the period, as the top's limits give its own scan ports.

=============  ================================================  =========  ============  ============
Interface      Ports                                             Direction  Top's share   Partition's
=============  ================================================  =========  ============  ============
Samples        ``smp_valid``, ``smp_line``, ``smp_data``         in         3.1 ns        5.335 ns
               ``smp_ready``                                     out        3.1 ns        5.335 ns
Probes         ``prb_valid``, ``prb_data``, ``prb_line``,        out        3.9 ns        4.535 ns
               ``prb_cand``, ``prb_mode``, ``prb_marker``
               ``prb_ready``                                     in         3.9 ns        4.535 ns
Selection      ``sel_valid``, ``sel_line``, ``sel_cand``,        in         4.3 ns        4.135 ns
               ``sel_mode``
               ``sel_ready``                                     out        4.3 ns        4.135 ns
Configuration  ``cfg_req_*`` inputs, ``cfg_rsp_ready``           in         4.3 ns        4.135 ns
               ``cfg_req_ready``, ``cfg_rsp_valid``,             out        4.3 ns        4.135 ns
               ``cfg_rsp_rdata``
Reset          ``rst_n``                                         in         4.3 ns        4.135 ns
Scan           ``scan_in``                                       in         2.174 ns      6.261 ns
               ``scan_out``                                      out        2.174 ns      6.261 ns
=============  ================================================  =========  ============  ============

The minimum delay is 0 at every port, so hold at the boundary is the receiving level's own
matter. In scan shift every port gets 10 ns of the 40 ns period, and ``scan_en`` and
``scan_mode`` are held by case analysis instead of a delay.

As an example, a selection beat leaves the score unit's last link register in the spine and
enters the partition at ``sel_valid``. With 4.3 ns for the top, the partition has 4.135 ns from
the pin to its input register, which a few buffers and the register's setup use well inside.
The share that matters is the top's, whose longest link wires will be known after its trial
placement.

From the trial top placement
----------------------------

The four instances see different link lengths, and one partition netlist must close in all four
places. For each port we will take the longest top-side path over the four instances, add a
margin for the clock tree, and write that as the port's delay. Where a link cannot close in its
share, it gets a register slice at the top rather than a larger share from the partition.
