Release 1.2
===========

Release 1.2 is the first change of function made in metal alone. In release 1.1 the running
bit (26) of ``BEST[L]`` fell at the last candidate's window end, eight cycles before the compare
that writes the final best and sets ``DONE[L]``. Firmware that polls bit 26 and then takes the
best could read the best from before that compare. The bit now falls at the compare, with bits
25:0 (Interface, section APB registers). The partition is not laid out again, and no limit
changed.

The change and its RTL
----------------------

A line's selection reads ``test`` from its sweep start to the compare that sets its done bit,
and ``chosen`` or ``bypass`` otherwise. Mode 3 is never written, so bit 0 of the mode is exactly
the new running bit, and the score unit already muxes it for bit 20 of the same read. The RTL
change (``eco/revision_2/running_bit.patch``) takes bit 26 from ``mode[best_line][0]``, with a
comment that gives this reason, and raises ``LAYOUT_REVISION`` to 2. The bench change
(``eco/revision_2/bench.patch``) expects revision 2, drops the mask of bit 26 from the meeting
rule, and adds the run ``test=running``.

The released RTL in ``rtl/`` and the flow stay as they were, so make still builds release 1.1's
routed top. ``make revision-design`` applies both patches to a copy of ``rtl/``, ``tb/`` and
``designs/`` in ``build/eco/revision_2/``, and ``make revision-synth`` synthesizes that copy as
the reference for equivalence (23,335 cells, as for release 1.1).

The edit in metal
-----------------

The edit file is ``eco/revision_2/teq_top.edit``, on the net names of release 1.1's routed top.
In that netlist bit 20's read gate ``_36306_`` takes ``_17536_``, the inverted mux of mode bit 0
(a ``sg13g2_nor4_1``, ``remap7845``), and bit 26's read gate ``_36397_`` takes ``_17627_``, the
inverted mux of the running bits, at the same input of the same kind of gate. The edit moves
``_36397_``'s input ``A2`` to ``_17536_``, through a buffer, and moves the revision nets of bits 0
and 1 to their other tie cells, as the rehearsal in release 1.1 did.

The first edit drove the new wire from the spare cluster halfway between the two read gates,
530 um apart. The flow's timing of the changed layout read +0.134 ns where release 1.1 read
+0.914 ns, on the path to bit 20: the ``nor4_1`` took 1.95 ns to drive 350 um of wire to the
buffer. The edit now uses ``spare_20_buf_0``, the ``sg13g2_buf_8`` of the cluster nearest to the
mux (93 um), and the flow's worst slack went back to +0.914 ns.

==========================  ===========================================================
Cells used                  ``spare_20_buf_0`` (its input off tie net ``spare_20_low_1``),
                            ``_36397_`` input ``A2``, the revision read gates ``_35817_``
                            and ``_35852_`` and the tie cells of revision bits 0 and 1
Nets changed                8: ``_17536_`` (7.3 to 101.2 um), ``best_test_mode`` (new,
                            570.8 um, Metal1 to Metal5), ``_17627_`` (left open, its wire
                            removed), ``spare_20_low_1``, four revision nets
Nets released               1: ``_00923_``, which lay over ``_35852_``'s newly connected pin
Nets rerouted               8, with 0 router and 0 antenna violations, in 36 s
==========================  ===========================================================

The mux of the running bits (``_36394_`` and the gates in front of it) stays in place with its
output open, since taking cells out would change the base layers.

``make edit-paths`` times the paths through the edit's nets on both layouts with the flow's
extraction::

    build/teq_top:        _17536_ max +2.143 to u_regs.access_rdata[20]$_DFFE_PP_/D, min +0.559
                          _17627_ max +2.862 to u_regs.access_rdata[26]$_DFFE_PP_/D, min +0.407
    build/teq_top/metal:  _17536_ max +1.616 to u_regs.access_rdata[20]$_DFFE_PP_/D, min +0.588
                          best_test_mode max +1.674 to u_regs.access_rdata[26]$_DFFE_PP_/D, min +0.588

The changed cone loses 0.527 ns of setup on bit 20 and keeps more than 1.6 ns at the slow corner.
Its hold grows. Neither is near the design's worst path.

The base and the partition
--------------------------

