Closure at 130 MHz
==================

Release 2.0's layouts missed 7.692 ns by 0.484 ns in the partition and 0.340 ns at the top
(record "Timing of release 2.0 at 130 MHz"). We rebuilt both levels four times from synthesis
with the flow of the Specification's section Speed grade, each time from the RTL of release 2.0,
which did not change. A whole build of both levels takes about four minutes, so each attempt
was routed and judged by sign-off's slack group of both grade configurations, not only at the
tree stage::

    signoff run signoff/teq_partition_130.toml --only slack,clocks,electrical --out build/signoff/NAME -j 4
    signoff run signoff/teq_top_130.toml --only slack,clocks,electrical --out build/signoff/NAME -j 4

``scripts/timing_classes.tcl`` sorted each run's endpoints by class.

Attempts
--------

=====  ============================================================  ==========  ==========
Run    Flow                                                          Partition   Top
=====  ============================================================  ==========  ==========
1      synthesis, tree, repair and routing at 7.692 ns               +0.273 ns   +0.224 ns
2      1, and the SRAM capture registers fixed beside their pins     +0.212 ns   +0.120 ns
3      2, the capture registers on ``sg13g2_sdfrbpq_2``, 0.2 ns of   +0.139 ns   +0.042 ns
       repair margin after global routing in the partition, and the
       spare flops on the clock tree
4      3, a buffer behind each accumulator capture gate, the timing  +0.331 ns   +0.417 ns
       views from each corner's parasitics, the response and
       ``prb_ready`` budgets raised (review rows G2, G5, G6)
=====  ============================================================  ==========  ==========

Hold at the fast corner stayed between +0.123 and +0.131 ns in every run, and scan shift kept
more than 7 ns. Run 1 is the flow of commit 5f771a2 without its capture placement, run 2 is that
commit, run 3 is commit d8d6399, and run 4 is commit af8a439, whose layouts are release 3.0's.

By class
--------

=========================  ===========  ==========  ==========  ==========  ==========
Class                      2.0          Run 1       Run 2       Run 3       Run 4
=========================  ===========  ==========  ==========  ==========  ==========
Lane product               -0.484 ns    +0.425 ns   +0.386 ns   +0.341 ns   +0.331 ns
Probe filter               -0.476 ns    +0.273 ns   +0.212 ns   +0.139 ns   +0.338 ns
SRAM read, partition       +0.546 ns    +0.552 ns   +0.553 ns   +0.523 ns   +0.713 ns
Welford stages (top)       -0.340 ns    +0.300 ns   +0.120 ns   +0.042 ns   +0.417 ns
SRAM read, top             +0.008 ns    +0.224 ns   +0.455 ns   +0.371 ns   +0.438 ns
Clock gate enables (top)   +0.222 ns    +0.720 ns   +0.426 ns   +0.170 ns   +0.735 ns
=========================  ===========  ==========  ==========  ==========  ==========

Synthesis at 7.692 ns closed the three arithmetic classes in run 1 without any change to the
RTL. Their ripple chains became faster adders, and the partition's netlist grew by only 136 cells
(16,938 against 16,802). The top's SRAM read then bound. It had two buffers on the data wire of
0.49 ns between the 512x64 macro and a capture register that the placer had put near the
Welford stage.

Fixing every capture register beside its data pin (run 2) took the read to +0.455 ns, but moved
the wire into the next path. The accumulator SRAMs are 784 um wide, and stage 3 of the Welford
update selects the even or odd word and multiplies, so each bit crosses the strip after the
capture register. In run 3 that path kept only +0.042 ns, with the capture flop driving 0.19 pF
of wire at a slew of 0.52 ns. Since the read had 0.37 ns to spare and the fast corner's read
takes 1.83 ns at least, we moved slack across the register by its clock (run 4): a
``sg13g2_buf_2`` behind each accumulator capture gate clocks those 128 registers 0.21 to 0.24 ns
after the SRAM's clock pin, against 0.13 to 0.18 ns in run 3. The tree and ECO stages log both
latencies of every SRAM and stop outside the planned window.

The partition's figure moved by up to 0.13 ns from run to run without a change aimed at it, as
placement and repair found other solutions. In run 4 the Welford stages lead the top at
+0.417 ns with the accumulator read next at +0.438 ns, so the buffer split the two about evenly. Run 4's views also carry each corner's parasitics,
so the top now sees the partition's slow paths as sign-off does.

Not run
-------

Runs 1 to 3 were not timed at 115 MHz and had no power, layout or function checks. The whole
sign-off runs of run 4's layouts at both grades are in the record "Release 3.0".
