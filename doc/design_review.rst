Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. A second set of cases was raised later from
the plan and the requirements alone. Each finding that held is listed here with
its fix and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``) and unit testbenches by their folder under
``tests/unit``. A row whose cover has not been run yet says so.

Severity is high where the chip would fail a requirement or could not be built,
and medium where a miss or costly rework was likely.

First review
------------

.. table::

   ===  ===================================================  ========  ==================================================  ===================================================
   No.  Failing case                                         Severity  Fix                                                 Covered by
   ===  ===================================================  ========  ==================================================  ===================================================
   1    At W from 122 to 128 the entering sample is under    high      The four newest phase steps are kept in             bench ``test=window128`` (W = 128, 122 and 120);
        4 samples old, but a ``hist_ram`` word is readable             flip-flops and feed the entering stream when        ``tests/unit/estimator`` at W = 118 to 128
        only from the cycle after its write                            64 - W/2 is below 4
   2    For odd W the window centre sits half a sample       medium    The frequency is moved to age 63.5 by half the      bench ``test=window37``, latency equal to the
        from the even-W centre, so instants shift                      chirp estimate                                      other runs; ``tests/unit/estimator`` at W = 17, 127
   3    ``obuf_ram`` words hold only the pair, so            medium    A 9-entry flip-flop queue holds the buffer          bench ``test=long`` (7 frames queued);
        ``out_frame`` is lost while pairs queue                        address of each sweep's first pair                  ``tests/unit/interp`` back-to-back 128-sample sweeps
   4    A sweep whose instant rate swings about one pair     medium    The grid keeps instants two samples apart at the    bench ``test=workload`` at 500 pairs per 1,000
        every two cycles overruns the 512-pair buffer                  fastest point; overflow is a sticky status bit      cycles; ``test=long`` overflows on purpose
                                                                       and an interrupt
   5    Reading a bank over SPI takes longer than about      medium    ``CTRL.bank_hold`` keeps the idle bank out of       bench ``test=registers`` (hold across sweeps,
        28 sweeps, and a read in the rotation cycle hits               rotation; the rotation cycle's outcome is           read in the rotation cycle)
        another bank                                                   specified
   6    ``align_ram`` and ``obuf_ram`` side by side need     medium    They sit at different heights, ``align_ram`` at     floorplan script and the placed run (runs/)
        more than the core's width                                     least 260 um above the south edge
   7    The SPI frame logic released on the first            high      Released asynchronously as ``spi_cs_n`` falls;      bench ``test=crossing`` (first frame after
        ``spi_sck`` edge loses bit 0                                   ``rst_n`` clears it; the ``spi_sck`` release        ``rst_n``, frames one period apart);
                                                                       serves only the request synchronizers               ``tests/unit/control``; recovery and removal met
                                                                                                                           in every mode and corner (sign-off, run
                                                                                                                           ``make_signoff``)
   8    An in-phase ``out_clk`` leaves a 0.21 ns window      medium    ``out_clk`` is forwarded inverted through a fixed   sign-off output setup and hold met at slow,
        at the fast corner                                             delay chain of six cells                            typical and fast (run ``make_signoff``)
   9    27 west pads leave no room for the I/O fillers       medium    Die about 2.84 mm tall with fillers beside the      sign-off DRC with density passes on the sealed
        that supply pads need                                          west supply pads                                    and filled GDS (run ``eco_four``)
   10   The estimator's sliding sums keep any error, and     high      W is taken only at a sweep start; the estimator     bench ``test=meeting`` (W written in mid-sweep),
        unwritten words enter them after reset                         restarts on reset, chain start and W change and     ``test=resets``; ``tests/unit/estimator``; the
                                                                       marks its estimate invalid until the window is      four-state run (scripts/four_state.py)
                                                                       full
   11   The first two sweeps after reset predict from        high      Each bank has a valid bit and length; a segment     bench ``test=resets`` and ``test=registers``;
        banks never written                                            with no valid prior is predicted as zero            ``tests/unit/corrector`` (first three sweeps, a
                                                                                                                           short sweep after a long one)
   12   Port registers on a short clock branch fail the      medium    Port registers near the mean arrival or listed as   sign-off clocks and electrical (run
        sign-off clock check; pads' Liberty limit lies                 offsets; the pads' outside pins listed with the     ``make_signoff``): pads pass; port registers 0.427
        below the 10 pF load                                           board load                                          ns from the mean (0.813 ns in shift) after the
                                                                                                                           ECO's clock balance step (runs/eco_balance.rst)
   ===  ===================================================  ========  ==================================================  ===================================================

Second review
-------------

.. table::

   ===  ===================================================  ========  ==================================================  ===================================================
   No.  Failing case                                         Severity  Fix                                                 Covered by
   ===  ===================================================  ========  ==================================================  ===================================================
   1    With gates closed between sweeps, the first          high      ``sweep_sync`` opens the gates 96 samples ahead     bench ``test=partial`` (50% duty, gated gaps)
        estimates of a sweep mix samples from before the               of sample 0, and the front end and estimator        against the model; ``tests/unit/front_end`` and
        gap                                                            restart on the first sample after opening           ``tests/unit/estimator`` restart cases
   2    Scan capture (``test_mode`` 1, ``scan_en`` 0) is     medium    The ``shift`` mode leaves ``scan_en`` free, so      sign-off ``shift`` setup, hold and removal met at
        never timed, and the SPI-to-``adc_clk`` paths                  capture and shift paths are both timed with         slow, typical and fast (run ``make_signoff``)
        become same-clock paths there                                  every flip-flop on ``adc_clk``                      (run ``make_signoff2``: hold -0.048 ns in shift
                                                                                                                           at the fast corner, one path from ``spi_cs_n``;
                                                                                                                           the shift constraints now hold ``spi_cs_n`` low,
                                                                                                                           as the tester must; run ``make_release``)
   3    A change of W leaves samples without an estimate,    medium    The estimator restarts when the new sweep reaches   bench ``test=window128`` (W change between
        and the generator has no rule for them                         it; while invalid the residual is zero, so the      back-to-back sweeps), ``test=meeting``;
                                                                       prediction alone drives the step, and a sample      ``tests/unit/estimator`` (K = W + 1)
                                                                       with neither sets ``STATUS.no_step``
   4    The end of a sweep is undefined, and a bank can      high      ``sweep_sync`` is a start pulse; ``SWEEP_LEN``      bench ``test=long`` (over 8,192 samples),
        wrap on a long gap                                             (at most 8,192) ends the sweep for every unit;      ``test=meeting`` (early, late, repeated and
                                                                       early and repeated pulses are dropped               missing pulses); ``tests/unit/control``
   ===  ===================================================  ========  ==================================================  ===================================================

Gating review
-------------

The workload power of run ``make_signoff2`` read partial load at 58.6% of full
load against the limit of 55%. These rows were raised against a change that
gives each unit's root gate its own window along the sweep. They continue the
numbering of the first review.

The change was built and tested on its own branch, whose last commit
(aab6b7c) is kept in this repository's history by merge d57e7e3 without being
applied. Its bench passed with pairs unchanged and coverage rose to 99.6% of
lines, but the control mutants fell to 13 of 20 against the bar of 14, since
two of the new survivors only widen a window, which no pin can see. With the
shared sweep of row 16 the frozen gating reads 53.2% (run ``power_frozen``),
within the limit, so the release keeps the frozen gating. Applied again on
the current flow, the windows read 52.3% against 53.3% for the frozen gating
on clock tree databases, but partial-load power itself rose from 31.277 to
31.552 mW, the ratio falling only because their clock tree raised full load
by 1.7 mW; and the control mutants stayed at 13 of 20
(runs/gating_synth.rst). The covers below name the branch's tests for rows
13, 14, 15 and 17.

.. table::

   ===  ===================================================  ========  ==================================================  ===================================================
   No.  Failing case                                         Severity  Fix                                                 Covered by
   ===  ===================================================  ========  ==================================================  ===================================================
   13   The framer's window closes while pairs from the      high      The framer and ``obuf_ram`` keep the framer's       unit-window branch: bench ``test=long`` (a
        fast end of a long sweep still wait in                         ``busy`` request beside their window, so they       2,048-sample sweep whose fast end queues pairs
        ``obuf_ram``                                                   close only with the buffer empty and the bus        past the window's close, then BIST accepted and
                                                                       idle                                                read back); not in the release
   14   A unit closes before its consumer's look-ahead       high      Each window closes at least one edge after its      unit-window branch: bench ``test=window16`` and
        has used the last sample (the estimator's W/2                  consumer has taken the last sample, and windows     ``test=window128`` (equal sweeps with gaps across
        samples, the Farrow taps)                                      of close sweeps merge                               every unit's close, instants on last samples);
                                                                                                                           ``tests/unit/control``; not in the release
   15   Enables inside the window (interpolator, framer      medium    Left out of the change, which touches only the      workload power of both designs at the clock tree
        and segment-loop valid bits) save more at full                 root gate windows                                   (runs ``power_cts_frozen``, ``power_cts_windows``:
        load than at partial load and raise the ratio                                                                      53.3% and 52.3%, runs/gating_synth.rst); not
                                                                                                                           routed, since the change is not in the release
   16   The partial run swept 1,024 samples against full     medium    Every workload runs the full-load sweep of          workload power on the frozen design with the
        load's 2,048, so its ratio mixed the sweep length              2,048 samples; partial load adds an equal gap and   shared sweep (run ``power_frozen``: 53.2%, against
        with channel B and duty                                        turns channel B off, and the 1,024-sample figure    58.6% at 1,024 samples in run ``make_signoff2``),
                                                                       (58.6%) is kept beside it (doc/plan.rst, Power      again on the release run, and on both designs at
                                                                                                                           the clock tree (52.3% with the unit windows)
                                                                       and clock gating)
   17   Channel B's interpolator runs only for its sweeps,   medium    The framer's channel B setting stays on the         unit-window branch: bench ``test=resets``
        so its output is stale in a sweep without it                   framer clock and clears word 1 of every pair of     (channel B off after a reset from random state,
                                                                       a sweep without channel B                           then switched by sweep); in the release channel
                                                                                                                           B's interpolator follows the shared window
   ===  ===================================================  ========  ==================================================  ===================================================

