Runs
====

==========  =============  ===============  ==========  =========  =========  ========  ======  ===========
Date        Level          Stage reached    WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC     Cell area
==========  =============  ===============  ==========  =========  =========  ========  ======  ===========
2026-12-22  teq_partition  placement        +1.507      0          -0.463     none      --      304,342 um2
2026-12-22  teq_top        placement        +0.693      0          -0.640     none      --      504,632 um2
2026-12-22  teq_top        clock tree       +0.816      0          +0.097     --        --      517,126 um2
2026-12-22  teq_top        clock tree       +0.313      0          +0.095     --        --      518,345 um2
2026-12-22  teq_top        routed           +1.144      0          +0.127     none      0       522,328 um2
2026-12-22  teq_top        routed           +1.069      0          +0.127     none      0       532,216 um2
2026-12-22  teq_partition  clock tree       +1.213      0          +0.086     --        --      323,099 um2
2026-12-22  teq_partition  routed           +1.154      0          +0.089     1 track   0       323,716 um2
2026-12-22  teq_partition  sign-off         +1.191      0          +0.071     --        0       323,716 um2
2026-12-22  teq_partition  ECO, sign-off    +1.191      0          +0.105     --        0       325,558 um2
2026-12-22  teq_partition  whole sign-off   +1.191      0          +0.105     --        0       325,558 um2
2026-12-23  teq_partition  routed, budget   +0.361      0          +0.136     none      0       324,955 um2
2026-12-23  teq_top        routed, budget   +0.717      0          +0.128     none      --      529,968 um2
2026-12-23  teq_top        whole sign-off   +0.677      0          +0.120     --        10240   529,968 um2
2026-12-23  teq_top        DRC, LVS again   --          --         --         --        0       529,968 um2
2026-12-23  teq_top        routed, frozen   +0.132      0          +0.127     none      --      526,628 um2
2026-12-23  teq_partition  whole sign-off   +0.373      0          +0.112     --        0       324,955 um2
2026-12-23  teq_top        whole sign-off   +0.171      0          +0.127     --        0       526,628 um2
2026-12-23  teq_partition  routed, via R    +0.482      0          +0.124     3 tracks  0       324,429 um2
2026-12-23  teq_top        routed, bounds   -0.262      -1.781     +0.129     --        0       520,943 um2
2026-12-23  teq_top        routed, closed   +0.755      0          +0.129     --        0       524,115 um2
2026-12-23  teq_partition  whole sign-off   +0.470      0          +0.133     --        0       324,430 um2
2026-12-23  teq_top        whole sign-off   +0.715      0          +0.125     --        0       524,115 um2
2026-12-23  teq_top        metal change     +0.755      0          +0.129     --        0       524,115 um2
2026-12-23  teq_partition  routed, spares   +0.491      0          +0.134     --        0       329,147 um2
2026-12-23  teq_top        routed, spares   +0.914      0          +0.127     --        0       531,871 um2
2026-12-23  teq_partition  whole sign-off   +0.452      0          +0.134     --        0       329,147 um2
2026-12-23  teq_top        whole sign-off   +0.879      0          +0.125     --        0       531,871 um2
2026-12-23  teq_top        metal rehearsal  +0.879      0          +0.125     --        0       531,871 um2
2026-12-23  teq_top        ECO 1, metal     +0.914      0          +0.127     --        0       531,871 um2
2026-12-23  teq_top        whole sign-off   +0.879      0          +0.125     --        0       531,871 um2
2026-12-24  teq_partition  finish, new RC   +0.489      0          +0.134     --        0       329,147 um2
2026-12-24  teq_partition  slack group      +0.452      0          +0.134     --        --      329,147 um2
2026-12-24  teq_top        routed, new RC   +0.679      0          +0.124     --        0       530,603 um2
2026-12-24  teq_top        slack group      +0.680      0          +0.123     --        --      530,603 um2
2026-12-24  teq_top        ECO 1, new RC    +0.878      0          +0.125     --        0       531,871 um2
2026-12-24  teq_top        slack group      +0.879      0          +0.125     --        --      531,871 um2
2026-12-24  teq_top        routed, ECO RTL  +0.981      0          +0.116     --        0       529,698 um2
2026-12-24  teq_partition  routed, tree     +0.503      0          +0.116     --        --      322,860 um2
2026-12-24  teq_partition  routed, P1-P4    +0.464      0          +0.119     --        0       326,006 um2
2026-12-24  teq_partition  timing, P1-P4    +0.359      0          +0.130     --        --      326,006 um2
2026-12-24  teq_top        routed, before   +0.881      0          +0.120     --        --      524,160 um2
2026-12-24  teq_top        routed, gated    +0.991      0          +0.120     --        0       537,556 um2
2026-12-24  teq_top        sign-off groups  +0.949      0          +0.122     --        --      537,556 um2
2026-12-24  teq_partition  routed, P6       +0.452      0          +0.133     --        0       334,142 um2
2026-12-24  teq_partition  timing, P6       +0.422      0          +0.133     --        --      334,142 um2
2026-12-24  teq_top        routed, P6       +0.698      0          +0.126     --        0       544,278 um2
2026-12-24  teq_partition  routed, P7       +0.442      0          +0.131     --        0       333,746 um2
2026-12-24  teq_partition  whole sign-off   +0.468      0          +0.129     --        0       333,746 um2
2026-12-24  teq_top        whole sign-off   +0.978      0          +0.120     --        0       541,687 um2
2026-12-24  teq_partition  2.0 at 130 MHz   -0.484      -9.524     +0.132     --        --      333,746 um2
2026-12-24  teq_top        2.0 at 130 MHz   -0.340      -3.014     +0.125     --        --      541,687 um2
2026-12-24  teq_top        RTL lockstep     --          --         --         --        --      --
2026-12-24  teq_partition  RTL lockstep     --          --         --         --        --      --
2026-12-24  both levels    flat, new RC     +0.519      0          +0.118     --        --      --
2026-12-24  both levels    flat, 130 MHz    -0.484      -41.236    +0.118     --        --      --
2026-12-24  teq_partition  130 MHz, run 1   +0.273      0          +0.126     --        --      --
2026-12-24  teq_top        130 MHz, run 1   +0.224      0          +0.123     --        --      --
2026-12-24  teq_partition  130 MHz, run 2   +0.212      0          +0.129     --        --      --
2026-12-24  teq_top        130 MHz, run 2   +0.120      0          +0.124     --        --      --
2026-12-24  teq_partition  130 MHz, run 3   +0.139      0          +0.131     --        --      --
2026-12-24  teq_top        130 MHz, run 3   +0.042      0          +0.128     --        --      --
2026-12-24  teq_partition  130 MHz, run 4   +0.331      0          +0.124     --        --      --
2026-12-24  teq_top        130 MHz, run 4   +0.417      0          +0.125     --        --      --
2026-12-24  teq_partition  hand-off, 115    +0.449      0          +0.124     --        --      335,325 um2
2026-12-24  teq_partition  hand-off, 130    +0.331      0          +0.124     --        --      335,325 um2
2026-12-24  teq_top        hand-off, 115    +1.420      0          +0.125     --        --      550,420 um2
2026-12-24  teq_top        hand-off, 130    +0.417      0          +0.125     --        --      550,420 um2
2026-12-24  teq_top        metal, 3.0       +0.416      0          +0.122     --        0       550,420 um2
2026-12-24  teq_top        metal, 115 MHz   +1.420      0          +0.125     --        --      550,420 um2
2026-12-24  teq_top        metal, 130 MHz   +0.417      0          +0.125     --        --      550,420 um2
2026-12-24  teq_partition  whole, 115 MHz   +0.449      0          +0.124     --        0       335,325 um2
2026-12-24  teq_partition  whole, 130 MHz   +0.331      0          +0.124     --        0       335,325 um2
2026-12-24  teq_top        whole, 115 MHz   +1.420      0          +0.125     --        0       550,420 um2
2026-12-24  teq_top        whole, 130 MHz   +0.417      0          +0.125     --        0       550,420 um2
2026-12-24  teq_partition  metal rehearsal  +0.331      0          +0.124     --        0       335,325 um2
2026-12-24  teq_top        3.1 lockstep     --          --         --         --        --      --
2026-12-24  teq_partition  3.1 lockstep     --          --         --         --        --      --
2026-12-24  teq_partition  ECO 2, metal     +0.329      0          +0.124     --        0       335,325 um2
2026-12-24  teq_top        revision 3       +0.416      0          +0.122     --        0       550,420 um2
2026-12-24  teq_partition  3.1, 115 MHz     +0.448      0          +0.124     --        0       335,325 um2
2026-12-24  teq_partition  3.1, 130 MHz     +0.330      0          +0.124     --        0       335,325 um2
2026-12-24  teq_top        3.1, 115 MHz     +1.420      0          +0.125     --        0       550,420 um2
2026-12-24  teq_top        3.1, 130 MHz     +0.417      0          +0.125     --        0       550,420 um2
2026-12-24  both levels    3.1 flat, 115    +1.333      0          +0.123     --        --      --
2026-12-24  both levels    3.1 flat, 130    +0.330      0          +0.123     --        --      --
2026-12-25  teq_partition  4.0 first, 130   +0.155      0          +0.126     --        0       336,729 um2
2026-12-25  teq_top        4.0 spares, eco  --          --         --         --        9       555,948 um2
2026-12-25  teq_top        4.0 capture      --          --         --         --        0       --
2026-12-25  teq_partition  4.0, 115 MHz     +0.410      0          +0.134     --        0       337,165 um2
2026-12-25  teq_partition  4.0, 130 MHz     +0.285      0          +0.134     --        0       337,165 um2
2026-12-25  teq_top        4.0 crossings    +1.423      0          +0.116     --        0       541,094 um2
2026-12-25  teq_top        4.0, 115 MHz     +1.423      0          +0.116     --        0       541,094 um2
2026-12-25  teq_top        4.0, 130 MHz     +0.420      0          +0.116     --        0       541,094 um2
2026-12-25  teq_partition  4.0 rehearsal    +0.410      0          +0.134     --        0       337,165 um2
2026-12-25  teq_top        4.0 rehearsal    +1.423      0          +0.116     --        0       541,094 um2
2026-12-25  both levels    4.0 flat, 115    +1.287      0          +0.113     --        --      --
2026-12-25  both levels    4.0 flat, 130    +0.284      0          +0.113     --        --      --
2026-12-25  both levels    4.0 lockstep     --          --         --         --        --      --
2026-12-25  teq_top        c10 trial place  +0.919      0          -0.635     none      --      509,714 um2
2026-12-25  teq_partition  c10 routed       +0.475      0          +0.133     --        --      431,668 um2
2026-12-25  teq_top        c10 routed       +0.851      0          +0.120     --        --      542,228 um2
2026-12-25  teq_partition  c10 sign-off     +0.357      0          +0.121     --        0       432,266 um2
2026-12-25  teq_top        c10 sign-off     +0.761      0          +0.122     --        0       550,052 um2
2026-12-25  both levels    c10 flat         +0.404      0          +0.035     --        --      --
2026-12-25  teq_top        6.0 sign-off     +1.516      0          +0.122     --        0       548,112 um2
2026-12-25  teq_top        6.0, 130 MHz     +0.513      0          +0.122     --        0       548,112 um2
2026-12-25  teq_top        6.0 rehearsal    +1.516      0          +0.122     --        0       548,112 um2
2026-12-25  teq_top        6.0 c10          +0.539      0          +0.127     --        0       547,584 um2
2026-12-25  both levels    6.0 flat, 115    +1.287      0          +0.097     --        --      --
2026-12-25  both levels    6.0 flat, 130    +0.284      0          +0.097     --        --      --
2026-12-25  both levels    6.0 c10 flat     +0.404      0          +0.095     --        --      --
==========  =============  ===============  ==========  =========  =========  ========  ======  ===========

