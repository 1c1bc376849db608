Hand-off views from the make_signoff2 database
==============================================

``make handoff`` wrote the hand-off views from the database and sealed GDS
of run ``make_signoff2``, and ``make check-views`` read them back (run
``handoff_make_signoff2``). The database was read in place and every file
was written into this worktree's build folder, on 2 threads:

::

   make handoff NUM_CORES=2 HANDOFF_ODB=.../eco/6_final.odb HANDOFF_GDS=.../finished/ofdr_chip.gds
   make check-views

``make handoff`` took 2 minutes 7 seconds and ``make check-views`` 33
seconds.

Changes to the target
---------------------

The target used to depend on the ECO database, so make could start the
ECO rounds again from a stale input, and it copied the GDS only if it was
there. It now reads ``HANDOFF_ODB`` and ``HANDOFF_GDS`` as they stand, stops
with a message when either is missing, and removes the old views first, so
a failed run leaves no stale file behind. Without a GDS it stopped as
follows:

::

   handoff: no sealed and filled GDS .../build/flow/finished/ofdr_chip.gds
   make: *** [flow/eco.mk:91: handoff] Error 1

Each corner's SPEF is now written by ``flow/extract.tcl`` with the ECO's
capacitance scale (1.12 at the slow corner, 1 at typical, 0.88 at the fast
corner). The three files equal the SPEF that sign-off extracted in run
``make_signoff2`` line for line, apart from the date. Before, the script
extracted in the timing session with nominal capacitance at every corner.

The timing model of each corner reads its own SPEF and a copy of
``func.sdc`` without ``set_driving_cell``. The driving cell moved the
typical model's delays by -0.018 to +0.235 ns:

.. table:: Typical model, with and without the ``sg13g2_buf_4`` driving cell (ns)

   ==========================================  ==================  =====================
   Arc                                         ``func.sdc`` as is  without driving cell
   ==========================================  ==================  =====================
   ``adc_clk`` clock tree, min, rise           1.242               1.091
   ``adc_clk`` clock tree, max, rise           2.369               2.185
   ``irq`` after ``adc_clk``, rise at 1 pF     4.558               4.374
   ==========================================  ==================  =====================

The first models of this run also kept the ``out_clk`` generated clock.
``write_timing_model`` then gave ``out_clk`` arcs with ``related_pin :
"out_clk"``, and OpenSTA dropped them on reading:

::

   Warning 1212: .../ofdr_chip_typ.lib line 116, timing group from output port.
   Warning 1212: .../ofdr_chip_typ.lib line 136, timing group from output port.

``flow/handoff.tcl`` now also leaves out the generated clock, its two
uncertainties and the bus's two output delays against it, and stops when
``func.sdc`` no longer holds exactly those six lines. ``out_clk`` then has
its arcs from ``adc_clk``, and every model reads without a warning.

Views
-----

.. table:: Views of run ``handoff_make_signoff2``

   ========================  ===========  =================================================
   File                      Bytes        Read back
   ========================  ===========  =================================================
   ``ofdr_chip.gds``         134,769,204  KLayout, top cell ``ofdr_chip``, 57 layers, 493
                                          cells, (0, 0) to (2240, 2840) um; equal to
                                          ``finished/ofdr_chip.gds``
   ``ofdr_chip.lef``         11,404       OpenROAD, 2240 x 2840 um, 63 signal and 4
                                          supply pins, obstructions Metal1 to TopMetal2
   ``ofdr_chip.v``           7,348,840    OpenROAD, 61,422 instances, 63 ports, 59,092
                                          nets
   ``ofdr_chip_slow.lib``    46,239       OpenSTA, 49 input and 22 output pins
   ``ofdr_chip_typ.lib``     46,195       OpenSTA, as slow
   ``ofdr_chip_fast.lib``    46,198       OpenSTA, as slow
   ``ofdr_chip_slow.spef``   53,160,426   OpenSTA, ``*C_UNIT 1.12 PF``
   ``ofdr_chip_typ.spef``    53,160,423   OpenSTA, ``*C_UNIT 1 PF``
   ``ofdr_chip_fast.spef``   53,160,426   OpenSTA, ``*C_UNIT 0.88 PF``
   ``func.sdc``              3,484        OpenSTA, ``adc_clk`` 10 ns, ``spi_sck`` 40 ns,
                                          ``out_clk`` generated
   ``bist.sdc``              192          OpenSTA, as ``func.sdc``
   ``shift.sdc``             1,783        OpenSTA, ``adc_clk`` 40 ns, ``out_clk`` generated
   ========================  ===========  =================================================

