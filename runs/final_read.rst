Final read and extra iterations on the first candidate's database
=================================================================

The repair rounds now end on a final read (``flow/final_read.sh``). The
rounds' result is extracted afresh at the slow, typical and fast corners and
read in the ``func``, ``bist`` and ``shift`` constraints at each, nine
sessions in all, for setup, hold, pulse width, slew, load and fanout. A miss
starts one more iteration: a slow round aimed at the listed pins
(``flow/missing_pins.tcl``), the fast hold rounds in ``func`` and ``shift``,
and a new read. After ``ECO_ITERATIONS`` iterations the flow prints what
remains and goes on. Both cases were run on the first candidate's last round
database (run ``make_r13c``, ``eco/6_1_fill.odb``, copied as
``eco/rounds.odb``) before any clean run used the step:

::

   make -o <work>/results/ihp-sg13g2/ofdr_chip/eco/rounds.odb FLOW_WORK=<work> TAPEOUT_FLOW=1 \
     ECO_ITERATIONS=2 NUM_CORES=4 <work>/results/ihp-sg13g2/ofdr_chip/eco/repaired.odb

The read finds the three pins that failed sign-off, in all three modes, with
sign-off's own figures:

::

   final read: iter0, 9 misses in .../read_iter0.misses
   slew slow func u_core.u_bank_ram2.u_macro/A_ADDR[6] 0.622775 0.595200
   slew slow func u_core.u_bank_ram3.u_macro/A_DIN[13] 0.608997 0.595200
   capacitance slow func u_core.u_hist_ram.u_macro/B_DOUT[10] 0.066036 0.064000

The output pads' board-side pins are left out of the slew and load classes,
as sign-off lists them, and antenna diodes do not count towards fanout.

Results
-------

.. table:: Runs on run ``make_r13c``'s last round database

   ================  ==============  =============================================  ===========================================
   Run               Iterations      What happened                                  Time (4 threads)
   ================  ==============  =============================================  ===========================================
   ``read_zero``     0               read lists 9 misses, the flow prints them      71 s
                                     and writes ``repaired.odb``
   ``iter_r13c``     2               iteration 1 repairs the three pins, its read   70 min: rounds 22, 21 and 22 min, reads
                                     and iteration 2's read list no miss            about 1 min each
   ================  ==============  =============================================  ===========================================

.. table:: Iteration 1 of run ``iter_r13c``

   ====================  ====================================  ===========================
   Round                 Work                                  Cells new, moved, resized
   ====================  ====================================  ===========================
   ``iter1_slow``        ``sg13g2_buf_4`` at each of the       77 (92 nets rerouted)
                         three pins
   ``iter1_fast_func``   hold at fast, 9 endpoints inside      0
                         the 0.1 ns margin, none repairable
   ``iter1_fast_shift``  the same in shift mode                0
   read ``iter1``        no miss at any corner in any mode     ..
   ====================  ====================================  ===========================

The read of iteration 1 gives setup +0.18, +0.42 and +0.29 ns and hold +0.14,
+0.13 and +0.03 ns at slow, typical and fast in ``func``. The first
candidate's sign-off had +0.178, +0.418 and +0.286 ns and +0.144, +0.127 and
+0.031 ns, so the three buffers cost no slack.

The 77 cells of the slow round are its three buffers and the neighbours that
legalization moved to make room for them among the first candidate's decaps.
Each round costs about 21 min even with nothing to change, most of it
detailed routing over the whole database. The zero-change rounds were not
short-cut, so that an iteration always runs the same steps.

Sign-off's electrical and slack checks on the result
----------------------------------------------------

``signoff run --only electrical,slack -j 4`` on the result of run
``iter_r13c`` (``repaired.odb`` as ``eco/6_final.odb``; the first candidate's
decaps are already in it, so no decap stage ran) gave:

::

   PASS  slack        57 of 57 items passed, 544 s
   PASS  electrical   28 of 28 items passed, 544 s
   figures: period_ns=10 setup_slack_ns=0.17737 hold_slack_ns=0.030323

Run ``iter_r13c_signoff`` is that sign-off run. Its other checks were not
run, so it says nothing of DRC, LVS or the rest.

SRAM pin limits of the last fast rounds
---------------------------------------

The fast rounds after the last slow round, and the fast rounds of each
iteration, buffer at the pin every SRAM input on a net that the round
changed once it reads over 0.15 ns at fast, and every SRAM output over
34 fF (``flow/macro_limits.tcl``). On run ``make_r13c``'s ``slow_fix``
database, the ``fast_fix`` round with the limits changed 132 cells and
buffered no SRAM pin. Its nets to SRAM pins changed no pins, and the
limits look only at nets whose pins changed, not at nets whose cells moved.
``tests/macro_limits_bad.tcl`` (run ``macro_limits_bad``) puts a delay cell
200 um from ``bank_ram2`` ``A_ADDR[6]`` on that database, where the pin
reads 0.531 ns at fast, and the limits buffer that pin and no other.

Not checked
-----------

- The decap stage could not run on this database, which holds the first
  candidate's decaps already. It ran on release 1.2's (run ``decap_adopt2``).
- The read after the decaps runs the same script as the reads above, on a
  database that has not been made yet outside the clean run.