Review of the tapeout additions
-------------------------------

The spare cells, decap cells and grid current check of release 1.3 (see the
plan, Spare cells, decoupling capacitance and grid current) were reviewed
against the requirements, the plan, the released flow and scripts, and the
sign-off command's help, by a reader with no part in them. Each finding was
checked against the flow's files before the plan was changed.

.. table::

   ===  ===================================================  ========  ==================================================  ===================================================
   No.  Failing case                                         Severity  Fix                                                 Covered by
   ===  ===================================================  ========  ==================================================  ===================================================
   18   A spare flip-flop with its clock tied low reads as   high      The placement and placed-timing checks count        CI placement with the spares in (run ``ci14``,
        an unclocked register, and its data pins as                    findings on ``spare_*`` apart and fail on any       110 findings on spares left out);
        unconstrained endpoints, in the placement check's              other                                               ``tests/spare_checks.sh``: the placement check
        ``check_setup``, which stops the flow                                                                              fails on a spare flip-flop renamed out of the
                                                                                                                           spares (run ``spare_checks``)
   19   The scan stitcher takes every scan flip-flop, the    high      The stitcher, the scan shift simulation and the     scan shift through the eight chains and the
        spares too, so a chain shifts a constant and the               floorplan check leave out ``spare_*`` by name;      floorplan check on run ``make_r13c``'s database;
        floorplan check's scan-enable item fails; skipped              the floorplan check also holds the spares' tied     ``tests/spare_checks.sh``: both fail on a stray
        in the stitcher alone, both scan checks count                  scan pins                                           flip-flop (run ``spare_checks``)
        them missing
   20   An allowance entry naming ``spare_*`` matches no     high      No allowance entry unless a sign-off check          the structure check of run ``make_r13c`` passed
        finding of the structure check, and a name that                reports the spares                                  (6 of 6 items) with no entry for the spares
        matches nothing fails
   21   The repair rounds begin with ``remove_fillers``,     high      Decaps are LOCKED when inserted, and their amount   ``make decap-amount`` on ``eco/6_final.odb`` of
        which takes every unlocked CORE SPACER cell, the               is measured on the signed-off database              run ``make_r13c``: all 63,396 decaps placed
        decaps too, and refill with filler cells only                                                                      before routing are there and LOCKED
   22   The switched capacitance (0.8 nF) took the whole     medium    Figures corrected in the plan: 0.45 nF from the     the plan's derivation (Spare cells, decoupling
        119 mW, pads included, and the spare count (1%)                core's 64.3 mW; the measured 110 clusters of        capacitance and grid current)
        and spread were estimated low                                  1,430 cells, 108.1 um at most from any point
   ===  ===================================================  ========  ==================================================  ===================================================

