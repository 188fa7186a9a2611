Port budgets
============

Every port of the partition is driven from, or captured in, a register at the partition's east
edge, and the link on the other side starts or ends at a register of the top. Each such path
crosses the level boundary once, so its clock period is split between the two levels. The
partition's constraints hold the top's share as the port delay, counted from the mean clock
arrival at the partition's registers (``at_mean_arrival``), and the partition must close its own
part in the time that is left.

The usable time on a link is the period less the setup uncertainty, 8.695 ns - 0.26 ns =
8.435 ns, with 5% derates on cells and wires at both levels.

Budgets in force
----------------

The table gives the top's share at every partition port as the partition's constraints and
``scripts/port_budgets.tsv`` hold it, which the pin order file of the hand-off repeats for each
pin. The sections below derive each figure and give every change with its reason and run.

=================================================  =========  ===========  ============  ======================================
Ports                                              Direction  ``func``     ``shift``     Last change
=================================================  =========  ===========  ============  ======================================
``smp_valid``, ``smp_line``, ``smp_data``          in         3.1 ns       10.0 ns       first budget
``smp_ready``                                      out        3.8 ns       10.0 ns       trial top placement
``prb_valid``, ``prb_data``, ``prb_line``,         out        6.1 ns       10.0 ns       second flat run of the routed levels
``prb_cand``, ``prb_mode``, ``prb_marker``
``prb_ready``                                      in         4.3 ns       10.0 ns       second flat run of the routed levels
``sel_valid``, ``sel_line``, ``sel_cand``,         in         4.3 ns       10.0 ns       first budget
``sel_mode``
``sel_ready``                                      out        4.3 ns       10.0 ns       first budget
``cfg_req_*`` inputs, ``cfg_rsp_ready``            in         4.3 ns       10.0 ns       first budget
``cfg_req_ready``, ``cfg_rsp_valid``,              out        6.2 ns       10.0 ns       second flat run of the routed levels
``cfg_rsp_rdata``
``rst_n``                                          in         7.2 ns       14.0 ns       second flat run (func), first flat run
                                                                                         (shift)
``scan_in``                                        in         4.8 ns       14.0 ns       first flat run of the routed levels
``scan_out``                                       out        4.8 ns       14.0 ns       first flat run of the routed levels
``scan_en``, ``scan_mode``                         in         held         held          case analysis in each mode
=================================================  =========  ===========  ============  ======================================

The runs are recorded in "First placements of the partition and the top" (trial placement) and
"Flat timing of both routed levels and the partition budgets" (both flat runs).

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
places. ``make budgets-top`` times the placed top, with the partition as its abstract, ideal
clocks and wires estimated from the placement, and writes for every partition port the worst
top-side time over the four instances (``build/teq_top/budgets.tsv``). For an input that is the
arrival at the partition's pin. For an output it is the time that the top needs after the pin,
the usable 8.435 ns less the path's slack and less the arrival at the pin.

A budget is the worst figure of three trial placements plus 0.8 ns, rounded up to 0.1 ns, and
never below the first budget. The 0.8 ns (about a tenth of the period) covers the clock trees,
which the trial leaves ideal, and the detours of routing. The table gives the worst figure of
each interface and the partition where it was found.

=============  =========  ===============  ===========  ============  =============
Interface      Direction  Worst trial      Partition    First budget  Budget
=============  =========  ===============  ===========  ============  =============
Samples        in         1.890 ns         0            3.1 ns        3.1 ns
               out        2.970 ns         0            3.1 ns        3.8 ns
Probes         out        3.978 ns         1            3.9 ns        4.8 ns
               in         2.236 ns         0            3.9 ns        3.9 ns
Selection      in         0.953 ns         1            4.3 ns        4.3 ns
               out        2.390 ns         2            4.3 ns        4.3 ns
Configuration  in         1.806 ns         2            4.3 ns        4.3 ns
               out        3.589 ns         0            4.3 ns        4.4 ns
Reset          in         5.681 ns         2            4.3 ns        6.5 ns
Scan           in         3.370 ns         2            2.174 ns      4.2 ns
               out        3.400 ns         2            2.174 ns      4.2 ns
=============  =========  ===============  ===========  ============  =============

Six budgets grew. The reset and the scan ports come straight from the top's own ports, which
already take 4.3 ns (reset) and a quarter of the period (scan) outside the top, so the wire
across the top comes on top of that. The probe and configuration outputs run through the top's
link slices in the spine, whose input logic sits behind the long wire from the partition's edge.
Every port of the partition is registered, so the larger shares leave the partition at least
1.9 ns for its own part (clock-to-output and the port buffer), and its placement still meets
timing with about 1.4 ns to spare.

These figures rest on a placed, unrouted top with ideal clocks and on the partition's abstract
from its placement, so they are estimates. They are taken again once the partition is routed
and the top has its clock tree.

From flat timing of the routed levels
-------------------------------------

Flat timing of both routed levels together (``make flat-timing``, the report
``build/flat/report.txt``) found no negative slack in either mode at either
corner, but at 75 crossings the top used more of the period than the partition's
budget left it. Three were in the functional mode and 72 in scan shift:

=================================  ======  ===========  =========  ==========
Port                               Mode    Worst top    Budget     New budget
=================================  ======  ===========  =========  ==========
``prb_*`` outputs (``u_part0``)    func    4.990 ns     4.8 ns     5.4 ns
``scan_in`` (``u_part3``)          func    4.317 ns     4.2 ns     4.8 ns
``scan_in``, ``scan_out``          shift   12.143 ns    10.0 ns    14.0 ns
``rst_n``                          shift   11.830 ns    10.0 ns    14.0 ns
=================================  ======  ===========  =========  ==========

The probe valid of the farthest partition runs from its corner of the spine to
the first probe slice, which the routed top places further from the partition's
edge than the trial did. The scan and reset ports in shift come straight from
the top's own ports, which the tester already drives a quarter of the period
late, so the wire across the top (up to 2.1 ns) comes on top of 10 ns. The new
budgets add about 0.4 ns (func) and 1.9 ns (shift) to the worst figure. They
leave the partition 3.0 ns in the functional mode for a registered output and
its port buffer, and 25.7 ns in shift, which its layout meets by far.

A second flat run, after the partition and the top were rebuilt with these
budgets, moved the top's worst figures, because the top's link registers were
placed again around the new views. The configuration ready of ``u_part3`` took
5.370 ns against 4.4 ns, and the probe line and the reset came within 0.13 ns of
their budgets. The budgets were then set by the rule of the trial, the worst
routed figure plus 0.8 ns and never below the budget before, so that a rebuild
of the top keeps room:

================================  ============  ==========  ==========
Port                              Worst routed  Budget      New budget
================================  ============  ==========  ==========
``prb_*`` outputs                 5.266 ns      5.4 ns      6.1 ns
``prb_ready``                     3.460 ns      3.9 ns      4.3 ns
``cfg_req_ready``, ``cfg_rsp_*``  5.370 ns      4.4 ns      6.2 ns
``rst_n``                         6.387 ns      6.5 ns      7.2 ns
================================  ============  ==========  ==========

Every output of the partition is a register at its east edge, so 2.2 ns is
left for the clock-to-output and the port buffer. The reset only reaches the
synchronizer's clears, which are placed at the port edge.

Budgets in the top's flow
-------------------------

The partition's timing views time its ports against its own registers, so a
top flow that reads only the views may take more of the period at a partition
port than the budget gives it. After RTL freeze the rebuilt top did so at two
ports by a few picoseconds (the sample link to ``u_part0``, 3.108 ns against
3.1 ns, and its ``smp_ready``, 3.802 ns against 3.8 ns; record "Sign-off after
RTL freeze"). The top's clock tree, routing and ECO stages therefore bound
every partition pin by a path delay of its budget less 0.2 ns, with clock
latency left out: into an input pin, and from an output pin to the top's
registers. The margin is meant for the clock skew between the registers of
the two levels (0.301 ns at most over all crossings in that run) and for the
gap between the parasitics of those stages and the flat run's. The flat run
reads sign-off's extraction of each routed level, the finish stage's SPEF
scaled to max and min RC as the hand-off's files are, and it is the check,
not the margin. Global placement does not take the
bounds, since with them the score unit's multipliers were placed worse and lost
their slack. In the flat run that followed, every crossing kept at least
1.199 ns of its budget.

The bounds count from the clock's root, while the top's own port delays count
from the mean clock arrival at its registers. A partition pin wired straight to
a top port (``scan_in``, ``scan_out`` and ``rst_n`` of each instance, 36 pins)
therefore failed its bound by 0.26 ns in one rebuild, although the flat run
gave it 2.6 ns of its 4.8 ns budget, and the repair spent its effort there.
Those pins now keep only the top's port constraint, and 432 pins stay bounded
(record "Closure of both levels"). Flat timing still judges all of them.

The 130 MHz grade
-----------------

At 7.692 ns the usable time on a link is 7.692 ns - 0.26 ns = 7.432 ns, 1.003 ns less than at
115 MHz. The wires and the link registers of the top do not get faster with the clock, so the
top's share cannot simply shrink with the period. Each budget of the grade (column
``func_130_ns`` of ``scripts/port_budgets.tsv``, the grade's partition constraints and the
configuration ``teq_partition_130``) was set from the flat timing of release 2.0's routed levels
at 115 MHz. For each port group we took the worst top share over the four instances and the
partition's worst own part (the usable time less the top's share and the flat slack), and put
the budget midway between the two in the 7.432 ns that are left, rounded to 0.1 ns. Two rules
then bound it:

* A budget never exceeds its 115 MHz value, so the top never takes more at 130 MHz.
* A budget is never below its 115 MHz value less 1.003 ns, so the partition never keeps more of
  the period than at 115 MHz. A layout built against the grade's constraints then meets the
  115 MHz ones at every port too.

The second rule raised the response outputs from 4.2 to 5.2 ns and ``prb_ready`` from 3.2 to
3.3 ns. ``make grade-check`` holds every row of the table to both rules, and CI runs it.

