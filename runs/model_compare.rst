Timing models against flat timing
=================================

Run ``model_compare`` checked the Liberty models of the hand-off against the
flat views they abstract. It read the views of run ``handoff_outclk``
(release 1.1's database, run ``make_converge``) with
``scripts/compare_models.py`` at commit 93bfc1c:

::

   python3 scripts/compare_models.py build/flow/handoff

Method
------

For each corner, OpenSTA timed three sessions under the same constraints:

- **flat**: the hand-off netlist with its SPEF and the kit's Liberty files;
- **model**: a one-instance wrapper of the corner's model;
- **flat, derated**: the flat session with the derates.

The constraints are ``func.sdc`` as ``flow/handoff.tcl`` reads it to write the
models: no board drivers, no ``out_clk`` clock, and 10 pF loads. The bus,
``out_clk`` and the other outputs of ``out_clk`` are timed from ``adc_clk``
at an output delay of 0. The first two sessions drop the four
``set_timing_derate`` lines.

For every signal port but the two clocks and the two case-analysis pins
(59 of 67), the script takes the worst setup and hold slack of the paths from
the input or to the output, over all path groups. Flat and model must agree
within 0.05 ns, the hold uncertainty that the constraints carry. A port
timed in only one session fails, and so does a session that stops or
reports no port.

Only the functional mode was compared. The ``bist`` and ``shift`` models are
not written, and internal paths are not in a model.

Results
-------

::

   compare_models: slow: rst_n setup not judged: flat +7.435 ns, model +9.048 ns (+1.614 ns)
   compare_models: FAIL, slow: out_data[5] hold flat +9.333 model +9.384 ns, off by more than 0.050 ns
   compare_models: slow: 59 ports timed in both sessions (67 signal pins in the model), 1 over 0.050 ns; largest difference +0.0510 ns (out_data[5] hold: flat +9.333 ns, model +9.384 ns)
   compare_models: slow: the derates take from the inputs' slack: setup up to 0.473 ns (adc_a_data[0]), hold up to 0.416 ns (adc_b_data[5])
   compare_models: slow: the derates take from the outputs' slack: setup up to 0.597 ns (out_clk), hold up to 0.551 ns (out_clk)
   compare_models: typ: 59 ports timed in both sessions (67 signal pins in the model), 0 over 0.050 ns; largest difference +0.0332 ns (out_data[5] hold: flat +5.570 ns, model +5.603 ns)
   compare_models: fast: 59 ports timed in both sessions (67 signal pins in the model), 0 over 0.050 ns; largest difference +0.0221 ns (out_data[5] hold: flat +3.659 ns, model +3.681 ns)
   compare_models: FAIL, 1 problems

The comparison fails at the slow corner: the models read the hold of
``out_data[5]`` 0.051 ns optimistic, over the 0.05 ns tolerance. This is a
miss of release 1.1's hand-off, not of the chip's timing, since sign-off
times the flat design. Release 1.2's views pass (below).

Causes
------

**Derates.** In a first session that kept the derates in both, every ADC
input read about 0.25 ns optimistic at typical in the model, on setup and on
hold alike. Without the derates in either session, they agree within
0.034 ns. So ``write_timing_model`` writes the arcs without the derates. A
derate set on the wrapper scales the model's delay arcs but not its setup
and hold arcs. The derated flat session gives what the models leave out:
0.47 ns of setup and 0.42 ns of hold at the inputs at the slow corner.

**One table for each output edge.** On ``out_data[5]`` at the slow corner,
the flat session times one path from ``u_out_framer.bus_data[5]`` for both
checks. Its falling arrival is 9.434 ns at the latest and 9.383 ns at the
earliest, since the latest slews at each pin are merged over more arcs. The
model's ``cell_fall`` table gives 9.434 ns at 10 pF, by linear interpolation
between its 9 and 12 pF points. That is the latest arrival, and the hold
check reads it. At 9, 10 and 12 pF, the flat hold slack lies on a straight
line (9.173, 9.333 and 9.652 ns), so the table's interpolation adds nothing.

**rst_n.** ``func.sdc`` budgets ``rst_n`` with ``set_max_delay 10
-ignore_clock_latency``. The flat session adds the recovery time to the pad
path alone. The model's recovery arc already subtracts the clock latency of
the register it ends on, which that budget leaves out. The models read
``rst_n`` 0.73 to 1.61 ns optimistic, so the script reports this port
without judging it.

Check on a bad input
--------------------

In a copy of the typical views, the first table of ``sweep_sync`` was raised
by 0.2 ns, and the script failed:

::

   compare_models: typ: 59 ports timed in both sessions (67 signal pins in the model), 1 over 0.050 ns; largest difference -0.2000 ns (sweep_sync hold: flat +0.688 ns, model +0.488 ns)
   compare_models: FAIL, 1 problems

Release 1.2
-----------

Run ``model_compare_adopt2`` repeated the comparison, with the script of
commit 93bfc1c, on the views that run ``make_adopt2`` wrote (release 1.2),
and passed:

::

   compare_models: slow: rst_n setup not judged: flat +7.616 ns, model +9.404 ns (+1.789 ns)
   compare_models: slow: 59 ports timed in both sessions (67 signal pins in the model), 0 over 0.050 ns; largest difference +0.0449 ns (out_data[7] hold: flat +8.691 ns, model +8.736 ns)
   compare_models: slow: the derates take from the inputs' slack: setup up to 0.449 ns (adc_b_data[4]), hold up to 0.408 ns (adc_b_data[4])
   compare_models: typ: 59 ports timed in both sessions (67 signal pins in the model), 0 over 0.050 ns; largest difference +0.0310 ns (out_data[7] hold: flat +5.192 ns, model +5.223 ns)
   compare_models: fast: 59 ports timed in both sessions (67 signal pins in the model), 0 over 0.050 ns; largest difference +0.0211 ns (out_data[7] hold: flat +3.426 ns, model +3.447 ns)
   compare_models: PASS, models within 0.050 ns of flat timing at slow, typ, fast

The largest difference, 0.045 ns at the slow corner, is 0.005 ns inside the
tolerance, and has the same cause as on release 1.1: the output's one table
holds the latest path.

What stays open
---------------

- The models carry neither the derates nor a separate early table for the
  outputs. The integration notes give the margins, and advise the flat views
  for the inputs and for ``rst_n``.
- The 0.05 ns tolerance is the constraints' hold uncertainty. It replaced a
  first tolerance of 0.02 ns, under which the typical and fast corners also
  failed on output hold (up to 0.033 ns). The slow corner's miss exceeds it
  by 0.001 ns, and it is not widened for that.
