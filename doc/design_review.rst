Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second review of the plan added rows S1
to S4. Each row gives the failing case as found, its severity, the fix that the
Specification now carries, and the bench run or flow run that covers it. Bench
runs are named by their plusargs (``test=NAME``) in the top-level testbench.
Rows G1 onwards come from a review of the 130 MHz grade's plan (Specification,
section Speed grade) and of its baseline record "Timing of release 2.0 at 130
MHz". Their fix cells say what release 3.0 did, and G8 is left for a later
RTL change. Rows E1 onwards come from a review of the plan of ECO 2
(Specification, section ECO 2), with the edit, the RTL patch and release 3.0's
routed partition at hand, before the first layout session. Rows F1 onwards
come from a review of release 4.0's plan (Specification, section Release 4.0)
with its RTL at hand, before the first layout run of that release. Rows D1
onwards come from a review of the ten-candidate derivative's plan
(Specification, section Ten-candidate derivative), with the RTL, the derivative's
first layouts and its trial top placement at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The selection was sampled only at the start of a pass and the marker
       sent when the selection was applied. With the last bin at cycle 0 and
       the selection in the partition at 13, a pass that had started at 12
       delays the marker to cycle 57 to 65. Only 3 of the 52 phases of a pass
       period met 16 cycles.
     - serious
     - Per-line selection register written on arrival, marker sent at once
       ahead of waiting results, selection sampled late in the pass (slot 32).
       How many results with old tags can follow the marker is given in the
       Interface, section Selection link.
     - ``test=latency`` (``FIGURE select_latency``, arrival swept over 52
       phases, tags checked against the model)
   * - R2
     - Samples routed on ``smp_line[4:3]`` with ``smp_ready`` held low while
       that partition was busy. Lines in ascending order stall the whole
       stream, and each partition gets a sample only every 132 cycles against
       52.1 needed.
     - serious
     - An 8-entry FIFO per partition in the sample unit. ``smp_ready`` falls
       only while the addressed FIFO is full.
     - ``test=workload`` (``FIGURE sample_cycles``, at most 44),
       ``test=realrate``
   * - R3
     - Sums of re, im and power in 20 + 20 + 24 bits dropped 12 bits of the
       power sum. A bin at 50 dB SNR read 33 dB, and a -30 dBFS bin at 30 dB
       gave zero or negative noise in most windows.
     - serious
     - Welford's running mean and a floating-point deviation sum. Noise is
       never the difference of two large sums and is floored at one mantissa
       step.
     - ``test=precision`` (-40 dBFS to full scale, SNR 0 to 60 dB, noiseless
       channel), and the score model's own check
   * - R4
     - Sweep start issued ``test 0`` and scored the next window to end, so a
       window begun in bypass scored as candidate 0. The best was never
       cleared, so a second sweep with lower scores kept the first sweep's
       winner.
     - serious
     - Sweep start clears the best. A window under way when a selection is
       issued is dropped (see also S1).
     - ``test=sweep`` (sweep started mid-window, second sweep with lower
       scores)
   * - R5
     - One single-port macro per 16 lines for the accumulators. With 32 bins
       back to back, a write-back collided with the read of a later bin, so 29
       of 32 bins lost a read or a write in a 4-symbol window.
     - serious
     - Even and odd bins in separate macros, so back-to-back bins alternate
       and each macro alternates read and write.
     - ``test=windows`` (4 and 16 symbols, bins back to back)
   * - R6
     - One read time of 5.2 ns was planned for every SRAM, but the slow-corner
       views give up to 6.39 ns (512x16) and 6.56 ns (512x64), and data and
       mask need more hold than the address.
     - minor
     - Per-macro read times in the budget, a capture register at every macro
       output, hold margin on SRAM inputs.
     - Placed timing at the slow corner (read paths), sign-off timing at both
       corners (hold into the SRAMs)
   * - R7
     - At 9 or 10 candidates a third coefficient macro fits in neither strip,
       and utilization reaches 63% in the first outline.
     - minor
     - The outline follows ``CANDIDATES``. At 9 or 10 a third strip crosses
       the lane band and the plan is reviewed again.
     - First synthesis set ``CANDIDATES`` (see the run records)
   * - S1
     - After ``test c`` is issued, the next window's first symbol can already
       have been collected partly through the old filter, because its bins
       arrive thousands of cycles after its samples. That window passed the
       rule of R4 and was scored for the new candidate with a false deviation.
     - serious
     - The first window that starts after each issue is dropped as well, and
       the next one is scored. The sweep state follows the order of the
       beats, so a window that starts right behind the scored one is always
       the dropped one.
     - ``test=sweep`` (windows sent back to back behind each issue), score
       model check
   * - S2
     - A single idle cycle between bins (bin 0, bin 1, gap, bin 2) made the
       even macro's write-back of bin 0 fall on its read of bin 2, so one of
       them was lost. Back-to-back or evenly spaced bins never show it.
     - serious
     - A write register per macro. A write that meets a read waits one cycle,
       which is always free because consecutive bins alternate macros. Beats
       that break the order read and write nothing.
     - ``test=windows`` (one idle cycle in every position)
   * - S3
     - After an APB reset alone, the core half of the bridge could still be
       waiting on a partition and later acknowledge. A new access started
       after the reset took that acknowledge as its own, so a status read
       returned the old write's response.
     - serious
     - The core half finishes an access whose request fell before its
       acknowledge and discards the response. The APB half starts no request
       until it sees the acknowledge low. Each reset's outcome and minimum
       length are in the Interface document, section Resets.
     - ``test=resets`` (APB reset in each cycle of a transfer, status read
       after a reset during a write to a clearing partition). The run passes
       on both levels, including its ``rst_n`` part, since the APB half
       completes an access only while its copy of ``rst_n`` is high
       (Specification, APB bridge and registers).
   * - S4
     - With the probe link stalled, selections for several lines of one
       partition either stopped the selection link, which in turn had to stop
       the FFT input and hung the loop through the demodulator, or overwrote a
       waiting marker.
     - serious
     - A marker-pending bit per line in the partition, so selections are
       always accepted after the clear. ``fft_ready`` never depends on
       selection delivery.
     - ``test=backpressure`` (stalled probe link, eight selections)