=================================================  =========  ==========  ========  ========  ==========
Ports                                              Direction  Top share   Own part  115 MHz   130 MHz
=================================================  =========  ==========  ========  ========  ==========
``smp_valid``, ``smp_line``, ``smp_data``          in         1.760 ns    1.687 ns  3.1 ns    3.1 ns
``smp_ready``                                      out        1.772 ns    1.140 ns  3.8 ns    3.8 ns
``prb_*`` outputs                                  out        4.283 ns    1.404 ns  6.1 ns    5.1 ns
``prb_ready``                                      in         1.633 ns    2.646 ns  4.3 ns    3.3 ns
``sel_*`` inputs                                   in         1.370 ns    1.821 ns  4.3 ns    3.4 ns
``sel_ready``                                      out        2.239 ns    1.243 ns  4.3 ns    4.2 ns
``cfg_req_*`` inputs                               in         1.513 ns    1.245 ns  4.3 ns    3.8 ns
``cfg_rsp_ready``                                  in         1.151 ns    1.146 ns  4.3 ns    3.7 ns
``cfg_req_ready``                                  out        3.988 ns    1.014 ns  6.2 ns    5.2 ns
``cfg_rsp_valid``, ``cfg_rsp_rdata``               out        2.215 ns    1.147 ns  6.2 ns    5.2 ns
``rst_n``                                          in         6.099 ns    0.865 ns  7.2 ns    6.3 ns
``scan_in``                                        in         3.941 ns    1.343 ns  4.8 ns    4.8 ns
``scan_out``                                       out        3.884 ns    1.939 ns  4.8 ns    4.6 ns
=================================================  =========  ==========  ========  ========  ==========

Scan shift keeps its budgets, since its clock stays at 40 ns. The reset is the tightest port:
release 2.0's top took 6.099 ns of its 6.3 ns. The top's flow bounds the partition pins by the
grade's budgets less 0.2 ns, as at 115 MHz, and flat timing at 130 MHz (``make
flat-timing-130``) judges every crossing against the grade's column.

Ten-candidate derivative
------------------------

The derivative's partition (Specification, section Ten-candidate derivative) has an outline of
its own, so its budgets come from its own trial top placement: the derivative's top, placed with
the partition's first abstract, after global placement and before the tree (``make PRODUCT=c10
budgets-top``, which writes ``build/teq_top_c10/budgets.tsv``). The first budgets were release
4.0's 115 MHz column. The table gives the largest top share that the trial placement measured at
each group of ports over the four instances, and the port and instance where it lies.

=======================  =========  ==========  ========  =======  =========================================
Ports                    Direction  Top share   Budget    Spare    Largest at
=======================  =========  ==========  ========  =======  =========================================
``smp_valid``            in         1.066 ns    3.1 ns    2.034    ``u_part1``
``smp_line``             in         1.070 ns    3.1 ns    2.030    ``smp_line[2]`` of ``u_part0``
``smp_data``             in         1.055 ns    3.1 ns    2.045    ``smp_data[0]`` of ``u_part0``
``smp_ready``            out        2.530 ns    3.8 ns    1.270    ``u_part2``
``prb_ready``            in         2.272 ns    4.3 ns    2.028    ``u_part0``
``prb_*`` outputs        out        4.259 ns    6.1 ns    1.841    ``prb_valid`` of ``u_part0``
``sel_*`` inputs         in         0.648 ns    4.3 ns    3.652    ``sel_valid`` of ``u_part1``
``sel_ready``            out        2.730 ns    4.3 ns    1.570    ``u_part0``
``cfg_req_*`` inputs     in         1.150 ns    4.3 ns    3.150    ``cfg_req_addr[6]`` of ``u_part2``
``cfg_rsp_ready``        in         1.174 ns    4.3 ns    3.126    ``u_part2``
``cfg_req_ready``        out        4.327 ns    6.2 ns    1.873    ``u_part3``
``cfg_rsp_*`` outputs    out        2.372 ns    6.2 ns    3.828    ``cfg_rsp_valid`` of ``u_part3``
``rst_n``                in         0.816 ns    7.2 ns    6.384    ``u_part0``
``scan_in``              in         3.538 ns    4.8 ns    1.262    ``scan_in[0]`` of ``u_part3``
``scan_out``             out        3.465 ns    4.8 ns    1.335    ``scan_out[2]`` of ``u_part2``
=======================  =========  ==========  ========  =======  =========================================

Every share lies at least 1.26 ns inside release 4.0's budget, so the derivative keeps release
4.0's 115 MHz budgets at every port and in shift mode (``scripts/port_budgets_c10.tsv``,
``constraints/teq_partition_c10.func.sdc``). The spare leaves room for what the top's clock tree,
repair and extraction add after this stage. The top's flow bounds the partition pins by these budgets less
0.2 ns, the top's constraints bound the reset pins by 6.9 ns as in release 4.0, and flat timing
of the derivative (``make PRODUCT=c10 flat-timing``) judges every crossing of all four instances
against them. The derivative has no 130 MHz column.