The 12 views come to 301,754,814 bytes. The pin counts of the models count
each bus and each of its bits, and the supplies as inputs.

Every SPEF holds 59,025 nets and annotates the netlist fully except for 455
drivers without wires, which the script sorts and accepts:

::

   check_views: SPEF slow: 59025 nets in the file, 59092 in the linked netlist, capacitance unit 1.12 PF;
   455 drivers without parasitics (42 ports, 21 pad outputs, 392 unconnected outputs, 0 others), 0 partly annotated
   check_views: PASS, 12 views read back

The ports reach their pads by abutment, and the 392 unconnected outputs
are the clock tree's dummy loads (``clkload*``). Linking the netlist in
OpenSTA makes black boxes of the bond pads, pad corners and I/O fillers,
which have no Liberty, and the script accepts only those.

Pad map
-------

``scripts/pad_table.py`` wrote the pad map of the integration notes from the
same database (79 pads, each with its bond pad):

::

   python3 scripts/pad_table.py .../eco/6_final.odb --run make_signoff2

It lists the ring through ``scripts/pad_list.tcl``, as the pad map picture
does, and stops on a missing database or when the document lacks its pair
of markers (both seen once).

Broken views
------------

The read-back was run on three folders with one or two views spoilt and
the rest linked to the good views. Each failed with exit code 1:

.. table:: Read-back of broken views

   ==========================================  =====================================================
   Spoilt view                                 Result
   ==========================================  =====================================================
   empty ``ofdr_chip.lef``                     ``FAIL, ofdr_chip.lef is empty``
   typical SPEF cut at half its bytes          ``FAIL, spef_typ: sta could not read it (Error: 1670
                                               ... line 1146619, syntax error)``
   first 40 lines of ``ofdr_chip.lef``         ``FAIL, lef: openroad could not read it ([ERROR
                                               ODB-0292] LEF data ... is discarded due to errors)``
   slow SPEF cut before its 30,000th net       ``FAIL, SPEF slow: 29026 drivers with wires
                                               unannotated (_091386_/Y, ...)``
   models written with the ``out_clk`` clock   ``FAIL, Liberty: Warning 1212: ... timing group from
                                               output port`` (6 times)
   ==========================================  =====================================================

Left open
---------

- The models' ``out_clk`` pin also carried a rise against the rising edge
  of ``adc_clk`` and a fall against its falling edge (0.147 ns and
  -1.218 ns at typical) that do not follow from the inverted clock. The
  hand-off now takes them out (section "The out_clk arcs" below).
- The models cover functional mode only. No model was compared with flat
  timing of the netlist and SPEF.
- The LEF pins lie on the pad cells' Metal5, not on the bond pads.
- The read-back reads each view. It does not run DRC or LVS on the GDS,
  which is a byte copy of the one that sign-off judged in run
  ``make_signoff2``.
- The views come from the database of run ``make_signoff2``, which is not
  signed off. The release run will write them again.

Views of run make_release2
--------------------------

In the clone of run ``make_release2``, after ``make signoff``, ``make handoff
NUM_CORES=6`` wrote the 12 views (294 MB) from its database and sealed GDS
in 1 minute 33 seconds, and ``make check-views`` read every one back in 25
seconds and printed ``check_views: PASS, 12 views read back``: the GDS and its
top cell in KLayout, the LEF (2,240 x 2,840 um, 63 signal and 4 supply pins)
and the netlist (61,955 instances) in OpenROAD, the three Liberty models, the
three SPEF (59,512 nets each) and the three SDC in OpenSTA.

Views of run make_release3
--------------------------

In the clone of the release run ``make_release3``, after ``make signoff``,
``make handoff NUM_CORES=8`` wrote the 12 views (307,885,199 bytes) and
``make check-views`` printed ``check_views: PASS, 12 views read back`` with
the same figures as above. The views equal those of run ``make_release2``
but for dates in the SPEF and GDS headers (runs/make_release3.rst).