A checkout of b7a14c3 built both levels with ``make final-partition final-top`` in 3 min 10 s,
and a fresh clone of 6b9c433 built them within its ``make signoff handoff`` (below). Every file
below is equal byte for byte, except the GDS, whose writer stamped the build time into 1,916
bytes of its library and cell headers. The GDS is now written without timestamps (commit
6bf952b), so two builds of one commit give the same bytes. With those header fields set to
zero, the GDS of both commits are equal too. The changed top came out the same in the clone as
in the working build (DEF ``111293198685``, GDS ``061c59a82c22``, netlist ``90eaf7b5d6a2``).

==================================  ==============  ==============
File                                b7a14c3         6b9c433
==================================  ==============  ==============
teq_partition/final.def             f8fb11191966    f8fb11191966
teq_partition/final.v               6d128fa03795    6d128fa03795
teq_partition/final.spef            d04413d7eba2    d04413d7eba2
teq_partition/final.gds, no stamps  33de3cb27aa4    33de3cb27aa4
teq_partition.lef                   2551bda9dadd    2551bda9dadd
teq_partition_slow.lib              554fff96a861    554fff96a861
teq_partition_typ.lib               250eda2e6eaf    250eda2e6eaf
teq_partition_fast.lib              069f6905fa8c    069f6905fa8c
teq_top/final.odb (the base)        0651a532713b    0651a532713b
teq_top/final.def                   f2a8cc0cb565    f2a8cc0cb565
teq_top/final.v                     5f5e33f060c4    5f5e33f060c4
teq_top/final.spef                  1023674d437d    1023674d437d
teq_top/final.gds, no stamps        0fc83428d738    0fc83428d738
==================================  ==============  ==============

The figures are the first 12 hex digits of SHA-256. The committed partition views in ``views/``
equal these. Of the partition's hand-off views only the stand-alone SDCs differ from release
1.1's, by the fix of their output delays (record "Hand-off timing against sign-off").

The running-bit run
-------------------

``test=running`` sweeps one line at a time and, for the last candidate, starts a ``BEST[L]``
read a chosen number of cycles after the window's last beat, so that the clk edge whose state
the read returns (Interface, section APB registers) falls in each of the eight cycles between
the window end and the compare, and at the compare itself. It checks bit 26 and bits 25:0 of
every such read against the new rule, and fails if any of those nine cycles is left unread
after 40 sweeps (21 were needed). Each timed read follows eight idle ``apb_clk`` cycles, so that
the bridge takes it at its setup edge. The bench's ``apb_clk`` now starts 2 ps later, so that no
edge of it meets a clk edge.

On release 1.1's RTL the run stops at its start-up check::

    ERROR at cycle 563: INFO reads layout revision 1 in bits 7:4, expected 2

With release 1.1's sweep block and the revision 2 register block (``make revision-bench-bad``) it
fails on the running bit::

    ERROR at cycle 1651: BEST[2] read sampled 7 cycles after the last candidate's window end has running bit 0, expected 1 (read 0x019300bc, expected 0x059300bc)

On the revision's RTL every run passed in sign-off's bench (11 runs, 14.9 s of simulation in
all), with line and branch coverage of 100% and 27 of 30 mutants caught (20 of 20 in control
logic). The three that survive are release 1.1's. ``make gatesim-running`` ran the same run on
both released netlists, from unknown state and from three random starts: ``BENCH PASS`` at
each, in 4 min 49 s.

Sign-off
--------

The first whole run of the top on the changed layout (``make signoff-top SIGNOFF_RECORD=--record``,
25 min) passed 32 checks and failed ``rebuilt``, since the committed top views were still
release 1.1's::

    fail views/teq_top.lef: differs from build/teq_top/metal/views/teq_top.lef

The changed layout's views differ by the coupling of the new wires on 684 nets of the SPEF and by
the order of the supply pins in the LEF. ``make views`` renewed them (commit fabe39e), and that
run renewed runs/signoff.csv, in which only the top's wire length moved (2,276,920 to 2,277,580
um). The release runs followed:

``signoff run signoff/teq_partition.toml --release`` took 11 min 21 s, and ``signoff run
signoff/teq_top.toml --release`` 13 min 16 s, one after the other::

    SIGNOFF PASS teq_partition: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS teq_top: 34 passed

The top's checks by group, each with its own time in seconds (they run side by side):

