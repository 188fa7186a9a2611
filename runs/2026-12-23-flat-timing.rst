Flat timing of both routed levels and the partition budgets
===========================================================

``make flat-timing`` times the routed top with the routed partition netlist in
all four instances and each level's extracted parasitics (the partition's by
instance path), in both modes at the slow corner with maximum RC and the fast
corner with minimum RC. For every partition port of every instance it reports
the worst path through the port and the top's share of the period, against the
port's budget in the Port budgets document.

The first run, on the routed levels of commit 568e6a8, found no negative slack
but 75 crossings over budget. The top's link wires to the farthest probe slice
and the top's own scan and reset ports, which already take a quarter of the
shift period outside the top, needed more than the trial placement had given
them::

    VIOLATION func slow u_part0/prb_valid: ... top share 4.990 ns against 4.800 ns
    shift  slow  u_part3  scan_in[0]  input  +26.453  +2.236  12.143  10.000  FAIL over budget
    120 partition ports, 1920 crossings over modes, corners and instances, 75 violations

The budgets of those ports were raised (commit 1f5604a), both levels rebuilt and
timed flat again. The top's link registers then moved, and one new crossing
went over (``u_part3/cfg_req_ready``, 5.370 ns against 4.4 ns). The budgets were
set once more by the trial's rule of worst figure plus 0.8 ns, and the third
run met every budget.

==========================  ===========  ===========  ===========
Figure                      First run    Second run   Third run
==========================  ===========  ===========  ===========
func setup, slow            +0.946 ns    +0.593 ns    +0.575 ns
func hold, fast             +0.121 ns    +0.127 ns    +0.126 ns
shift setup, slow           +7.556 ns    +7.546 ns    +7.504 ns
shift hold, fast            +0.121 ns    +0.127 ns    +0.126 ns
crossings over budget       75           1            0
partition setup (own run)   +1.191 ns    +1.257 ns*   +0.361 ns
==========================  ===========  ===========  ===========

The starred figure is from the clock tree stage. The partition's own setup slack fell with the tighter budgets but stays
positive. The RC corners of the flat run scale the kit's nominal extraction by
11% up and down, which is an estimate, and 16 drivers without parasitics are
counted in the report rather than failed.