Review of the second attempt at release 1.3
--------------------------------------------

The first candidate of release 1.3 failed sign-off on three SRAM pins, and
the plan's decap, repair-round and layer-value paragraphs were changed (see
the plan, Spare cells, decoupling capacitance and grid current). The changed
section was reviewed by a reader with no part in it, against the
requirements, the plan, the flow as built and the first candidate's records.
Each finding was checked against the flow's files before the plan was
changed.

.. table::

   ===  ===================================================  ========  ==================================================  ===================================================
   No.  Failing case                                         Severity  Fix                                                 Covered by
   ===  ===================================================  ========  ==================================================  ===================================================
   23   Decaps in the final fill before the last repair      high      The final read and any extra iterations come        run ``make_r13d``: the read after the rounds and
        round leave gaps of five sites or fewer, so an                 before the decaps, and a read after them confirms   the read after the 93,284 decaps both found no
                                                                                                                           miss, and no round ran after the decaps
        extra round's 8- to 13-site buffers land in a                  without repair
        distant gap or fail legalization
   24   A lone extra slow round cannot see fast or shift     high      Extra work is counted in whole iterations (slow     run ``iter_r13c`` on run ``make_r13c``'s
        hold, and a lone fast hold round cannot see the                round at the listed pins, fast hold rounds in       database: the read lists the three pins, one
        slow slew limit (``hold21573`` on ``bank_ram2``                ``func`` and ``shift``, read in every mode at       iteration repairs them, and ``signoff run --only
        ``A_ADDR[6]``: 0.210 ns at fast, 0.623 ns at slow)             every corner); the fast rounds hold SRAM pins on    electrical,slack`` passes on the result (run
                                                                       changed nets to the fast-corner equivalents of      ``iter_r13c_signoff``);
                                                                       the slow limits                                     ``tests/macro_limits_bad.tcl`` (run
                                                                                                                           ``macro_limits_bad``)
   25   Stopping the flow at the iteration count leaves no   medium    At the count the flow prints the misses and goes    run ``read_zero``: with ``ECO_ITERATIONS=0`` on
        final database, GDS or sign-off report                         on to the decaps, the GDS and sign-off              the same database the read lists the three pins
                                                                                                                           in three modes and the flow goes on
   26   A filler site between a decap and its neighbours     medium    Each decap is checked shape by shape against the    run ``decap_adopt2``: 95,111 decaps on release
        guards nothing, and whether the method holds would             routed Metal1, and the method was tried on          1.2's repaired database, the kit's DRC through
        be known only at the end of a five-hour run                    release 1.2's signed-off database first             the sign-off command clean (0 markers);
                                                                                                                           ``tests/final_decaps_bad.sh``: a Metal1 probe
                                                                                                                           wire removes the decaps it crosses
   27   The layer-value paragraph compared the trial with    low       The paragraph quotes -0.009 and +1.00 ns on the     run ``make_r13d``'s routed flow database:
        another database's -1.164 ns and hid that the                  same database and the remaining gap                 ``u_interp_b`` at +0.997 ns, the five nets at
                                                                                                                           0.84 to 1.33 times the scaled values
        scaled values stay 16 to 27% light on the traced
        nets
   ===  ===================================================  ========  ==================================================  ===================================================