=========  ===================================================================================
Group      Checks, all passed
=========  ===================================================================================
function   lock 0, design 69, bench 256, coverage 303, mutants 701, gatesim 486
logic      size 4, equiv 252, rtl 639, structure 20, crossings 120, frozen 124
layout     placement 94, macros 476, grid 131, routing 297, antenna 110, power 386, ir 514
decks      drc 514, lvs 452
timing     corners 184, parasitics 182, slack 184, clocks 322, electrical 183, sdc 323,
           constrained 322, exceptions 322
project    rebuilt 1, levels 0, goals 0, faults 89, record 0
=========  ===================================================================================

``frozen`` kept ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` against release 1.1's routed DEF, with cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 8, and the goals on the four cell counts passed.
``equiv`` proved the changed netlist equal to the revision's synthesized RTL with ``scan_en`` at
0, and ``rtl`` matched the revision's RTL (166 of 14,414 compare points rest on random cycles, as
the check notes). ``gatesim`` ran the revision's bench on the changed netlist. ``levels`` found the
partition's release run on the same GDS and RTL, and ``record`` found 17 figures within 2% of
runs/signoff.csv. DRC ran without the kit's extra rules, as the command does for a release of over
10,000 cells, and without density.

Before and after
----------------

Release 1.1 figures are from the record "Release 1.1". Release 1.2's are from the runs above.
The partition's figures are unchanged and are not repeated.

==========================  ================  ================
Figure                      Top 1.1           Top 1.2
==========================  ================  ================
setup, slow corner          +0.879 ns         +0.879 ns
hold, fast corner           +0.125 ns         +0.125 ns
shift setup                 +7.325 ns         +7.325 ns
static drop, VDD            0.34%             0.34%
power                       104.72 mW         104.72 mW
cells placed                31,136            31,136
spare cells in use          0                 1 (``spare_20_buf_0``)
wire length                 2,276,920 um      2,277,580 um
bit 26's read gate input    +2.862 ns         +1.674 ns
mode mux to bit 20          +2.143 ns         +1.616 ns
clock skew, slew            200 ps, 63 ps     200 ps, 63 ps
DRC, LVS                    0, clean          0, clean
``INFO`` bits 7:4           1                 2
==========================  ================  ================

The two rows of the changed cone are the worst setup paths at the slow corner through the
edited input (``_17627_`` before, ``best_test_mode`` after) and through ``_17536_``, with the
flow's extraction (``make edit-paths``). The other figures are sign-off's. The drop and the
power rest on the partitions' 20.0 mW each, as before, so they are estimates.

Flat timing across both levels on the changed top gave func setup +0.470 ns and hold +0.128 ns,
shift setup +7.321 ns, 0 of 1,920 crossings over budget and the least headroom 0.453 ns
(``scan_in[0]`` into ``u_part3`` in functional mode, runs/flat-crossings.rst), all as for release
1.1. The clock skew check gave a largest crossing skew of 0.382 ns against 0.8 ns. Scan shift
passed through all 20 chains, the four-state reset check passed on the revision's RTL, its
synthesized netlist and the changed layout, and ``make base-layers`` found all 10 base layers
equal (3 min).

Findings on release 1.1
-----------------------

The hand-off's own timing session had read up to 0.109 ns less slack than sign-off. Its cause
and the fix of the output delays are in the record "Hand-off timing against sign-off". The
README named its figures by commit c562357, where the layouts were built, while its release list
named b7a14c3. It now names them by the release commit and says where the layouts were first
built. The records now say what was run, not who ran it.

Clean clone
-----------

``make signoff handoff`` in a fresh clone of 6b9c433, with no build folder, an empty HOME and
only the tool paths in the environment, took 48 min 25 s and exited 0::

    SIGNOFF PASS teq_partition: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS teq_top: 34 passed

Scan shift passed through 4 and 20 chains, the four-state reset check on the RTL, the
synthesized and the changed netlists, the order and running-bit runs on both released netlists
from unknown state and three random starts, the top's floorplan check, flat timing and clock
skew. The hand-off's pin order files equal those written from release 1.0's DEFs, rebuilt from
f3feded in 3 min 5 s, at both levels. Its own timing session read the top's slow setup at
+0.770 ns against sign-off's +0.879 ns, the gap that the record "Hand-off timing against
sign-off" puts down to the extraction, and every other row within 0.054 ns of sign-off.

What was not run
----------------

No metal-only change of the partition was made, since none was needed. The running-bit run reads
each of the nine cycles once, with two-symbol windows. Only the last compare is timed cycle by
cycle, and the others are covered by the meeting rule. Nothing was run on silicon.