Review of the first full pass
-----------------------------

Once both levels had been routed and signed off once, the layouts, the flow and
the reports were reviewed again in the same way. These rows are what it found.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F0
     - The partitions' cleared registers behind closed clock gates relied on
       the clear alone. An event-driven simulation of the RTL that starts with
       the synchronized reset low sees no edge and leaves them at random
       values, so the top's gate-level runs failed from two of three starts.
     - serious
     - Each gate in front of cleared registers is held open while its
       domain's synchronized reset is asserted.
     - sign-off's ``gatesim`` at the top (20 of 20 items) and ``make
       gatesim-layout``
   * - F1
     - Flat timing counted 16 drivers without parasitics and still passed, so
       a loaded net without parasitics would have gone unmeasured.
     - minor
     - The run lists every such driver and stops on one that drives a load.
       The 16 are the history SRAM's unread data bits.
     - ``make flat-timing``, ``make flat-parasitics-bad``
   * - F2
     - A make target named a tool.
     - minor
     - The target is named for its step (``equivalence-partition``).
     - ``make ci``
   * - F3
     - CI installed make and tcl only, and without jq the design file lists
       came out empty without an error.
     - minor
     - CI installs every package that ``make ci`` uses, and make stops on an
       empty file list.
     - ``.ci/run``; make stops with jq off the path
   * - F4
     - Flat setup was +0.049 ns against sign-off's +0.171 ns, with RC
       corners scaled by an estimated 11%.
     - minor
     - Extraction restores the via resistances, flat corners scale the
       capacitance by 1.12 and 0.88 as sign-off does, and the top flow no
       longer bounds pins wired to top ports, which had used up its repair.
     - ``make flat-timing`` (+0.434 ns; sign-off's worst top path within
       10 ps of flat)
   * - F5
     - The partition's port registers lie about 250 um from their pins.
     - minor
     - Tried with a placement region along the east edge: the port paths got
       worse, since the worst is logic behind ``prb_ready``. Not kept.
     - record "Closure of both levels"

Review of release 1.0 for production
------------------------------------

Release 1.0 was read again as a block in production, whose base layers stay
fixed once made. This row is what that found.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Release 1.0 has no spare cells, so any later change of function needs
       every layer again, and nothing on the part tells firmware which metal
       revision it carries.
     - serious
     - Clusters of spare cells in both levels, within 150 um of every
       register, a four-bit layout revision in ``INFO`` from paired tie cells,
       and a metal-only change stage on the routed top (Specification,
       sections Spare cells and Layout revision).
     - ``make spare-distance``, ``make spare-distance-bad``, every bench run
       (each reads ``INFO`` and checks the revision), both levels' sign-off
       at ``--release``, and the rehearsal of revision 2 in record "Release
       1.1"

Review of release 1.1
---------------------

Release 1.1 was read again against the Interface document, as firmware uses it.
This row is what that found.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P2
     - The running bit (26) of ``BEST[L]`` fell at the last candidate's window
       end, eight cycles before the compare that writes the final best and
       sets ``DONE[L]``. Firmware that polls bit 26 and reads the best when it
       falls takes the best from before the last compare: a read in any of
       those eight cycles returns 0 beside the old best. The bench hid it by
       masking bit 26 where a read met a compare.
     - serious
     - Layout revision 2, made in metal on release 1.1's routed top: bit 26
       falls at that compare, with bits 25:0 (Interface, section APB
       registers; Specification, section RTL freeze).
     - ``test=running`` (reads in each of the eight cycles and at the
       compare), the meeting rule without the mask in every run, the same
       run on release 1.1's RTL, which fails, and the top's sign-off at
       ``--release`` with the gate-level run on the changed netlist (record
       "Release 1.2")

Review of release 1.2
---------------------

