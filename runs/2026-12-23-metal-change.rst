Metal-only change of the top
============================

A block in production keeps its base layers, so a later change of function has to be made in
the metal and via layers alone, on spare cells placed beforehand. The stage for that on the top
(``make metal-top METAL_EDIT=FILE``) was tried on the routed top of release 1.0, which has no
spare cells yet, with two edits that keep the function. Each moves one BIST pin of an SRAM from
its own tie-low cell to the net of another tie-low cell:

=====================================  =====================================  ========
Edit (``tests/metal``)                 Pin                                    Distance
=====================================  =====================================  ========
``bist_pin_to_neighbouring_tie.edit``  score memory ``A_BIST_BM[20]``         4.3 um
``bist_pin_to_distant_tie.edit``       accumulator SRAM 1 ``A_BIST_DIN[52]``  398 um
=====================================  =====================================  ========

Other wires moved by the router
-------------------------------

The first version rerouted the changed nets in place: ``dbWire_destroy`` on them inside an
incremental global route, then ``detailed_route``. The neighbouring edit passed, but on the
distant one the router put a jog into the Metal5 of ``net3305``, a net that the edit does not
touch, to make way for the new wire. The comparison of every net's wiring with the start
caught it::

    rerouted_nets: 2 nets with other connections, 3 with other wiring, 1 of them outside the 2 changed nets
      HELD NET MOVED  NETS         net3305  (wiring)

The router loads sound wires but may move them, so the stage now routes in a scratch session
read from the DEF, in which every other net is special and its wire copied shape by shape into
special wiring, which the router leaves in place. Only the changed nets are routed there, and
their entries replace the old ones in a copy of the start DEF, from which the last session
writes the database and the other views.

================  ========  ============  =============  =================  ========  =======
Edit              Reroute   Nets changed  Nets rerouted  Router violations  Antennas  Time
================  ========  ============  =============  =================  ========  =======
neighbouring tie  in place  2             2              0                  0         27 s
distant tie       in place  2             3              0                  0         refused
neighbouring tie  held      2             2              0                  0         26 s
distant tie       held      2             2              0                  0         32 s
================  ========  ============  =============  =================  ========  =======

Router violations are the router's checker over the whole patched layout, and the time is that
of the layout sessions and the wiring comparison, without the GDS. With the other wires held,
the whole DEF of the distant edit differs from the start in the two changed nets' entries alone.
Four more edits of up to 32 changed nets (tie moves of 90 to 400 um, swaps of the inputs of
two-input gates and a net made by the edit) also rerouted exactly their own nets. Setup and hold
on the flow's extraction are those of release 1.0 (slow corner +0.755 ns, fast hold +0.129 ns).

Checks of the patched layout
----------------------------

The base layers of both patched GDS files equal the start's (``make base-layers``, 2.5 min),
and a copy of the start with one ``sg13g2_inv_2`` moved 3 um fails the same check
(``make base-layers-bad``)::

    Activ.drawing            1/0          5 shapes and 0 of 0 and 0 texts differ
    Cont.drawing             6/0         44 shapes and 0 of 0 and 0 texts differ
    base_layers: 5 of 10 base layers differ

Sign-off's ``frozen`` check, with ``keep = ["base_layers"]``, refused the router's database as its
start (``incompatible database schema revision 0.139 > 0.129``), so it was given the start DEF.
On the distant edit it passed, and so did ``routing``::

    PASS  frozen       1 of 1 items passed, 45 s
            pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
    PASS  routing      6 of 6 items passed, 115 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Not checked: the kit's DRC and LVS decks and the other sign-off groups on the patched layout.
No edit that needed an antenna diode came up, so that refusal has not been seen to fire. The
spare cells of release 1.1 are not in this layout.
