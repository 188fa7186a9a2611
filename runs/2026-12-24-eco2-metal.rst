ECO 2 in metal
==============

Release 3.1 adds ``STALL``, bit 8 of the partition's ``INFO``, made in the metal and via layers of
release 3.0's routed partition from spare cells, with the top's layout revision raised to 3 in its
own metal (Specification, section ECO 2). This record covers the plan, both edits, the base-layer
comparisons, the sign-off of the four metal-only configurations, flat timing on the changed
layouts and what failed or went unchecked. Release 3.0's RTL, bench and scripts are unchanged:
the RTL and bench changes are the patches in ``eco/eco_2``, which ``make eco-sources`` applies to
a copy in ``build/eco/eco_2/src``.

Plan
----

We found the nets that the change reads by their function. A short script evaluated every cell
of release 3.0's routed netlist 64 states at a time, over 40 rounds of biased random register
values (addresses near 0x012, slot values near 43), and listed the nets equal to each term of the
RTL patch or its inverse. It found the read term of ``INFO`` (``_08384_``), the inverse of the
address compare (``_08369_``) and of the register write (``_03012_``), and the pass start
(``_02673_``), whose OR gate gave the slot and buffer terms (``_00341_``, ``_00390_``,
``_02670_``). The edited netlist was evaluated the same way against the patched RTL before the
first layout session: no state of 3,840 differed in the next state of the register or in the
response bit. The plan, its net table and the rerouted-net bounds (60 in the partition, 10 at the
top) went into the Specification before the first edit.

A review of the plan with the edit, the patch and release 3.0's routed partition at hand found
four serious faults and five minor ones (design review rows E1 to E9). The one that stopped the
edit was E1: the output of ``spare_15_nand2_1`` lies under Metal2 of the clock net
``clknet_leaf_1__00166_``, and the metal-only stage never releases a clock net::

    metal: clock net clknet_leaf_1__00166_ lies over a pin of spare_15_nand2_1

The next state now goes through cluster 15's mux (``stall_set ? stall_set : hold``) and its
inverter, whose pins are clear (commit 4f1523d). The partition's stage also routes from Metal1,
as the partition's own route stages do, since with Metal2 as the lowest layer the router found no
access point for ``_17377_/A1`` on ``_03012_``.

Edits
-----

===========================  =======  ========  ========  ======  ========  ====  ================
Edit                         Changed  Released  Rerouted  Router  Antennas  Time  Base layers
===========================  =======  ========  ========  ======  ========  ====  ================
partition, ECO 2             28       9         37        0       0         23 s  10 of 10 equal
top, revision 2 to 3         2        1         3         0       0         54 s  10 of 10 equal
===========================  =======  ========  ========  ======  ========  ====  ================

Both bounds hold (37 of 60 and 3 of 10). The nine released nets are the signal nets whose Metal2
or Metal3 lay over the middle of a newly connected pin, which the review's dry run of the stage's
rule had also found. No held net moved (``scripts/rerouted_nets.py``). The top's base-layer
comparison reads the changed top's GDS, assembled with the changed partition's GDS, flat against
release 3.0's, so it covers the partition's base layers in all four instances as well. The
changed partition's LEF keeps the outline and every pin of release 3.0 (``make
views-metal-partition``), and its Liberty views differ from release 3.0's only in the sixth
digit of a few table values.

Timing of the new paths
-----------------------

From sign-off's slack group of ``teq_partition_130_metal`` at 7.692 ns (max RC at the slow
corner, min RC at the fast one), for each endpoint of the change:

===========================================  =================================  ==========
Endpoint                                     Worst startpoint                   Slack
===========================================  =================================  ==========
``spare_14_flop_0/D``, setup (set path)      ``u_sequencer.slot[0]``            +3.695 ns
``cfg_rsp_rdata[8]/D``, setup                ``u_sequencer.slot[4]``            +2.548 ns
``spare_14_flop_0/RESET_B``, recovery        ``u_reset_sync.stage2``            +3.672 ns
``spare_14_flop_0/SCD``, hold in shift       ``g_line[2].phase[1]``             +0.158 ns
``g_line[3].phase[1]/SCD``, hold in shift    ``spare_14_flop_0``                +0.182 ns
===========================================  =================================  ==========

The response register's worst path is release 3.0's target read through the new mux's ``A0``,
which cost it 0.395 ns (+2.943 ns in release 3.0). The slack group lists the worst path of each
endpoint only, so the path from the stall register into the response register comes from ``make
edit-paths-partition``, on the stage's own extraction: every path through ``eco2_stall`` has at
least +6.154 ns of setup slack. The partition's worst setup slack at 7.692 ns is +0.330 ns against
+0.331 ns in release 3.0.

Sign-off
--------