Release 1.2 was read again against the Interface document, as the testbench
uses it. This row is what that found.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P3
     - ``test=running`` leaves eight quiet ``apb_clk`` cycles before each timed
       ``BEST[L]`` read and counts the read's sample cycle from its setup edge.
       That holds only if the bridge takes the read at that edge, and the
       Interface document gave no cycle count for the acknowledge or for the
       return to idle, so the eight rested on a reading of the synchronizers
       that nothing stated. A master that started a timed read too early
       would have had it taken one or two cycles late, and the run would
       have judged a different cycle from the one sampled.
     - minor
     - The Interface document, section APB registers, states the access
       timing in one table: ``apb_ready`` high 5 to 6 cycles after the setup
       phase of a register access, read or write, the next access taken 3 to
       4 cycles after the completing edge, an earlier one waiting with
       ``apb_ready`` low, and a read sampled at the third ``clk`` edge after
       the take edge. Eight cycles exceed the return to idle at 115 MHz and
       at any ``clk`` period up to 40 ns.
     - ``test=running``, which fails where a timed read follows the access
       before it by fewer than eight cycles or its setup edge meets a ``clk``
       edge, and the bench's APB master, which waits for ``apb_ready`` with
       no bound on the count. The bridge bench (``make bench-split``) times
       200 register reads and 200 returns to idle at each grade's period and
       fails unless both ranges equal the Interface's. The ``SCORE`` and
       partition rows were derived from the RTL and measured by a phase
       sweep of ``teq_top``'s RTL (200 phases at 115 MHz, 100 at 80 MHz) in
       a simulation that is not kept in the project.
   * - P4
     - The hand-off SPEF was the router's own extraction, with 3.05% more
       capacitance than sign-off's in the partition and 2.16% more at the
       top (up to 16.6% on the top's TopMetal1 clock nets), so timing from
       the hand-off files read up to 0.109 ns less setup slack than sign-off
       on the same layout.
     - minor
     - The finish stages extract the final layouts with OpenROAD and the
       kit's rules, as sign-off does. The SPEFs now agree net by net.
     - the record "Hand-off extraction against sign-off": every hand-off
       timing row within 1 ps of sign-off on release 1.2's layouts

Review of the power plan
------------------------

The power plan of release 2.0 (Specification, section Power) was reviewed
against the requirements before its RTL was written, by working the cases
below through the plan as first drafted. Rows W1 to W13 give what was found.
The cases that showed no fault were: every reader of the partition's and the
top's SRAM capture registers reads them in a cycle just after a read; P1 at
training start, in the first pass after training stops, against the probe
reads and snapshot capture of slots 32 to 42, and against the firmware's
target accesses; the last lane load by slot 37, before the next pass can
start; the probe queue with a marker waiting; the new gates in reset, in the
first cycle after reset and in scan shift; hold at the fast corner; the cycle
counts; and the IR-drop share.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan said P1 stops the lanes' reads and word gates in a pass that
       does not train, while the Pass section and slot table said every pass
       writes its words back. A non-training pass of line 5 after a training
       pass of line 2 would then write line 2's words into line 5's working
       copy, which a later capture copies into a snapshot.
     - serious
     - The RTL already makes the working write-backs only when ``pass_train``
       is 1. The Pass section and the slot table now say so, and P1 states
       it.
     - the coefficient port's write enable, unchanged since release 1.0.
       No bench run stops training on a line and sweeps it afterwards (the
       runs only start training), so no test covers the case.
   * - W2
     - Gate enables of link slices, the probe output and the score input
       would have used partition and chip ports (``prb_valid``,
       ``cfg_req_ready``, ``prb_ready``, ``smp_valid``, ``fft_valid``). Such
       a port into a gate's enable is timed about 0.3 ns earlier than into a
       register, and ``prb_valid`` of partition 0 would have kept about
       0.13 ns of its top-side bound.
     - major
     - No port reaches a gate's enable. A register whose only useful enable
       needs a port stays ungated, or its gate uses a superset without the
       port, and every register keeps its load enable.
     - sign-off's timing of both levels and flat timing of every crossing
   * - W3
     - T1 did not say which transfer opens each register. Read as the input
       transfer, a skid slice under back-pressure (A in the main register,
       B in the skid register, ``out_ready`` low for four cycles) would show
       A twice when ``out_ready`` rose, since no input transfer opens the main
       register then.
     - major
     - Each register keeps its load enable, and its gate's enable is that
       condition or a superset of it, so B moves in at the edge where A
       leaves.
     - ``test=backpressure`` on the RTL and both netlists
   * - W4
     - Leaves packed to eight sinks would leave no leaf with a free slot near
       each spare cluster, so a metal change could not clock a spare flop.
     - major
     - The clock-tree plan requires a leaf with fewer than eight sinks,
       behind no gate, within 150 um of every spare cluster.
     - the spare leaf check on both levels' routed layouts
   * - W5
     - The plan explained the 3.7 sinks a leaf by the 60 um span, while its
       own density figure put 14 lane registers in a 60 um square, and it
       counted leaves as if every leaf held eight sinks.
     - major
     - The span was tried at placement (60, 120, 150 and 300 um): 150 um gave
       6.1 sinks a leaf and 539 buffers, and the clock power fell from 3.73
       to 2.83 mW. The plan gives these figures in place of the count.
     - the tree stage's clock report and the project's power estimate
   * - W6
     - The partition's measures added up to 3.40 mW, which leaves 16.55 mW
       against the goal of 16.5 mW, and the new gates' own power was counted
       nowhere.
     - major
     - The leaf buffers behind the new gates (0.2 mW) are counted under P5,
       and the plan's total is 16.5 mW. The goal stays where it is.
     - sign-off's power check of the partition
   * - W7
     - The plan did not say which RTL release 2.0 starts from. Built from the
       frozen RTL, the running bit of ``BEST[L]`` would fall eight cycles
       early again, and ``INFO`` would read revision 1.
     - major
     - The running-bit change of layout revision 2 is part of release 2.0's
       RTL, and ``INFO`` reads 2 (section Layout revision).
     - ``test=running`` and the bench's ``INFO`` check
   * - W8
     - The top's register figures left 0.18 mW for 1,440 other flops, which
       showed that T2 and P2 counted the score unit's capture flops twice.
     - minor
     - Each saving is counted once. The top's capture flops are under T2.
     - the record of the top's power
   * - W9
     - The partition's release 1.2 lines summed to 19.94 mW while the text
       said 20.0 mW, and 4 x 19.95 + 24.72 is not 104.72 mW.
     - minor
     - The text gives 20.0 mW as the figure the top counted and 19.95 mW as
       the rebuild's.
     - the record "Power of release 1.2"
   * - W10
     - The top's tree plan counted five SRAM clock pins and about 4,500
       registers on ``clk``. The top has three SRAMs and 4,340 registers on
       ``clk``.
     - minor
     - The counts are corrected.
     - the top's clock report
   * - W11
     - An insertion window of 1.1 to 1.3 ns was set, not derived, and a tree
       under it would need padding buffers.
     - minor
     - The window is dropped. The top's tree balances each partition's clock
       pin by the delay that the new views give.
     - flat timing and the clock skew check
   * - W12
     - Holding a new gate open during reset serves only the simulator.
     - minor
     - New gates sit only in front of registers without a clear, so none
       needs that term.
     - the RTL
   * - W13
     - T3 was read as the bridge's ``apb_clk`` registers, and the target slot
       rule was given as a firmware rule.
     - minor
     - T3 names ``core_rdata`` and ``access_wdata`` on ``clk``, and the target
       memory's arbiter keeps the slots reserved.
     - ``test=firmware`` target accesses
   * - W14
     - P6 did not say in which slot the product reads its tap. Read through
       the update's selector in the update slot, the product would take the
       old tap (c[0] = 0 and c_new[0] = 64 give a product of 0 for 6400), and
       one slot later with the same offset it would take the next, unchanged
       tap.
     - major
     - The product of slot ``8 j + 2 i + 4 + t`` reads tap ``t`` through a
       selector on the update's offset registered one slot later, which is
       when the shifted word's top tap was read before.
     - ``test=workload``, ``test=precision`` and the model's check of every
       probe result and selection
   * - W15
     - P6's saving was derived from five clock edges a word, which gives half
       of the group's 1.54 mW, and the figure stated would have left the
       partition at 16.57 mW.
     - minor
     - Each tap is clocked at its word's load and at its own update (8 of 44
       slots). The saving is restated as 1.1 mW less 0.2 mW for the
       selectors and the gates.
     - sign-off's power check of the partition
   * - W16
     - P6 said the taps load from the capture register, which leaves out the
       seed at training start, so a line that trains again would keep its
       old coefficients.
     - minor
     - The taps load from the capture register or from the seed.
     - ``test=resets`` and ``test=workload``, which start training on every
       line after a reset
   * - W17
     - P6 did not show that its selectors earn their place against narrowing
       the word's gate alone.
     - minor
     - The word's gate already opens only in the load and update slots, so
       narrowing it saves nothing, and the plan says so.
     - the Specification's measure table
   * - G1
     - Nothing times the two levels together at 7.692 ns. ``make
       flat-timing``, which ``make signoff`` and ``make handoff`` run, reads
       the top's 115 MHz constraints and judges every crossing against the
       ``func_ns`` column. No check reads ``func_130_ns``, and sign-off
       judges neither flat paths nor whether the two levels' budgets match.
       The tightest case is ``rst_n``. Its 130 MHz budget of 6.3 ns left
       0.201 ns over release 2.0's top (6.099 ns at ``u_part2``), an earlier
       build of the same top took 6.387 ns (Port budgets document, section
       From flat timing of the routed levels), and the top flow leaves that
       pin unbounded. Such a top still passes ``make flat-timing`` against
       7.2 ns. The clock skew check allows
       0.8 ns, while release 2.0's largest crossing skew (0.358 ns) is
       already more than that headroom. The Port budgets document does not
       derive the grade's budgets, although the Specification cites a
       section for them.
     - serious
     - Flat timing and its report take the grade: ``make flat-timing-130``
       reads the 130 MHz functional constraints and judges every crossing
       against ``func_130_ns``, and ``make clock-skew-130`` does the same for
       the skew. Both are own checks of ``make signoff`` and stop ``make
       handoff``. The Port budgets document has the section "The 130 MHz
       grade" with the rule and its table. The top flow does not bound the
       ``rst_n`` wire further. On release 3.0's layouts ``u_part3/rst_n``
       keeps 0.465 ns of its 6.3 ns, the least headroom of all crossings, and
       the largest crossing skew is 0.405 ns.
     - ``make flat-timing-130`` and ``make clock-skew-130`` at commit 340701b
       (setup +0.331 ns, hold +0.123 ns, no crossing over its budget); the
       failing cases were run by hand with a tightened ``func_130_ns``
       (record "Flat timing on sign-off's extraction")
   * - G2
     - Both levels write their timing views from the nominal SPEF (Integration
       notes, section Hand-off views), so the slow views leave out the 12%
       of wire capacitance that sign-off's slow corner adds. At 130 MHz the
       top's sign-off is the only check of the paths through a partition
       pin, and it reads them from these views. On release 2.0's layouts at
       7.692 ns the top read the partition's worst path at -0.363 ns where
       the partition's own sign-off read -0.484 ns (record "Timing of
       release 2.0 at 130 MHz"), which is 0.121 ns of slack that the
       silicon does not have. The top's own views take the same error to the
       chip. Timed with its max-RC SPEF, the grade's first routed top reads
       ``fft_valid`` 0.100 ns later than with the nominal one.
     - serious
     - Each view is written from its own corner's parasitics at both levels
       (slow from the max-RC SPEF, fast from the min-RC one, typical from
       the nominal one), as sign-off and the hand-off's SPEFs pair them. The
       top is then built and signed off again on the partition's new views.
     - done from commit af8a439 on (``flow/*/abstract.tcl``); sign-off's
       slack groups of ``teq_top_130`` and ``teq_partition_130`` and ``make
       flat-timing-130`` on release 3.0's layouts (record "Release 3.0")
   * - G3
     - The hand-off describes the 115 MHz grade alone. Its constraints are
       written from each level's 115 MHz functional SDC, with ``clk`` and the
       bridge's crossing bound at 8.695 ns and the partition's probe and
       response outputs at 6.1 and 6.2 ns where the grade uses 5.1 and
       4.2 ns. Its view check and flat report are those of the 115 MHz
       sign-off and budgets. The Integration notes give ``clk`` at 8.695 ns,
       a block share of 4.135 ns at the FFT pins where 7.692 ns leaves
       3.132 ns, and reset figures of 17.4 ns and 4.45 us. A 130 MHz chip
       timed from these files passes with 1.003 ns that its silicon lacks.
     - serious
     - ``make handoff`` writes each level's functional SDCs of both grades
       from that grade's constraints (``LEVEL.func.CORNER.sdc`` and
       ``LEVEL.func_130.CORNER.sdc``), and the shift files stay shared. It
       times each level from the hand-off files at both grades beside
       sign-off's slack group of all four configurations and stops on a row
       more than 1 ps from it, and the flat timing and clock skew reports of
       either grade stop it on failure. The Integration notes give both
       periods in the sections Hand-off views, Clocks, Resets, Port timing
       and What was run. At 130 MHz the block keeps 4.332, 3.132 and
       3.532 ns at the sample, FFT and probe pins, the shortest ``rst_n`` is
       15.4 ns and the clear takes 3.94 us.
     - ``make handoff`` at commit 26558a8, which passed in 5 min 11 s. Its
       ``timing.txt`` lists both grades with all 48 rows within 1 ps of
       sign-off's slack group of ``teq_partition``, ``teq_partition_130``,
       ``teq_top`` and ``teq_top_130``, and it ran ``make flat-timing-130``
       and ``clock-skew-130`` as steps that stop it
   * - G4
     - Both grades are cut from one set of masks, so every metal-only
       revision also ships on 130 MHz parts. The plan signs off the layout at
       both periods but says nothing of revisions, which are judged, as
       ECO 1 was in release 1.2, by one sign-off configuration with a
       ``[frozen]`` section (Integration notes, section Spare cells and
       metal-only changes). ECO 1 added 571 um of wire on a read path, and a
       spare flop adds about 25 ps to its clock leaf (Specification, section
       Spare cells). A revision judged at 8.695 ns keeps 1.003 ns that a
       130 MHz part does not have, so a change that costs a path more than
       its slack at 7.692 ns passes sign-off and fails on those parts.
     - serious
     - The Speed grade section and the Integration notes require every
       metal-only revision to pass both grades' sign-off. The configurations
       ``teq_top_metal`` and ``teq_top_130_metal`` read the changed top with
       the same ``[frozen]`` section against the stage's start, and ``make
       signoff-metal`` runs both and fails unless both pass.
     - ``make signoff-metal`` on the revision 2 to 3 edit on release 3.0's
       routed top (commit e594e83): slack, clocks, electrical and frozen
       passed at 8.695 ns (+1.420 ns) and at 7.692 ns (+0.417 ns), and
       ``frozen`` failed on the changed DEF with one inverter moved 3 um
       (record "Metal-only stage on release 3.0")
   * - G5
     - The Speed grade section says that every 130 MHz path constraint is
       at least as tight as the 115 MHz one. Two partition budgets break
       this. At ``cfg_rsp_valid`` and ``cfg_rsp_rdata`` the partition keeps
       3.232 ns after the uncertainty at 130 MHz and 2.235 ns at 115 MHz,
       and at ``prb_ready`` 4.232 against 4.135 ns. Every flow stage now
       works against the 130 MHz constraints alone, so a response path of
       3.0 ns passes synthesis, placement, repair and the ECO stage and
       misses the partition's 115 MHz sign-off by 0.765 ns.
     - major
     - Every 130 MHz budget lies between the 115 MHz budget less 1.003 ns
       and the 115 MHz budget, so ``cfg_rsp_*`` becomes 5.2 ns and
       ``prb_ready`` 3.3 ns. A check of the budget table in CI holds every
       row to that window.
     - ``make grade-check`` in CI, seen to fail on the old response budget
       (``make grade-check-bad``), and the partition's sign-off at 8.695 ns
       (``teq_partition``) on the layout built for 130 MHz
   * - G6
     - The plan fixes each capture register at its SRAM pin and says the
       register's next path keeps more than 1 ns. The runs of the record
       "Timing of release 2.0 at 130 MHz" have that path at +0.007 ns
       (``rdata[31]`` of accumulator SRAM 0 to ``s3_step_im[17]``), because
       the read and the next path share about 1 mm of wire from the macro's
       pins to the Welford stage, and fixing the register moves all of it
       into the next path. In the grade's first routed top the read kept
       +0.455 ns and that path +0.120 ns. The tree stage's check compares
       late arrivals only, on placement wires, and bounds only the early
       side, so it passed accumulator SRAM 1's capture registers at
       0.274 ns after the clock pin against the plan's 0.15 ns. A data pin
       whose net has a buffer or a second sink is skipped without a
       message, and a check that finds no pair passes.
     - major
     - The Speed grade section budgets the capture register's next path
       with the read, and the accumulator capture registers are clocked 0.2
       to 0.25 ns after their SRAM through a buffer behind the capture gate.
       The tree stage and the ECO stage, on routed wires, stop when a capture
       register is clocked more than 0.05 ns before its SRAM or more than
       0.3 ns after it (0.45 ns at the accumulators), or when the count of
       pairs is not the wrappers' (156 in the partition, 160 at the top). Both
       sides compare late arrivals, since the clock paths share their root
       and the shared part is credited back in timing.
     - sign-off's slack group of ``teq_top_130`` at 7.692 ns on the read and
       on the next path, and the tree stage's log at both levels
   * - G7
     - The fallback for the lane product is a split of the operand select.
       Tap ``t`` loads its update at the end of slot ``8 j + 2 i + 3 + t``
       and the product of the next slot reads it (W14). A register behind
       the tap select loads at that same edge and takes the old tap, so with
       c[0] = 0, c_new[0] = 64 and a sample of 100 the product is 0 instead
       of 6400, which is W14's case again. The Welford stage's split would
       add a cycle to the 14-cycle selection latency that the section Port
       cycle timing keeps. The table also calls the lane's multiply
       16 x 16, where the sample is 12 bits.
     - major
     - The Speed grade section says that a lane split would register the
       update's new tap, and that the Welford stage gets no split. No split
       was needed: release 3.0 changes no RTL. The table says 16 x 12.
     - ``make lockstep-2.0`` (the RTL equals release 2.0's) and the bench
       runs of the grade's sign-off
   * - G8
     - W2 and the section Power say that no partition port reaches a gate's
       enable, and the Port budgets document that every port ends in a
       register. ``cfg_req_valid`` drives the enable of the configuration's
       request gate directly, and ``prb_ready`` passes logic before its
       register. Both are timed, and the grade cut both budgets (by 0.5 and
       1.1 ns) on that rule.
     - minor
     - Left for a later RTL change, since release 3.0 changes no RTL. Fixed
       in release 4.0: the gate opens on ``cfg_req_ready``, and ``prb_ready``
       only selects the probe output register's load (Specification,
       section Release 4.0).
     - sign-off's slack group of ``teq_partition`` and ``teq_partition_130``;
       in release 4.0 ``make lockstep`` with no difference at any partition
       port
   * - G9
     - Some figures hold at one period only. The shared shift constraints
       keep the bridge's bound at 8.695 ns and call it the functional one,
       which is 7.692 ns in this grade. The Interface document gives the
       shortest ``rst_n`` as 17.4 ns. The grade's sign-off configurations
       take their power goals from the Speed grade section, which gives
       none.
     - minor
     - The shift constraints keep the 8.695 ns bound and say why it binds
       nothing in shift at either grade. With ``scan_en`` high every flop
       takes its scan input, the crossing paths end at functional data pins
       and no chain mixes the clocks, while ``rst_n``'s paths keep their own
       bound. The Interface document gives the reset lengths in cycles and at
       both periods (2 ``clk`` cycles, 17.4 or 15.4 ns), the bridge's times
       at both periods and its crossing bound as the faster clock's period.
       The Speed grade section gives the power goals (18.6 and 94.9 mW) with
       their reason.
     - sign-off's slack group of ``teq_top`` and ``teq_top_130`` in ``make
       handoff`` at commit 26558a8 (shift setup +7.501 ns in both, the bound
       unchanged), and ``test=resets`` with ``+period_ns=7.692``, which
       passed in the simulator on the RTL at commit e264f9f, outside make.
       The grade's whole sign-off runs are not among these
   * - G10
     - The grade's limits files say that nothing locks them, and the lock
       comparison reads only the two locked limits files. A relaxed
       130 MHz limit, a setup uncertainty of 0.16 ns for example, would pass
       both the lock comparison and the grade's sign-off.
     - minor
     - A CI step (``make grade-check``) holds each grade limits file equal
       to its locked file except for the period of ``clk``.
     - ``make ci``, and ``make grade-check-bad`` with the top's setup
       uncertainty loosened in a copy
   * - E1
     - A clock wire covers a pin that the edit connects. The output of
       ``spare_15_nand2_1``, the next-state gate, lies under Metal2 of
       ``clknet_leaf_1__00166_`` (79 nm into the window that the metal-only
       stage keeps over a new pin), and the stage never releases a clock
       net, so it stops at that line. ``spare_14_inv_0``'s output is covered
       by ``clknet_leaf_2__00240_`` too.
     - serious
     - The next state goes through cluster 15's mux and inverter
       (``stall_set ? stall_set : !keep_n``), whose pins are clear, and the
       edit uses neither covered cell.
     - ``make metal-partition`` with ``eco/eco_2/teq_partition.edit``: the
       stage refused the first edit at line 31 and took the second (28 nets
       changed, 0 router and antenna violations)
   * - E2
     - The bench stays at release 3.0's and expects layout revision 2, so on
       the patched top every run fails at its start-up read of ``INFO``
       (0x37 against 0x27), in all four metal-only configurations.
     - serious
     - The bench patch ``eco/eco_2/bench.patch`` expects revision 3 and
       models ``STALL``.
     - bench check of the four metal-only configurations, 16 of 16 items at
       the top and 10 of 10 at the partition in their whole runs
   * - E3
     - No run sets, reads or clears ``STALL``. The link bench never stalls
       the probe link with samples waiting, and the runs that stall it never
       read 0x8048, so a design that drops the hold term or lets the clear win
       passes every run, and a correct one would fail an exact read of
       ``INFO`` once the bit is set.
     - serious
     - A new run of the bench patch drives a partition into a stall from the
       top and checks each outcome of the Interface document: set, read,
       write of 1 and of 0, a clear during a stall that goes on, ``rst_n``
       in mid-stall and the first access after the clear. Each check is seen
       to fail on release 3.0's RTL.
     - the bench patch's ``test=stall`` run, in which seven checks fire on
       release 3.0's RTL and each spoiled copy of ``make bench-eco-bad`` fails
       a check, and the mutants of the metal-only configurations' runs
   * - E4
     - The scan shift and flat timing checks read release 3.0's netlists and
       the chain lengths of the stitching report, so on the changed layouts
       chain 2 (and the top's chains 2, 6, 10 and 14) would come out a cycle
       late, and flat timing would miss the new nets' parasitics.
     - serious
     - The own checks run on the changed layouts as well, with each chain's
       length traced in the changed netlist and checked against the report
       and the change.
     - ``make own-checks-3.1``: every chain traced and shifted at its new
       length (639 flops in partition chain 2), and flat timing with the
       changed partition in all four instances at both grades
   * - E5
     - The plan says that no port path changes, but the stage releases
       ``u_config.req_wdata[1]``, whose Metal3 lies over the new flop's
       ``SCD``. That net is the last flop of chain 2 and drives
       ``scan_out[2]``, so the shift-mode arc of ``scan_out[2]`` can change.
     - minor
     - The Specification says so. The changed partition's views are written
       from its own parasitics, the top is judged with them, and the
       ``scan_out`` budgets are judged in all four placed contexts by flat
       timing in shift mode.
     - sign-off of ``teq_top_metal`` and ``teq_top_130_metal`` with the
       changed views, and flat timing on the changed layouts
   * - E6
     - The bound on rerouted nets counted 13 newly connected pins, but the
       stage checks every connected pin (34 lines), and a dry run of its rule
       finds 9 nets to release, not 26.
     - minor
     - The bound (60) stands and is derived again from that dry run: 28
       changed nets and 9 released, 37 in all.
     - ``nets_rerouted`` goal of ``teq_partition_metal`` and
       ``teq_partition_130_metal``
   * - E7
     - The Interface document said that a read returns the bit as it stood
       at the end of its cycle. A read whose cycle is the first set cycle
       returns 0, since the response register loads in that cycle, and only
       the next read returns 1.
     - minor
     - The Interface document says that a read returns the bit from the
       start of the cycle in which it is done, and that a set or clear in
       that cycle shows in the next read.
     - ``test=stall``
   * - E8
     - Two descriptions don't match the logic. The bit sets when one result
       waits and the pass under way holds the other queue entry, not only
       when two results wait. And it shows that a pass start was held back by
       the probe link, which can happen by one cycle while ``smp_ready``
       never falls.
     - minor
     - Both documents describe the bit as a pass start held back by the
       probe queue, with the example of one waiting result and the pass
       under way. The stopped sample input is the case that bring-up looks
       for, and the bit is set well before it.
     - ``test=stall``
   * - E9
     - ``make eco-layouts`` called the partition's metal-only stage before
       any makefile had it.
     - minor
     - The partition's stage (``flow/teq_partition/metal.mk``), built from
       the top's.
     - ``make eco-layouts``

   * - F1
     - The lockstep comparison that the plan names for the request gate and
       the probe output does not exist: ``make lockstep`` compares with
       releases 1.2, 2.0 and 3.0 only, and its 3.0 target reads ECO 2's
       patched copy, not ``rtl/``. Against 1.2 and 2.0 it must differ at
       every ``INFO`` read. The reset change moves every partition event two
       cycles later (three in the release as built) after each reset with
       samples waiting, which no mask of
       a few cycles covers.
     - major
     - ``make lockstep`` compares ``rtl/`` with release 3.1's RTL (commit
       c05a3f5) at every port of both levels, with the top's revision
       masked and the reference's partitions released from the current
       design's partition resets, so that every other port is compared with
       no mask. The partition pair and the link bench run with no mask.
     - ``make lockstep`` and ``make lockstep-bad`` (record "Lockstep
       comparison of release 4.0 with release 3.1")
   * - F2
     - Keeping Metal2 and Metal3 clear over every spare output is the
       measure that release 1.1 tried and dropped: it left 45 router
       violations in the partition and 232 at the top, between the
       reservations and the clusters' tie nets (record "Release 1.1"). The
       plan named no change that removes that cause, and the rehearsal's
       bound of 10 rerouted nets rests on it.
     - major
     - The spare stage reserves only the via footprint (a 0.3 um square on
       Metal2 and Metal3) at a point of each open output pin that lies at
       least 0.5 um from the cell's other pins, so the tie nets reach the
       inputs around it. At the pin's middle the NAND2 and NOR2 sites lay
       over an input, and the router was left with 47 Metal2 spacing
       violations. The metal-only stage releases exactly the reservation of
       each pin that an edit connects, and keeps its release and reroute
       rule as the fallback (section Release 4.0, Spare cells).
     - the routed layouts of both levels with no router violation, ``make
       spare-leaves`` and ``make spare-distance`` with their failing cases,
       the metal-only rehearsal of both levels
   * - F3
     - Separate synchronizers per partition sample the raw ``rst_n`` in
       their own first stages. With ``rst_n`` rising in the setup and hold
       window of edge *n*, the core can resolve at *n* and a partition's
       synchronizer at *n* + 1, which releases that partition three cycles
       after the core, or the reverse, one cycle after. The Interface
       document states two.
     - minor
     - The partition pins take reset registers of the top that the core's
       synchronized reset clears (``teq_core_reset``), so all four release
       one edge after the core. Copies of the core synchronizer's second
       stage, the fix first made, failed sign-off's crossing rule that a
       first stage feeds one flop alone.
     - ``test=resets`` at both grades, ``make lockstep``
   * - F4
     - The bound on each partition's ``rst_n`` pin is not the budget that it
       claims. At 7.692 ns the views' setup arc at the pin is negative, so a
       bound of 6.3 ns required 6.56 ns at the pin, and an arrival between
       6.3 and 6.56 ns would pass the top's sign-off. In shift mode the pin
       keeps only the port's constraint.
     - minor
     - The bound is the budget less 0.3 ns, the constraints say why, and
       flat timing judges the pin against its budget exactly. The shift path
       is the port's, through the bypass, as in every release.
     - sign-off's slack groups of ``teq_top`` and ``teq_top_130``, flat
       timing at both grades
   * - F5
     - The metal-only configurations still judge release 3.1's patched RTL
       and its synthesis, and the top's configurations name neither the new
       synchronizer stages in their reset crossing nor the new registers, so
       a rehearsal of release 4.0 would fail equivalence and the crossing
       check.
     - minor
     - The metal-only configurations take the release's own design file and
       netlist, and every configuration of the top names the new stages.
     - ``teq_partition_metal`` and ``teq_top_metal`` at ``--release``,
       ``make metal-configs``
   * - F6
     - The plan says that the flow places each partition's reset register
       beside its pin, and no flow file does. The Power section still calls
       the request gate the rule's exception. The request register is now
       clocked in every idle cycle, 28 flops in each partition, about 0.3 mW
       over the four, which the plan does not count.
     - minor
     - The section no longer claims a placement step: the flow's bound keeps
       the wire short. The Power section says what release 4.0 changed and
       what the request register costs.
     - sign-off's power figures of both levels at both grades against their
       goals
   * - D1
     - The derivative's top configuration still counted each partition at
       release 4.0's 15.9 mW and had no supply sources for its outline. With
       four partitions at about 21 mW, the top's power figure would read
       about 20 mW low, and an overshoot of that size would pass the
       112.3 mW goal. Release 4.0's own tops counted 15.9 and 17.6 mW
       against measured 15.96 and 17.71 mW.
     - serious
     - Every top configuration counts the partition's own measured power
       rounded up (the seven-candidate product's 15.7 and 17.6 mW, the
       derivative's 21.6 mW), and the derivative's
       sources come from its DEF by ``scripts/power_sources.py``, which
       gives release 4.0's lists exactly from its DEF.
     - ``make macro-power`` and ``make macro-power-bad``, sign-off's power
       and IR checks of ``teq_top_c10``
   * - D2
     - The floorplan check wants every SRAM's pins to face the middle of the
       core. Coefficient memory 2 is centred there with its pins up, so the
       check failed on the planned floorplan (pins at y = 515.4 um, middle
       at 455.5 um).
     - serious
     - The rule is that pins face the lanes they serve. The check lets an
       SRAM across the middle face up into the band's north half, where
       lanes 8 and 9 are placed.
     - ``make PRODUCT=c10 check-floorplan``, and its failing case with
       memory 2 turned pins down (``check-floorplan-bad``), both in CI
   * - D3
     - Nothing automatic ran the derivative. ``make bench`` dropped a design
       file's defines, so a derivative grade would have simulated seven
       candidates and passed, since the bench follows ``INFO``. CI ran no
       derivative configuration.
     - moderate
     - ``make bench`` passes the defines and runs ``teq_top_c10``. CI runs
       the derivative's bench, flow through global placement, equivalence,
       floorplan checks, early sign-off and limits check.
     - ``make bench`` (13 of 13 at ten candidates), ``.ci/run``
   * - D4
     - The plan says that the firmware run measures the 10-cycle target
       wait, and no bench code did. A monitor of the grant delay saw 10
       cycles at most, but only 2 of 296 accesses of one partition met slot
       20, and every access of the workload run waited 0 cycles.
     - minor
     - The firmware run times every target access while all lines train,
       holds its wait for a free slot within ``INFO``'s count and requires
       some access to wait. At ten candidates one write waited 10 cycles, at
       seven the longest wait was 7. An overrun of one cycle on a single
       access may go unseen, since the bench knows the acknowledge's edge
       only to within one of two or three.
     - ``test=firmware`` at seven and ten candidates
   * - D5
     - Checks made with ``PRODUCT=c10`` wrote into release 4.0's folders
       (flat timing, the flat excerpt, the hand-off), read release 4.0's
       budgets and constraints, and ran the four-state RTL run without the
       define, so at seven candidates.
     - minor
     - The derivative's checks write under ``build/c10``, its hand-off files
       carry ``_c10``, budgets and constraints follow the product, and RTL
       simulations take the define.
     - ``make PRODUCT=c10 own-checks``, then ``make release-6.0-equal``
   * - D6
     - The shift budgets were kept without a figure, and the budgets rest on
       one trial placement, where release 4.0's ``cfg_req_ready`` share grew
       by 1.78 ns from trial to routed layout. The derivative's south
       partitions lie 264.6 um further from the north-edge scan ports.
     - minor
     - The plan states the single trial. Flat timing of the routed levels
       judges every crossing of all four instances in both modes against the
       budgets.
     - ``make PRODUCT=c10 flat-timing`` (func and shift, slow and fast)
   * - D7
     - Figures of the plan: combinational power 3.54 mW, not 3.59, the
       unchanged units 2.93 mW, not 2.98, the total 20.87 mW, not 21.0; a
       1320 um partition would be 1036 um tall, not 1030; the core is
       1,361,223 um2; a section that the plan cited did not exist.
     - minor
     - Corrected in the Specification.
     - document review
   * - D8
     - The Interface document gave ``INFO`` bits 7:4 as 2 (3 in release
       3.1) and its revision table stopped at 3.1, while the RTL reads 4.
       The Integration notes had nothing on the derivative.
     - minor
     - The Interface document gives the revision that the RTL reads (5 from
       release 6.0 on) and a row for each release, and the Integration notes
       gain a section on the derivative.
     - every bench run's start-up check of ``INFO`` (revision 5, and 7 or
       10 candidates)