Checked without a fault: BIST mode (its constraints source the functional
ones), the electrical limits at typical and fast (the slow corner binds),
fast hold under the scaled layer values, the rounds' extraction against
sign-off's, LVS, antennas, spares and the floorplan check with locked decaps
placed after the rounds, and the amount derivation.

Review of the metal-only change (release 1.4)
----------------------------------------------

.. table::

   ===  ===================================================  ========  ==================================================  ===================================================
   No.  Failing case                                         Severity  Fix                                                 Covered by
   ===  ===================================================  ========  ==================================================  ===================================================
    28  ``active`` falls in every gap between sweeps, not    high      The bit is named ``drained`` and specified as set   patched bench: partial-load gaps give one set per
        only at the end of a burst: at partial load                    whenever the datapath stops. The reason is the      sweep, back-to-back sweeps none (run
        (2,048-sample sweeps, an equal gap) it is low for              idle work between bursts (BIST, bank read,          ``bench_drained``)
        about 1,820 of every 4,096 cycles, so a bit called             configuration), and the host enables its mask when
        end of burst fires about 24,400 times a second                 it ends a burst
        while the burst runs
    29  A soft reset in mid-sweep clears the sticky bits in  medium    The set is blocked while ``CTRL.soft_reset`` is 1   patched bench: soft reset in mid-sweep and after
        the cycle of the CTRL write, but ``active`` falls                                                                  the stop (run ``bench_drained``); patch check
        two cycles later, so ``drained`` would be set after                                                                ``no_soft_reset_block`` (run ``rev2_patch_bad``)
        every soft reset
    30  ``active`` includes ``rise`` and                     medium    The set is blocked while BIST runs as well. The     patched bench: ``sweep_sync`` pulses during BIST
        ``rise_registered``, so a ``sweep_sync`` edge                  specification states the remaining case (BIST or    and during a soft reset (run ``bench_drained``)
        dropped during BIST or a held soft reset raises it             the soft reset ends in those two cycles)
        for two cycles, and its fall would set ``drained``
        with no sweep run
    31  On the changed database the floorplan check fails    medium    The change writes the list of spares it uses, and   tests/spares_used.sh (run ``spares_used_checks``);
        chain balance, the flip-flop count and the spare               the floorplan, scan and gating checks take it. New  the checks on the changed database (run
        tie rule, since used spares are chained but not                flip-flops go between two neighbours, never at a    ``rev2_kept``)
        counted and no longer tied                                     chain's end, and chains may differ by up to four
    32  ``[frozen]`` excepting only the spare flip-flops     medium    Every spare that joins the tree is excepted with    sign-off of ``ofdr_chip_rev2`` on the changed
        from ``clock_tree`` fails on a spare ``buf_4``                 its reason. The leaf of the STATUS clock had room,  database (run ``rev2_kept``)
        leaf, and an all-layer fallback fails the goals of             so no ``buf_4`` joins, and no part needed the
        zero added and removed cells                                   fallback
    33  No tie cell holds the ID, since synthesis folds the  low       The gates were counted by type from the patched     plan section on revision 2; scripts/rev2_patch.py
        constant into the read path, so its two bits and               synthesis and the frozen netlist's nets before the  (runs ``rev2_patch``, ``rev2_patch_bad``)
        the bit 6 reads at addresses 2 and 3 need decodes,             script was written. The decodes of addresses 0, 2
        which spreads the change over more clusters than               and 3 exist as nets, and 19 cells fit three
        one for each flip-flop                                         clusters
   ===  ===================================================  ========  ==================================================  ===================================================