``make signoff-eco`` ran the four metal-only configurations one after the other. Each names the
patched RTL's design file and its synthesis (``make eco-synth``), runs the patched bench with the
new ``stall`` run, proves the changed netlist equal to the patched RTL register by register
(the used spare flop is matched to the RTL's ``stall`` register), and holds the changed layout to
release 3.0's with ``[frozen]`` (base layers, ports, pins, pin order, outline and clock tree) and
the goals of 0 cells added, removed, resized or moved and the rerouted-net bounds.

The first runs failed two checks. ``rebuilt`` compared the changed views with release 3.0's
committed views, which the change is not meant to equal, and each top failed ``levels`` on its
partition's verdict::

    FAIL  rebuilt      0 of 4 items passed, 0 s
            fail views/teq_partition.lef: differs from build/teq_partition/metal/views/teq_partition.lef
    FAIL  levels       0 of 1 items passed, 0 s
            fail teq_partition: build/signoff/teq_partition_metal/report.json says FAIL

Release 3.1's views are now committed in ``views/3.1`` (``make views-3.1``), and the
configurations compare with them. Every other check passed in those runs. The runs that count
were then made at ``--release`` in the working tree at commit 1f661a1, which took 60 minutes for
the four:

===========================  ===============  =========  =========  ========  =======  =======
Configuration                Verdict          Setup      Hold       Power     IR drop  Mutants
===========================  ===============  =========  =========  ========  =======  =======
``teq_partition_metal``      PASS, 33 checks  +0.448 ns  +0.124 ns  15.83 mW  0.034%   27 of 30
``teq_partition_130_metal``  PASS, 33 checks  +0.330 ns  +0.124 ns  17.56 mW  0.038%   27 of 30
``teq_top_metal``            PASS, 34 checks  +1.420 ns  +0.125 ns  78.53 mW  0.23%    26 of 30
``teq_top_130_metal``        PASS, 34 checks  +0.417 ns  +0.125 ns  87.12 mW  0.26%    26 of 30
===========================  ===============  =========  =========  ========  =======  =======

Setup is at the slow corner and hold at the fast one. Release 3.0 gave +0.449, +0.331, +1.420 and
+0.417 ns and 15.86, 17.60, 78.54 and 87.13 mW in the same four runs. The frozen figures were
0 cells added, removed, resized and moved in all four, and 37 rerouted nets in the partition and
3 at the top. Coverage was 100% of lines and 99.4% of branches in the partition. Sign-off draws its
mutants from the design files, so the patched copy drew a new set. The survivors are the
history's read strobe, a lane's product selector and two of the lanes' update and product
controls, as in release 3.0, and one new one, the configuration's response ready stuck at 0 in
``rsp_next``, in the partition, and at the top the history's write slot compare, ``cfg_start``
without a reset, a bit of ``order_clear`` and ``cfg_start`` in the router. None lies in the ECO's
logic. Each survivor was then traced through the RTL, as the next section gives.

Surviving mutants and the tests added
-------------------------------------

Release 3.1's bench is a patch, so unlike release 3.0's locked bench it can take new tests. We
traced each survivor of the runs above to the top's ports. Three change what the ports show and
now have a test in ``eco/eco_2/tests_lanes.patch`` or ``tests_top.patch``. The others change
only internal state or power, or a handshake that the top never applies, so no stimulus at the
ports can show them and they get a written reason instead.

The new ``lanes`` run sends single samples of one line into a sweep of that line, with step 0 and
every delay 0. The samples 8, 100, -100 and -92 make the error of one training pass exactly 0
while tap 2 holds 8, the next sample falls into candidate 4's test, whose capture shows the taps,
and candidate 5, whose test saw no pass of the line, is made the winner, so its snapshot as the
clear left it must give 0. Each result is checked against its value worked out by hand (32, 400,
-400, -368, 7948 and 0) as well as against the model. The order run now ends with a lone bin 31
on every line, each of which breaks the order, reads ``ORDER`` back as 0xffffffff after 100
cycles and clears it under a random mask and then the rest.

=======  =====  ==============================================  ===============================
Mutant   Level  Change                                          Now
=======  =====  ==============================================  ===============================
20       part.  lane 4's product tap, bit 3 of tap 2, stuck 0   caught by ``lanes`` (7903, not
                                                                7948)
109      part.  coefficient memory 1's ``probe_here`` stuck 1   caught by ``lanes`` (4024, not 0)
23       top    ``order_clear[11]`` inverted in the hold term   caught by ``order`` (0xfffff7ff)
9        part.  history read strobe stuck at 1                  unobservable, power only
21, 105  part.  a lane's update held open four more slots       unobservable
103      part.  lane 2's product enable outside its slots       unobservable, power only
100      part.  response ready stuck 0 in ``rsp_next``          unobservable at the top
3        top    history write one slot later                    unobservable
5        top    ``cfg_start`` without a reset                   unobservable
25       top    router's response ready held outside a wait     unobservable
=======  =====  ==============================================  ===============================

The reasons, briefly:

* 9: the history's capture register then loads in every cycle. Every value used in slots 2 to 17
  was captured right after a read as before, and those of slots 0 and 1 reach no lane update.
* 21 and 105: only tap 0 is clocked again, after its word has been written back, and the next
  word's load overwrites it before any product reads it. No port reads the tap registers.
* 103: the product register loads in slots 1 to 3 and 40 to 43, where the accumulator is closed.
  Slot 8 overwrites it before the first accumulation, and the error sign is stored in slot 38.
* 100: the partition's response ready is its response slice's input ready, which falls only
  while the slice holds a word that the router has not taken. The router keeps the partition's
  ready high from its request until the answer, one request at a time, so that never happens.
  The partition's link bench catches this mutant, but an extra bench does not count at a release.
* 3: the history's write address and data load only at a pass start (slot 43 or later), no read
  falls in slots 16 or 17, and the next read of the word comes at least 27 cycles later.
* 5: ``cfg_start`` still loads a term that the core reset clears, so it is 0 from the first edge
  of a reset, and the router that reads it stays in reset two edges longer.
* 25: a partition answers only a request, and the router waits from the request to the answer,
  so the response slice is empty whenever the two versions differ, and an empty slice gives the
  same ready either way.

Outside the project, a copy of the bench held each of 3, 5 and 25 beside the unmutated top on the
same inputs and compared every output at each falling edge of both clocks. It found no difference
in any of the 12 runs, also with 10 resets placed exactly in the cycle in which ``cfg_start`` is
high, and it flagged 23. That copy reaches inside the design, which the bench must not, so it is
not kept. A Verilator build of the partition's mutated RTL showed the ``lanes`` run failing on
20 and 109 alone.

Release run from a fresh clone
------------------------------

With the added tests in, release 3.1 is commit e10c3ce. A fresh clone of it, with no build folder
and an empty home, ran ``make signoff handoff SIGNOFF_RECORD=--release`` in 149 minutes and exited
0. The clone of 548d42a, the same layouts and configurations with the bench before the added
tests, ran the same call in 145 minutes. Both ran beside other jobs.

===========================  ==========================  ========================
Configuration                e10c3ce                     548d42a
===========================  ==========================  ========================
``teq_partition_metal``      PASS, 32 checks, 28 of 30   PASS, 32 checks, 27 of 30
``teq_partition_130_metal``  PASS, 32 checks, 28 of 30   PASS, 32 checks, 27 of 30
``teq_top_metal``            PASS, 33 checks, 27 of 30   PASS, 33 checks, 26 of 30
``teq_top_130_metal``        PASS, 33 checks, 27 of 30   PASS, 33 checks, 26 of 30
===========================  ==========================  ========================

The last figure is the mutants caught over all modules. The control mutants were 17 of 20 in
both partition configurations of e10c3ce (17 and 16 at 548d42a) and 20 of 20 at the top. Setup,
hold and power equal the table above to the last digit, and release 3.0's four configurations
passed in both clones with 31 and 32 checks. The routed and changed DEF and GDS of both levels
are byte-equal to the working build's, every own check of both releases passed, and the
hand-off's 48 timing rows of each release came within 1 ps of sign-off.

Flat timing
-----------

``make own-checks-3.1`` runs every layout check on the changed layouts (record "Own checks on
release 3.1's layouts"). Flat timing read the changed partition's netlist and parasitics into all
four instances:

=======================  ===================  ===================
Figure                   Release 3.0          Release 3.1
=======================  ===================  ===================
115 MHz setup, hold      +1.334, +0.123 ns    +1.333, +0.123 ns
115 MHz least headroom   0.584 ns             0.585 ns
130 MHz setup, hold      +0.331, +0.123 ns    +0.330, +0.123 ns
130 MHz least headroom   0.465 ns             0.463 ns (``u_part3/rst_n``)
crossings over budget    0 of 1,920 a grade   0 of 1,920 a grade
largest crossing skew    0.405 ns             0.407 ns
=======================  ===================  ===================

What failed or went unchecked
-----------------------------

* The first edit was refused (E1, above). The first sign-off runs of the four configurations
  failed the rebuilt check, since they compared the changed views with release 3.0's committed
  ones, and the tops failed the levels check on the partitions' verdicts. Release 3.1's views are
  now committed in ``views/3.1``.
* A clear in the very cycle of a set can't be told apart from the top's ports while a stall goes
  on, since the bit is set again in the next cycle. The bench checks that a clear during a stall
  does not take. Equivalence holds the layout to the RTL, in which the set wins.
* The top's metal-only stage read release 3.0's partition LEF and Liberty, whose pins equal the
  changed partition's. Sign-off, flat timing and the top's GDS read the changed partition's.
* Nothing was run on silicon. Sign-off's lock comparison does not apply in a fresh clone
  outside the project's workspace, so the clones ran one check fewer than the working tree.
