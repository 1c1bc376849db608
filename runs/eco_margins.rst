Run eco_margins: how far the last slow round's view is from sign-off's
=====================================================================

The round ``slow_fix`` (flow/eco.tcl, design step 3) counts pins over
2.25 ns of slew as over the cells' limit of 2.507 ns, nets over 270 fF as
over 300 fF, SRAM outputs over 56 fF as over 64 fF and SRAM inputs over
0.45 ns as over 0.5 ns. These margins came from single misses of trial runs
(runs/eco_fix.rst, runs/flow_convergence.rst). This run measures, on the
databases of run ``make_converge``, how far each view that the rounds work
from lies from the view that sign-off judges.

What was run
------------

All on the databases of run ``make_converge`` (release 1.1), slow corner,
functional mode (``constraints/func.sdc``), with the files in
``flow/trials/margins/``:

- ``flow/extract.tcl`` (capacitance times 1.12, as every slow round runs
  it) on ``eco/6_1_fill.odb``, the database that sign-off judged, and on
  ``eco/slow_fix.odb``, the routed output of the round.
- ``limits_view.tcl`` on each database with each SPEF: every pin over
  1.0 ns of slew, every driver over 30 fF of load, and the slew of every
  SRAM input pin. The same script read the final database with sign-off's
  own slow SPEF (``parasitics/slow_1p08V_125C.spef`` of the sign-off
  report folder).
- A probe of the round's own session: a copy of ``flow/eco.tcl`` that stops
  after the round's repairs and legalisation, before the reroute, and
  writes the same list from the session's timer (nets that the round
  changed are estimated, the rest read the SPEF of the round's input).
  It ran on ``eco/fast_nets.odb`` with the round's environment
  (``constraints/func.sdc``, design step 3) on 3 threads and changed 290
  cells, as the round did in run ``make_converge``.
- ``compare.py`` on pairs of these lists.

Findings
--------

The rounds' extraction is sign-off's. ``flow/extract.tcl`` on the final
database wrote a SPEF equal to sign-off's slow SPEF byte for byte apart
from the date line: the platform's extraction rules equal the kit's
(``IHP_rcx_patterns.rules``), and both scale capacitance by 1.12. So none of
the margins is there for a difference between extractors.

The rounds after ``slow_fix`` move little. From the routed ``slow_fix``
database to the final one (rounds ``fast_fix`` and ``fast_shift_last``):

.. table:: Routed ``slow_fix`` against sign-off, pins in both lists

   ==================  ====================  ===================  ==================
   Kind                Pins near the limit   Largest ratio        Largest rise
   ==================  ====================  ===================  ==================
   slew over 1.5 ns    310                   1.011                +0.019 ns
   load over 100 fF    882                   1.071                +7.0 fF
   SRAM input slew     432 (over 0.25 ns)    1.090                +0.022 ns
   ==================  ====================  ===================  ==================

The round's own view is where the error lies. Against sign-off, the probe's
session read low on the nets that the round changed:

.. table:: The round's session (probe) against sign-off

   ======================================  =========================================  =========================================================
   Kind, pins at sign-off                  Largest ratio, sign-off over session       Pin
   ======================================  =========================================  =========================================================
   slew, 101 pins at or over 80% of limit  1.259 (1.612 to 2.030 ns)                  ``u_core.u_sweep_corrector.applied_gain_1[3]`` D
   slew, 71 pins at or over 90%            1.123 (2.126 to 2.386 ns)                  ``_114660_/Y``
   load, 97 drivers at or over 80%         1.480 (194.2 to 287.4 fF)                  ``long_net_u_core_u_lsq_estimator_freq_rows_75_23156/X``
   load, 36 drivers at or over 90%         1.480 (194.2 to 287.4 fF)                  the same driver
   SRAM input, 69 pins at or over 80%      1.138 (0.365 to 0.416 ns)                  ``u_bank_ram0.u_macro/A_DIN[5]``
   SRAM input, 22 pins at or over 90%      1.049 (0.460 to 0.483 ns)                  ``u_bank_ram0.u_macro/A_BIST_WEN``
   ======================================  =========================================  =========================================================

Over all drivers above 100 fF the largest ratio is 1.834 (``_114551_/Y``,
93.9 to 172.2 fF), and over SRAM inputs above 0.25 ns 1.545
(``u_align_ram.u_macro/B_BIST_ADDR[0]``, 0.167 to 0.259 ns). Every pin that
sign-off finds at or over 80% of its limit is in the session's lists.

What this means for the margins
-------------------------------

- The margins cover the rounds that follow ``slow_fix`` with room: those
  moved slew by 1%, load by 7% and SRAM input slew by 9% at most.
- They do not cover the round's own estimate in general. A pin at 2.24 ns
  in the session with the ratio of ``_114660_/Y`` (1.123) would reach
  2.52 ns, over the limit. The buffer that the round put on
  ``u_lsq_estimator.freq_rows[75]`` drove 194.2 fF in the session, under
  the 270 fF at which the round buffers, and 287.4 fF at sign-off, 13 fF
  under the limit of 300. On this database the margins held because the
  largest errors fell on pins far enough below their limits, not because
  the margins bound the error.
- The error comes from the nets that the round changes: for them the
  session has only estimates, and nets that the chain thinning merged carry
  the SPEF of their first part only (flow/eco.tcl says so). Margins that
  bind it would have to be about 1.26 on slew and 1.5 to 1.8 on load.
  Applied to every pin, as the round applies its margins, they would count
  121 pins over 1.99 ns (against 63 over 2.25) and 180 to 323 drivers over
  203 or 167 fF (against 34 over 270) as over their limits in this
  session, most of them on nets that sign-off finds well inside.
  A fix at the cause is a second extraction inside the round after its
  reroute, with a repair of what then lies over the limit; it was not
  built.

The margins are therefore kept as they are, and what they rest on is
stated here; every sign-off run of the flow checks the limits themselves.

Files
-----

``flow/trials/margins/limits_view.tcl`` and ``compare.py``; the probe is
``flow/eco.tcl`` with the block in ``probe.tcl`` inserted after the round's
``check_placement`` (``flow/trials/margins/run.sh`` builds it and runs
every step above).
