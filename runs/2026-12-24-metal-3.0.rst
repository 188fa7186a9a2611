Metal-only stage on release 3.0
===============================

Release 3.0's layouts were synthesized and placed again for the 130 MHz grade, so every
generated cell and net of the routed top has a new name, and the four example edits in
``tests/metal`` named cells that no longer exist. We found the new names by the same pin
connections as before, made each edit on the routed top (``build/teq_top/final.odb``), and
rehearsed the sign-off of a revision at both grades.

Names of the examples
---------------------

``make metal-examples`` reads the start database and writes each example's lines from its pin
connections. On the files of release 2.0 it failed on all four, for instance::

    metal_examples: tests/metal/layout_revision_2_to_3.edit differs from build/teq_top/final.odb
    < disconnect _36429_ A1
    > disconnect _36915_ A2

and with the files rewritten it passed (commit 91444ee).

==================================  ============================================================
Edit                                Found on release 3.0's routed top
==================================  ============================================================
``bist_pin_to_neighbouring_tie``    score memory ``A_BIST_BM[20]`` to ``net6658``, the tie-low
                                    net of ``A_BIST_DIN[20]``, 5.6 um along the pin row
``bist_pin_to_distant_tie``         accumulator SRAM 1 ``A_BIST_DIN[52]`` to ``net6807``, the
                                    tie-low net of ``A_BIST_BM[22]``, 399.4 um along the pin row
``spare_inverters_to_spare_nands``  clusters 0, 1, 4 and 6
``layout_revision_2_to_3``          ``_36915_`` (``sg13g2_a221oi_1``) ``A2``, the only load of
                                    revision bit 0's tie-low net
==================================  ============================================================

The spare example used clusters 3, 10, 20 and 30 since release 1.1. In release 3.0 the
inverter outputs of clusters 3 and 20 lie only under their own tie nets, which the edit changes
anyway, so that edit would no longer release a net. The script now takes the two lowest clusters
whose inverter output lies under another net's Metal2 or Metal3 (clusters 4 and 6, under
``net3716`` and under ``_07140_`` and ``_07234_``) and the two lowest clear ones, and it skips a
cluster with a clock net over either pin, such as cluster 33.

Edits
-----

Each edit was made with ``make metal-top METAL_EDIT=tests/metal/NAME.edit``, one after the
other, followed by ``make base-layers``, which compares all 10 base layers with the start's GDS.
The time is the stage's own, without the GDS.

==================================  =======  ========  ========  ======  ========  ====  ===========
Edit                                Changed  Released  Rerouted  Router  Antennas  Time  Base layers
==================================  =======  ========  ========  ======  ========  ====  ===========
``bist_pin_to_neighbouring_tie``    2        0         2         0       0         41 s  all equal
``bist_pin_to_distant_tie``         2        0         2         0       0         46 s  all equal
``spare_inverters_to_spare_nands``  8        3         11        0       0         52 s  all equal
``layout_revision_2_to_3``          2        1         3         0       0         47 s  all equal
==================================  =======  ========  ========  ======  ========  ====  ===========

In every edit the wiring comparison found no net outside the changed and released ones moved.
The distant tie's new wire runs mostly on Metal5 with one step onto TopMetal1. The revision edit
released ``_17630_``, which lay over the read gate's pin. Its worst setup path on the flow's
constraints went from +3.466 to +3.467 ns (``make edit-paths``), and the tie nets carry no timed
path. Each ``make base-layers`` took about 2 minutes.

The spoiled inputs then failed as they must, after the revision edit::

    base_layers: 5 of 10 base layers differ                             (base-layers-bad)
      HELD NET MOVED  NETS         _00001_  (wiring)                      (rerouted-nets-bad)
    metal: 3 cells added, removed, moved or remastered after the edits  (metal-cells-bad)

Sign-off at both grades
-----------------------

``make signoff-metal METAL_EDIT=tests/metal/layout_revision_2_to_3.edit
METAL_SIGNOFF_ONLY=slack,clocks,electrical,frozen SIGNOFF_JOBS=4`` ran ``teq_top_metal`` and
``teq_top_130_metal`` one after the other on the changed top in 3 min 49 s (commit e594e83)::

    115 MHz:
    PASS  frozen       6 of 6 items passed, 41 s
    figures: period_ns=8.695 setup_slack_ns=1.4196 hold_slack_ns=0.12453
    SIGNOFF PARTIAL teq_top (not signed off): 4 passed; ...
    130 MHz:
    PASS  frozen       6 of 6 items passed, 35 s
    figures: period_ns=7.692 setup_slack_ns=0.41657 hold_slack_ns=0.12453
    SIGNOFF PARTIAL teq_top_130 (not signed off): 4 passed; ...

Slack, clocks and electrical passed in both runs. ``frozen`` gave 0 cells added, removed,
resized or moved and 3 nets rerouted at both grades. For the comparison, the grades' own
configurations ran slack, clocks and electrical on the routed top before the change.

==================  ==============  =============  ==============  =============
Figure              115 MHz before  115 MHz after  130 MHz before  130 MHz after
==================  ==============  =============  ==============  =============
setup, slow corner  +1.420 ns       +1.420 ns      +0.417 ns       +0.417 ns
hold, fast corner   +0.125 ns       +0.125 ns      +0.125 ns       +0.125 ns
shift setup, slow   +7.501 ns       +7.501 ns      +7.501 ns       +7.501 ns
clock skew          0.218 ns        0.218 ns       0.218 ns        0.218 ns
==================  ==============  =============  ==============  =============

To see the configured ``frozen`` check fail, we ran it on a copy of the changed DEF with
``_19856_`` (``sg13g2_inv_1``) moved 3 um east::

    FAIL  frozen       5 of 6 items passed, 41 s
            fail base_layers: 2 changes: _19856_ (sg13g2_inv_1 gone from 1508.64 1920.24 R0), ...

Not run
-------

No whole sign-off of the changed top was run at either grade. The edit sets ``INFO`` to 3 while
``rtl/`` reads 2, so the function and logic checks would need the revision's own RTL, and the
routing, antenna, DRC and LVS checks, the goals and ``make views-metal`` were left out. Make
rescaled the partition's hand-off SPEFs on the way to ``metal-cells-bad``, because the checked-out
Makefile is newer than them. They came out equal to the hashes that the views stage had recorded,
and no stage of either layout ran again.
