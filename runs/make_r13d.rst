Run make_r13d: release 1.3, second attempt
==========================================

Run ``make_r13d`` is ``make signoff`` from a clean checkout of commit
327a2d7, which turns ``TAPEOUT_FLOW`` on, with an empty ``HOME``, on 8
threads. It is the second attempt at release 1.3, after the first candidate
(run ``make_r13c``) failed sign-off on three SRAM pins. Against that
candidate it changes three things, each proven on a kept database before
the run began:

- The repair rounds end on a final read of every mode at every corner, and a
  miss starts a whole iteration (runs/final_read.rst, runs ``read_zero``,
  ``iter_r13c`` and ``iter_r13c_signoff`` on the first candidate's database).
- Decaps go in with the final fill, after the rounds, each checked against
  the routed Metal1 (runs/decap_final_fill.rst, run ``decap_adopt2`` on
  release 1.2's database, the kit's DRC clean).
- The repair after global route takes layer values scaled to each corner
  (trial ``rc_corner``, runs/rc_corner.rst).

It printed ``SIGNOFF PASS ofdr_chip: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``, so release 1.3 is signed off.
The final read after the repair rounds found no miss, so no extra iteration
ran, and the read after the decaps found none either. Setup at the slow
corner has +0.594 ns, against +0.130 ns in release 1.2 and +0.178 ns in the
first candidate.

Routed flow database
--------------------

Placement added the same 110 spare clusters of 13 cells as the first
candidate. With the corner-scaled layer values the repair after global route
opened on 280 end points and ended at +0.271 ns, past its 0.2 ns margin,
after 4 buffers and 16 sizings. Detailed routing took 17 min (first
candidate 56 min with its decaps, release 1.2 15 min) and ended with no
violation, on 2.428 m of wire.

``flow/final_read.sh`` run on the routed flow database of each run
(``base/6_final.odb``, before any repair round) gives the start of the
rounds:

.. table:: Worst slack of the routed flow databases before the repair rounds (ns; ``func`` unless named)

   ===========================  ===================  ===================  ===================
   Figure                       ``make_adopt2`` 1.2  ``make_r13c``        ``make_r13d``
   ===========================  ===================  ===================  ===================
   setup, slow                  -1.16                -0.19                -0.22
   setup, typical / fast        -0.03 / -0.05        -0.16 / -0.13        -0.18 / -0.13
   hold, fast                   +0.01                -0.03                -0.02
   hold, shift at fast          -0.75                -0.70                -0.67
   slew and load misses         194                  70                   47
   ===========================  ===================  ===================  ===================

The slow corner's setup misses of run ``make_r13d`` are two bus bits
(``out_data[15]`` at -0.219 ns and ``out_data[13]``), which the port clock
step of the first round takes up. ``u_interp_b`` is no longer among them.
``scripts/trace_path.tcl`` on the same database and slow SPEF gives its
worst end point, ``part_low[22]``, at +0.997 ns, against -0.009 ns on the
first candidate and -1.164 ns (``part_low[23]``) on release 1.2. The trace's
five detoured nets round ``u_align_ram`` now read 0.94 to 1.49 times the
nominal layer values on the extraction, so 0.84 to 1.33 times the values
scaled by 1.12. One net (``_015555_``, 0.199 against 0.134 pF) stays a third
light, three within 10%, and one (``_034531_``) is over-estimated.

.. table:: The five detoured nets of run ``make_r13d`` (lengths in um, capacitance in pF)

   ===========================================  ======  ======  =====  =====  ==============
   Net                                          HPWL    Routed  Cap x  Cap l  x / (1.12 l)
   ===========================================  ======  ======  =====  =====  ==============
   ``u_interp_b.g_step[1].operand[9]``          222.0   771.1   0.150  0.136  0.98
   ``_015555_``                                 192.5   802.6   0.199  0.134  1.33
   ``net22064`` (buffer of the global route)    205.4   706.1   0.156  0.121  1.16
   ``net22067`` (buffer of the global route)    194.5   757.6   0.162  0.132  1.10
   ``_034531_``                                 276.0   891.5   0.149  0.158  0.84
   ===========================================  ======  ======  =====  =====  ==============

Cap x is the slow extraction, Cap l the routed length at the nominal layer
values (``flow/layer_rc.tcl``).

Repair rounds
-------------

.. table:: Cells new, moved or resized by round, and the round's time in minutes

   ===================  ===================  ===================  ===================
   Round                ``make_adopt2`` 1.2  ``make_r13c``        ``make_r13d``
   ===================  ===================  ===================  ===================
   ``slow_func``        514, 27.8            806, 68.6            453, 62.8
   ``slow_shift``       265, 11.3            387, 19.3            225, 12.2
   ``fast_func``        921, 12.1            1,328, 20.9          591, 8.6
   ``fast_shift``       198, 10.4            560, 27.4            249, 7.9
   ``slow_nets``        500, 11.9            1,186, 20.8          609, 13.4
   ``fast_nets``        57, 7.3              197, 19.4            49, 7.6
   ``slow_fix``         206, 15.0            628, 20.8            92, 28.0
   ``fast_fix``         16, 7.2              132, 20.4            38, 7.4
   ``fast_shift_last``  41, 7.4              6, 12.1              38, 6.4
   rounds in all        2,718, 1 h 50 min    5,230, 3 h 50 min    2,344, 2 h 34 min
   final read           ..                   ..                   no miss, 52 s
   iterations           ..                   ..                   none needed (two
                                                                  reads of the copied
                                                                  database, 1.7 min)
   decaps and read      ..                   ..                   93,284 kept, no miss,
                                                                  1.3 min
   ===================  ===================  ===================  ===================

The rounds changed 2,344 cells, 14% fewer than in release 1.2, and the slow
rounds found less to do (``slow_fix`` 92 cells against 206). They took
44 min longer, almost all of it in two rounds. ``slow_func`` took 62.8 min
against 27.8 for about the same work (453 cells, 317 hold end points against
330). For its first 14 min CI and two timing reads ran beside it, up to
about 20 threads on 15 cores, which does not account for the rest.
``slow_fix`` took 28.0 min against 15.0 for fewer cells. Neither was traced
further. The fast rounds after the last slow round buffered no SRAM pin
(``flow/macro_limits.tcl``: ``0 SRAM pins on changed nets buffered`` in
both).

Sign-off
--------

.. table:: Release 1.2, the first candidate and release 1.3 (sign-off figures unless named)

   ==========================================  =========================  =========================  =========================
   Figure                                      ``make_adopt2`` (1.2)      ``make_r13c``              ``make_r13d`` (1.3)
   ==========================================  =========================  =========================  =========================
   verdict                                     SIGNOFF PASS, 28 passed    SIGNOFF FAIL, electrical   SIGNOFF PASS, 28 passed
   setup, func slow / typ / fast (ns)          +0.130 / +0.505 / +0.318   +0.178 / +0.418 / +0.286   +0.594 / +0.394 / +0.262
   hold, func slow / typ / fast (ns)           +0.136 / +0.120 / +0.026   +0.144 / +0.127 / +0.031   +0.124 / +0.122 / +0.027
   hold, shift slow (ns)                       +0.251                     +0.204                     +0.193
   port skew in shift, clock pin slew          1.129 ns, 64.1 ps          1.149 ns, 53.3 ps          1.168 ns, 53.3 ps
   wire                                        2.443 m                    2.498 m                    2.464 m
   cell area (decaps not counted)              920,271 um2                944,970 um2                943,501 um2
   detailed routing of the flow                15 min                     56 min                     17 min
   DRC                                         clean                      clean                      clean (3 of 3 items)
   static IR drop at full load (VDD)           4.60 mV (0.383%)           5.01 mV (0.417%)           4.93 mV (0.411%)
   IR map, VDD, kit layer values               0.25%                      0.29%                      0.29%
                                               (``ir_trace_adopt2_kit``)  (``ir_trace_r13c_kit``)
   full-load power                             119.3 mW                   120.6 mW                   120.6 mW
   decaps (``make decap-amount``)              none                       63,396, 768,237 um2,       93,284, 1,129,027 um2,
                                                                          2.35 nF                    3.45 nF
   spare cells                                 none                       110 clusters, 1,430 cells  110 clusters, 1,430 cells
   grid current, worst part of the 105 C       Metal1 18%                 Metal1 23%                 VSS Metal1 49%
   limit (``make grid-current``)
   gating share                                97.0%                      95.0%                      95.0%
   idle and partial load                       4.8% and 53.3%             4.7% and 53.4%             4.8% and 53.4%
   ==========================================  =========================  =========================  =========================

Setup at the slow corner gains 0.464 ns on release 1.2 and is now set by
``u_lsq_estimator`` (+0.594 ns, as in release 1.2), with ``u_interp_b`` at
+0.820 ns against +0.130. The typical and fast corners lose 0.112 and
0.056 ns. Hold is within 0.012 ns of release 1.2 at every corner in
``func`` and loses 0.058 ns in ``shift`` at the slow corner. The final read
of the rounds' result gave the same worst slacks as sign-off, to the
10 ps that it prints (+0.59, +0.39 and +0.26 ns setup, +0.12,
+0.12 and +0.03 ns hold).

Worst paths
-----------

``scripts/compare_paths.py`` timed release 1.2's and release 1.3's signed-off
databases on their sign-off SPEF, one mode and corner a session
(runs/compare_paths_r13d.rst). The groups beside the banks, which lost up to
1.54 ns on the first candidate, are back within 0.2 ns of release 1.2 at the
slow corner: ``u_bank_ram0`` +0.029, ``u_bank_ram1`` +0.059, ``u_bank_ram2``
-0.043, ``u_bank_ram3`` +0.100 and ``u_mbist`` -0.059 ns. The largest losses
are ``u_sweep_corrector`` (-0.166 ns, at +0.779) and the output ports
(-0.149 ns, at +0.710), and the largest gains ``u_resample_gen`` (+0.873)
and ``u_interp_b`` (+0.691), the paths that the corner-scaled layer values
were aimed at.

Scripts
-------

Every script that ``make signoff`` runs after the sign-off command passed
on the run's database (``build/flow/signoff_all/summary.txt``): the scan
shift through the eight chains of 672 and 673 flip-flops, the netlist BIST,
the four-state simulation, the workload power (idle 4.8%, partial 53.4%),
the gating share (95.0% of 5,491 flip-flops, the 110 spares ungated), the IR
map at the kit's layer values (VDD 3.42 mV, 0.29%), the pad map, the
floorplan check, the grid current at 105 C and the decap amount (93,284
decaps, all LOCKED, 3.45 nF estimated, 7.73 times the 0.447 nF switched in
one cycle). ``make spare-table`` wrote the same 110 clusters as the first
candidate's (runs/spare_cells.rst).

The grid current's worst part rose from 23% to 49% of the 105 C limit, on a
VSS Metal1 rail segment 0.26 um wide at (536.1, 1266.1), 0.677 against
1.385 mA/um. Every other layer and via stays under 10%. The cause was not
traced. The decaps' supply pins, which the first candidate had in other
places, are one suspect, as they were for the IR map's rail steps
(runs/ir_map_trace.rst).

The hand-off views were written from the run's database while the release
bars ran (``make handoff HANDOFF_DIR=build/flow/handoff_early``, 12 views,
291 MB), read back (``check_views: PASS, 12 views read back``) and compared
with flat timing (``compare_models: PASS``, largest difference 0.0445 ns on
``out_data[7]`` hold at the slow corner; run ``model_compare_r13d``).

``signoff run signoff/ofdr_chip.toml -D flow=build/flow --release -j 6`` in
the same clone, started once the recorded sign-off had ended, printed
``SIGNOFF PASS ofdr_chip: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``, with ``record`` 20 of 20 items, in 42 min.

Not checked
-----------

- Why ``slow_func`` and ``slow_fix`` took about twice release 1.2's time.
- The decap check removed no decap on this database either, so only the
  probe of ``tests/final_decaps_bad.sh`` has shown it removing one.
- The fast rounds' SRAM limits acted on no pin in this run. Only
  ``tests/macro_limits_bad.tcl`` has shown them acting.
