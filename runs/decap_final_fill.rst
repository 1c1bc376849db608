Decaps with the final fill (run decap_adopt2)
=============================================

Decap cells go into the layout with the final fill, after the repair rounds,
so that the rounds keep every free site. ``flow/final_decaps.tcl`` takes a
routed, filled database and writes it again with locked decaps wherever their
Metal1 keeps its spacing to the routed Metal1. You run it on the last round's
database:

::

   DECAP_IN=build/flow/results/ihp-sg13g2/ofdr_chip/eco/6_1_fill.odb DECAP_OUT=decaps.odb \
     openroad -exit -no_init -threads 4 flow/final_decaps.tcl

Method
------

The script takes the filler cells out and lets ``filler_placement`` put
``sg13g2_decap_8`` and ``sg13g2_decap_4`` into the gaps (prefix ``DECAP_``),
with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` closing what a decap cannot take.
Those fill cells are then removed again. Each decap's Metal1 is compared,
rectangle by rectangle, with the following shapes, which are sorted into
2 um bins:

- the routed Metal1 of every net, wire segments and the Metal1 pads of vias
- the Metal1 pads of the supply grid's vias, against the other supply only
- the Metal1 of standard cells within 0.5 um of their left and right edges

The decap's rails are left out, and its fingers are cut at 0.22 um from the
top and bottom edges. The row's own rail covers that band, so a shape that
keeps its space to the rail keeps it to the fingers there too. A decap is
removed when one of its rectangles comes within 0.18 um of another shape
(M1.b), or within 0.22 um when either of them is 0.3 um wide or more (M1.e).
The parallel run of M1.e is not measured, so that case is checked more
strictly than the kit's deck checks it.

The kept decaps are LOCKED, because the repair rounds' ``remove_fillers``
takes every unlocked CORE SPACER cell. After ``global_connect``, a
``check_placement`` must run before the last ``filler_placement``. The
placer reads the database only once in a session, and in a first try without
that check the fill ignored the decaps and overlapped 93,834 of them. The last
``filler_placement`` uses fill cells of 8, 4, 2 and 1 sites, and a second
``check_placement`` follows it.

Router patches (RECT in the wiring) are not read by the path iterator that
the script uses, and the Tcl decoder cannot give their offsets. The script
therefore stops with an error when a patch lies on Metal1.
``tests/final_decaps_bad.sh`` checks both failure paths. A Metal1 probe wire
across a gap removed 2 of 95,111 decaps, and a probe patch on Metal1 stopped
the script.

Result
------

Run ``decap_adopt2`` applied the script to the final repair round's database
of release 1.2 (run ``make_adopt2``, ``eco/6_1_fill.odb``). The result
went to ``build/flow``'s ``eco/6_1_fill.odb``, beside that run's
``eco/6_1_fill.sdc``, and the run then made the final database and GDS with ORFS's ``do-6_report do-gds``
(``FLOW_VARIANT=eco``, ``TAPEOUT_CELLS=1``, 4 threads), sealed and filled the
GDS with ``make finish-gds``, and ran the kit's DRC through the sign-off
command. No decap was removed:

::

   final_decaps: 119410 filler cells removed
   final_decaps: 95111 decaps placed
   final_decaps: 188361 routed Metal1 shapes
   final_decaps: 93102 router patches, none on Metal1
   final_decaps: 16127 supply via pads on Metal1
   final_decaps: 295755 standard cell Metal1 shapes near cell edges
   final_decaps: 0 decaps removed, 0 by routed Metal1, 0 by standard cell Metal1, 0 by supply vias
   final_decaps: 95111 decaps placed, 0 removed by the Metal1 check, 95111 kept and LOCKED, 1151311.2 um2

The closest shape of each kind over all decaps was measured by a one-off copy
of the check's loop, which is not kept in the repository:

.. table:: Closest Metal1 to a decap's Metal1 (run decap_adopt2)

   ==========================  =============  ==================================================
   Shape                       Distance (um)  Where
   ==========================  =============  ==================================================
   routed Metal1 (via pad)     0.320          ``DECAP_380_3089``, pad at (1850.535, 1805.855)
   standard cell edge Metal1   0.235          ``DECAP_508_1271``, shape at (980.265, 2287.305)
   supply via pad              1.250          ``DECAP_522_1129``
   ==========================  =============  ==================================================

The cell edge case is a wide shape (0.675 um), so it needs 0.22 um, and
0.235 um clears it. In this database no routed Metal1 comes within 0.32 um of
a decap, so the check removes nothing here, and only the probe test shows
that it removes a decap at all.

.. table:: Release 1.2's final database before and after

   ============================================  ===================  ======================
   Figure                                        ``make_adopt2``      ``decap_adopt2``
   ============================================  ===================  ======================
   decap cells (``make decap-amount``)           none                 95,111, all LOCKED
   of them ``sg13g2_decap_8`` / ``decap_4``      none                 84,699 / 10,412
   decap cell area                               none                 1,151,311 um2
   gate area                                     none                 255,330 um2
   capacitance estimate                          none                 3.518 nF
   against 0.447 nF switched a cycle             none                 7.88 times
   filler cells                                  119,410              31,592
   DRC (sign-off command)                        PASS                 PASS, 0 markers
   ============================================  ===================  ======================

The kit's DRC ran through the sign-off command on the sealed and filled GDS:

::

   signoff run signoff/ofdr_chip.toml -D flow=build/flow --only drc -j 4 --out build/signoff_drc
   PASS  drc          3 of 3 items passed, 2475 s
   SIGNOFF PARTIAL ofdr_chip (not signed off): 1 passed; not run: ...

The three items are the GDS held to the database (0 shapes missing, 0 cells
differing) and the deck (863 KLayout rules and density, 0 markers). The
sign-off command leaves out 895 markers inside the kit's pad cells, where a
bond pad meets its I/O cell, as on every run of this chip. ``SIGNOFF
PARTIAL`` is the verdict of every ``--only`` run.

.. table:: Time of each step (run decap_adopt2, 4 threads)

   ==========================================================  ========
   Step                                                        Time
   ==========================================================  ========
   ``flow/final_decaps.tcl``, whole run                        33 s
   of it, filler removal and decap placement                   2.3 s
   of it, Metal1 shapes into bins                              15.5 s
   of it, Metal1 check of 95,111 decaps                        6.7 s
   of it, lock, connect, fill, placement checks and writing    4.7 s
   ``do-6_report do-gds`` (extraction, reports, GDS)           5 min 28 s
   ``make finish-gds`` (seal ring and fill)                    5 min 54 s
   sign-off ``--only drc -j 4``                                41 min 15 s
   ``scripts/decap_amount.py``                                 4.5 s
   ==========================================================  ========

Not checked
-----------

- Only DRC ran. Timing, power, IR drop, LVS and the project's own checks
  were not run on this layout, and the script is not yet a step of the flow's
  make targets.
- Metal1 of macros and pads is not compared. Decaps stand only in the rows,
  and the macro halos keep them away from macro edges.
- A router patch on Metal1 stops the script rather than being checked. None
  occurred here.
- The closest distances above come from a one-off copy of the check and are
  not part of the script.