Timing is at the slow corner with ideal clocks and wires estimated from the placement. Overflow
is the global router's estimate on the placed design, and hold is before the clock tree. The
record of these runs is "First placements of the partition and the top".

The top's rows from the clock tree on give setup at the slow corner and hold at the fast one,
with propagated clocks. The two clock tree rows are without and with a bound on the tree's
skew (the record "Clock tree of the top"). The routed rows are around the placed partition's
abstract and then around the routed partition's views, on the router's own extraction (the
record "Routed top").

The partition's rows from the clock tree on give setup at the slow corner and hold at the
fast one, with both modes timed. The routed row is on the router's extraction, and its
overflow is what global routing left for the detailed router, which cleared it. The sign-off
rows are the sign-off command's own figures, before and after the ECO that restored the hold
margin, and the last is the whole run that recorded them (the records "First routed
partition" and "First sign-off of the routed partition").

The two rows of 2026-12-23 are the rebuilds after the partition's budgets were
raised (the record "Flat timing of both routed levels and the partition
budgets"), with setup at the slow and hold at the fast corner on the flow's
extraction. The partition's DRC count is the router's checker on the final
database; the top's was not read for this row.

The top's whole sign-off row gives sign-off's own slacks over all modes and corners, and its
DRC count is one rule inside the partitions' SRAMs, which is gone once the partition's GDS is
signed off and the top checks it as a black box (the record "First sign-off of the top").

The last three rows come from the frozen RTL (record "Sign-off after RTL freeze"). The
partition's layout is the one of the routed, budget row, and its whole run said SIGNOFF PASS.
The top's routed row is the flow's own figures on its extraction, after the partition pins were
bounded by their budgets in repair; its whole run passed every check but ``gatesim``, which is
open under a ``tool:`` row, and flat timing across both levels gave setup +0.049 ns and hold
+0.128 ns with every crossing within budget.

The last five rows come from the record "Closure of both levels": the partition rebuilt from the
RTL with its gates open in reset and extracted with the kit's via resistances, the top's first
rebuild on it (the flow's bounds failed at 36 partition pins wired to top ports, and the ECO left
the score unit's worst path unrepaired), the top once those pins kept only their port
constraints, and the whole sign-off runs of both. Timing rows are the flow's own figures at the
slow corner for setup and the fast corner for hold; the overflow is what global routing left,
which the detailed router cleared.

The last row is the top's metal-only change for the distant-tie test edit on release 1.0 (record
"Metal-only change of the top"): the flow's own figures on its extraction, and the router's
checker over the whole patched layout.

The last five rows come from the record "Release 1.1": both levels routed with spare cells and
the layout revision (the flow's own figures), their whole sign-off runs, and the top's
rehearsal of revision 2 as a metal-only change, judged by sign-off's timing, routing, DRC and
LVS on the patched layout.

The last two rows come from the record "Release 1.2": ECO 1 made in metal on release 1.1's
routed top (the flow's own figures on its extraction, and the router's checker over the whole
changed layout), and the top's sign-off of the changed layout, which failed only ``rebuilt``
until the committed views were renewed and then passed at ``--release``.

Six rows of 2026-12-24 come from the record "Hand-off extraction against sign-off": the partition's
finish stage run again with OpenROAD's extraction on its unchanged layout, the top rebuilt by
make on the partition's new views, and the write session of ECO 1 run again on release 1.2's
layout in a scratch folder, each with the flow's own figures on max RC at the slow corner and
min RC at the fast one. Each is followed by sign-off's parasitics and slack groups on the same
layout.

The last row is the top laid out again from the RTL that holds ECO 1, with the flow's own
figures on its extraction and the router's count of faults (record "ECO 1 folded into the RTL").

The last three rows come from the record "Partition power measures P1 to P4": release 1.2's
RTL through the flow with the new clock tree, and the same flow after the four RTL measures
(the flow's own figures on its extraction, and the router's checker on the final database), and
sign-off's slack, clocks and electrical groups on that layout, whose hold is the removal of the
reset synchronizer at the fast corner. The power check gave 19.02 and 17.27 mW.

The last three rows come from the record "Power measures of the top": the top rebuilt by make at
commit cdeb389 as the baseline and again with the clock gates of T1 to T3 and P2 (the flow's
own figures on its extraction, and the router's count of faults), then sign-off's slack,
clocks and electrical groups on the gated layout, which passed.

The last three rows come from the record "Lane tap registers (P6)": the partition routed with the
lanes' tap registers (the flow's own figures on its extraction, and the router's count of
faults), sign-off's slack, clocks and electrical groups on that layout, whose setup figure is
the recovery of the reset synchronizer at the slow corner, and the top rebuilt by make on the new
partition views. The power check gave 16.32 mW.

The last three rows are release 2.0: the partition routed with P1 to P7 and the outline held at
1320 x 778.68 um (the flow's own figures), and the whole sign-off runs of both levels that wrote
``runs/signoff.csv`` (records "Multiplier sample in product slots (P7)" and "Release 2.0").

The rows "2.0 at 130 MHz" are release 2.0's routed layouts timed by sign-off's timing groups at
7.692 ns with the 130 MHz grade's configurations (record "Timing of release 2.0 at 130 MHz").

The two "RTL lockstep" rows are the RTL as it stands at commit d36528b compared in
lockstep with the RTL of releases 1.2 and 2.0 at every port of both levels
(record "Lockstep comparison with releases 1.2 and 2.0"). They are simulations
with no layout, so the timing and layout columns are empty. The 16 runs of
each release passed, with 1,536,595 ``clk`` cycles compared, and every run of
``make lockstep-bad`` stopped on its planted gate fault.

The two "flat" rows come from the record "Flat timing on sign-off's extraction": flat timing of
release 2.0's routed levels on each level's finish-stage extraction, at 115 MHz (commit be5eb02)
and with the 130 MHz grade's constraints and budgets (commit 8b21bbc), as the functional mode's
setup at the slow corner and hold at the fast one.

The rows "130 MHz, run 1" to "run 4" are the four rebuilds of both levels for the 130 MHz grade,
timed by sign-off's slack groups of the grade's configurations at 7.692 ns (record "Closure at
130 MHz"). Run 4 is release 3.0's layout.

The four "hand-off" rows come from the record "Hand-off of both grades": sign-off's slack group
of the layouts built for 130 MHz in the configurations of each grade, run by ``make handoff`` at
commit 26558a8, with the cell area of each level's finish stage.

The last three rows come from the record "Metal-only stage on release 3.0": layout revision 3
made in metal on release 3.0's routed top (the flow's own figures on its extraction with the
130 MHz constraints, and the router's checker over the whole changed layout), then sign-off's
slack, clocks, electrical and frozen checks on the changed top with the configurations of both
grades (commit e594e83), which passed with the slacks of the routed top before the change.

The rows "whole, 115 MHz" and "whole, 130 MHz" are the whole sign-off runs of release 3.0's
layouts in the four configurations, which wrote ``runs/signoff.csv`` (record "Release 3.0").

The row "metal rehearsal" is the partition's metal-only stage on release 3.0's routed partition with the
rehearsal edit of ``tests/metal`` (record "Metal-only stage of the partition"), with setup at the
slow corner and hold at the fast one on the stage's own extraction at 130 MHz.

The two "3.1 lockstep" rows are release 3.1's RTL, release 3.0's as ECO 2 patches it, compared
in lockstep with release 3.0's at every port of both levels by ``make lockstep-3.0`` at commit
a15e1c7 (record "Lockstep comparison of release 3.1 with release 3.0"). The 16 runs passed with
1,536,595 ``clk`` cycles compared, STALL differed in 968 masked ``apb_clk`` cycles at the top and
9,376 ``clk`` cycles at the partition, and with the masks off every run of ``make
lockstep-3.0-bad`` stopped inside a mask.

The rows from "ECO 2, metal" on are release 3.1 (record "ECO 2 in metal"). The first two are the
metal-only stages of both levels on the stage's own extraction at 130 MHz, the partition with
ECO 2 (28 nets changed, 37 rerouted) and the top with layout revision 3 (2 changed, 3
rerouted), each with the router's checker over the whole changed layout. The four "3.1" rows are
the whole sign-off runs of the four metal-only configurations, which wrote their rows of
``runs/signoff.csv``, and the two flat rows are ``make own-checks-3.1`` on the changed layouts.

The rows from "4.0 first, 130" on are release 4.0 (record "Release 4.0"). "4.0 first, 130" is
the first whole run of the partition on the new RTL, on release 3.0's spare placement, which
failed only the record and the committed views. "4.0 spares, eco" is the top routed with the new
spare rules, which kept 9 Metal3 spacing violations at partition pins and 180 antenna
violations until the top read the abstract without the obstructions on its pins, and "4.0
capture" the rebuild that then stopped at the score memory's capture registers, 0.055 ns ahead
of their SRAM. "4.0 crossings" is the first whole run of the top, which failed the crossing check
on the shared first stage of the partitions' resets. The other rows are the final layouts: the
whole runs with ``--record`` (the top's failed only the ``levels`` check, since the partition's
reports were older than the top's new reset file), the rehearsal, ``make own-checks`` and ``make
lockstep``, 17 of 17 runs with the masks ``revision4`` and ``reset``.

The rows marked c10 are the ten-candidate derivative (record "Ten-candidate derivative"). The
trial placement of its top gave the partition's budgets. The routed rows are the flow's own
figures on its extraction before the scan chain ends and the floorplan rule were fixed, and the
sign-off rows are the whole runs with ``--record`` on the final layouts, both ``SIGNOFF PASS``,
with flat timing of the same layouts at 115 MHz in both modes.

The rows marked 6.0 are release 6.0 (record "Bridge completion under rst_n"): the tops of both
products laid out again with the mended APB bridge, from the whole sign-off runs at
``--release`` in the fresh clone of commit 72cb6e5 and its own checks. The partitions' layouts
are release 4.0's and 5.0's, and their rows are those of the same runs above.