Views of run make_converge
--------------------------

In the clone of run ``make_converge`` (release 1.1), after ``make
signoff``, ``make handoff NUM_CORES=8`` wrote the 12 views (307,405,621
bytes) from 13:19 to 13:21 UTC, and ``make check-views`` printed
``check_views: PASS, 12 views read back`` in 27 seconds: the GDS (139.9 MB,
top cell ``ofdr_chip``, 2,240 x 2,840 um, 57 layers, 524 cells) in KLayout,
the LEF (63 signal and 4 supply pins) and the netlist (62,040 instances,
59,685 nets) in OpenROAD, the three Liberty models, the three SPEF (59,618
nets each, no net partly annotated) and the three SDC in OpenSTA. Against
the views of release 1.0, the LEF and the three SDC are byte-identical; the
netlist, the Liberty models, the SPEF and the GDS differ, since the routed
layout does.

The out_clk arcs
----------------

``write_timing_model`` gives ``out_clk`` two arcs from ``adc_clk``, one of
``timing_type : rising_edge`` and one of ``falling_edge``, and writes the
tables of both output edges into each. ``out_clk`` is ``adc_clk`` forwarded
inverted through a fixed delay (Interface, Output bus), so only a fall of
``out_clk`` follows a rising edge and only a rise follows a falling edge.
The other two tables were not physical: at typical, in the models of run
``make_converge``, a rise 0.147 ns after the rising edge and a fall
-0.868 ns after the falling edge at 1 pF. A tool that reads them sees
``out_clk`` rise 0.147 ns after the rising edge of ``adc_clk``, where it
rises 6.339 ns after the falling edge.

``flow/handoff.tcl`` now walks the netlist from the ``out_clk`` pad back to
the ``adc_clk`` pad after writing each model. Every cell on the way must be
a buffer, an inverter or a delay cell with one signal input, so the path's
sense is the parity of its inverters; any other cell stops the hand-off. It
then takes the tables of the other edge out of each arc, and stops unless
it took out exactly four. ``scripts/check_views.py`` fails a model whose
``out_clk`` arcs are not one ``rising_edge`` arc with fall tables only and
one ``falling_edge`` arc with rise tables only, each from ``adc_clk`` and
over 0 ns at the first load. On the models of run ``make_converge`` it
fails:

::

   rising_edge arc with cell_fall, cell_rise, fall_transition, rise_transition, expected cell_fall, fall_transition
   falling_edge arc with cell_fall, cell_rise, fall_transition, rise_transition, expected cell_rise, rise_transition
   falling_edge cell_fall not over 0 ns at the first load

Run ``handoff_outclk`` ran ``make handoff NUM_CORES=2`` with commit f300839
on the database and sealed GDS of run ``make_converge`` (``HANDOFF_ODB``,
``HANDOFF_GDS`` and ``HANDOFF_DIR`` given on the command line), then ``make
check-views``. Each session printed ``handoff: out_clk follows adc_clk
through 19 cells with 1 inverters``, and the read-back ended
``check_views: PASS, 12 views read back`` with a line for each model:
``out_clk: fall after the rising edge and rise after the falling edge of
adc_clk only``. Against the views of run ``make_converge``, the GDS, LEF,
netlist and the three SDC are byte-identical, the SPEF differ only in their
date line, and each Liberty model differs only by the 16 lines of the two
tables taken out. The views of release 1.1 are therefore those of run
``make_converge`` with these models.

.. table:: The out_clk arcs kept, at 1 pF, in ns (run ``handoff_outclk``)

   ======  ==========================  ==========================
   Corner  ``out_clk`` falls after     ``out_clk`` rises after
           ``adc_clk`` rises           ``adc_clk`` falls
   ======  ==========================  ==========================
   slow    9.575                       10.274
   typ     5.713                       6.339
   fast    3.789                       4.284
   ======  ==========================  ==========================

The walk reads the netlist's structure, not the tool's arcs: a path
through a cell with two inputs (a clock gate or a multiplexer) is not
handled and stops the hand-off rather than being guessed.
