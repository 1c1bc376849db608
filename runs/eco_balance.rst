Repair rounds with routed parasitics and clock balancing
=========================================================

Run ``eco_nets`` left four groups of misses at sign-off (``runs/eco.rst``):
setup at the slow corner, slew and capacitance at the slow corner, port
register skew in func and shift, and clock pin slew at the typical corner.
Each had a cause in the repair rounds rather than in the layout.

Causes
------

Capacitance of the corner
   The rounds read a nominal SPEF. Sign-off takes the platform's rules as
   nominal and scales capacitance by 1.12 at the slow corner and 0.88 at the
   fast one (``corners`` note: "max and min RC are its capacitance times
   1.12 and 0.88"). ``flow/extract.tcl`` now writes the SPEF's ``C_UNIT``
   with the corner's factor, so each round repairs against sign-off's
   figures.

Estimates for changed nets
   A repaired net has no SPEF. The rounds used wire-load estimates for it
   (``EST-0027``). In the first trial (run ``bal``) the slow round reached
   +0.110 ns in its session and -1.19 ns once routed, on the path from
   ``resample_gen.inst_frac[10]`` to ``interp_b``. On that round's output,
   placement estimates for every net gave a worst setup slack of +0.87 ns,
   global-route estimates -1.38 ns and the routed SPEF -1.19 ns, so the
   global route is close to the SPEF and on the safe side. ``flow/eco.tcl`` now sets global-route
   estimates and reads the SPEF over them, so unchanged nets keep their
   extracted parasitics and changed ones are routed globally. Buffers
   inserted this way are legalized at once, which crashed the detailed
   placer (SIGFPE in ``Opendp::pointOffMacro``) until it had run once. A
   ``detailed_placement`` on the legal placement now comes first and moves
   no cell.

Pins that the long-net step missed
   ``flow/long_nets.tcl`` looked instances up by their printed names, which
   lack the database's escapes, so ``est_freq[13]`` and every other bus bit
   were skipped. It also left SRAM outputs alone, whose capacitance limit is
   64 fF. It now maps each pin through the timer and buffers SRAM outputs
   at their pins, and puts the buffer halfway to the loads on a net over
   200 um long.

Clock balance
   Sign-off holds port registers within 0.5 ns of the mean arrival of all
   registers, and in shift mode every register is a port register (within
   1.2 ns). The tree builder balanced the gated subtrees against the
   ungated registers coarsely. At the slow corner the ungated registers
   arrived at 1.85 ns and the front end's registers at 3.83 ns, around a
   mean of 3.29 ns (one-corner session on ``eco_nets``, routed SPEF).

Clock pin slew
   A few leaf nets run far from their ``sg13g2_buf_16``, and the pins at
   their ends saw up to 547 ps at the typical corner.

Clock balancing step
--------------------

``flow/port_clocks.tcl`` runs before the repair in the first slow round,
and again on routed parasitics in the slow nets round:

#. Clock pins over 0.17 ns at the slow corner (about 0.14 ns typical) get a
   ``sg13g2_buf_16`` at the centroid of the slow pins of their net.
#. Each clock subtree whose registers all arrive over 0.9 ns ahead of the
   mean gets ``sg13g2_dlygate4sd3_1`` cells at its input, to about 0.25 ns
   ahead of it. Subtrees with a macro, a pad or the SPI clock mux are
   entered but never moved whole, so the SRAM clocks, the forwarded
   ``out_clk`` and the SPI registers keep their timing.
#. A port register over 0.25 ns behind the mean has its leaf buffer fed
   one level higher, where that net has fanout to spare. Otherwise the
   buffer above moves up instead, for up to three levels.
#. Port registers still over 0.4 ns ahead of the mean get delay cells of
   their own, as before.

A first version delayed every subtree over 0.6 ns ahead. On routed
parasitics that also caught the generator and interpolator subtrees at
2.7 ns and took setup from -0.37 to -0.77 ns in a trial session, so the
threshold is 0.9 ns.

Trials
------

The trials ran on the routed database of run ``root_gates``. The clean
checkout's flow reproduced that database exactly (the same ``6_final.v``
and ``6_final.def``). Figures after the first slow round come from a
one-corner session on its output with the next round's SPEF (slow corner,
func constraints).

.. table:: After the first slow round

   ===================================  ====================  ====================  ====================
   Item                                 ``bal``, placement    ``bal``, global       clean checkout
                                        estimates             route estimates       (final scripts)
   ===================================  ====================  ====================  ====================
   setup slack in the session           +0.110 ns             +0.124 ns             +0.225 ns
   setup slack once routed              -1.188 ns             -0.37 ns              -0.26 ns
   port registers from the mean         +0.406 ns             +0.588 ns             +0.425 ns
   ===================================  ====================  ====================  ====================

The port figures are scaled by the early derate of 0.95, as sign-off
reports them. In the second trial one leaf could not move because its
upper net was full, so the step now climbs further.

Last two rounds again
---------------------

Run ``make_signoff`` (``runs/make_signoff.rst``) left clock pin slew at
191.87 ps on the 5 registers of one SPI leaf, because the clock slew step
took only ``adc_clk``'s registers. Run ``fix_nets`` took that run's database
after its fourth round and ran the slow nets and fast nets rounds again
with the step on every clock (commit 3c4afa0), then the seal ring, fill and
the full sign-off run:

::

   port clocks: 5 clock pins of clknet_3_0_0_u_core.spi_clk_regs buffered at (1213.8, 842.6)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_bank_ram2.u_macro/A_MEN 0.6063 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 158.09 ps (at most 150), u_core.u_sweep_corrector.first_word_current[12]$_DFFE_PP_/CLK;
        3 of 5380 pins over
   SIGNOFF FAIL ofdr_chip (not signed off): 28 passed; failed: electrical; open: clocks

Electrical failed because its pending row was written after the run had
started. A run of electrical, clocks and slack alone on the same database,
with the pending list of this commit, reads both misses as open:

::

   OPEN  electrical   25 of 28 items passed, 103 s
   PASS  slack        63 of 63 items passed, 103 s
   OPEN  clocks       18 of 21 items passed, 155 s

In the full run setup was +0.358 ns and hold +0.017 ns, port registers 0.431 ns
from the mean at the slow corner, DRC and LVS clean. The SPI leaf was
mended, but three corrector pins that read under the step's 0.17 ns
threshold at the slow corner ended at 158 ps typical, and one SRAM enable
that sat just under its limit went 11 ps over after the reroute.

Run ``fix2`` tried a 0.15 ns threshold and a slew and capacitance repair
with a 10% margin in the slow nets round. The repair stopped twice, with
the margin repair before and after the long-net buffers:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_121085_/Y' and net '_030141_'
        at grid (1486800, 2257200): found route to 2 pins, expected 3

The global-route estimate of that round's input reaches only two of the
net's three pins, so the repair cannot run on global-route parasitics
there. Both changes were taken back. They wait for a run that repairs the
margin with the SPEF alone, or mends the route of that net first.

.. table:: Sign-off of the last runs

   =========================================  ======================  ======================
   Item                                       ``make_signoff``        ``fix_nets``
   =========================================  ======================  ======================
   setup, worst                               +0.347 ns               +0.358 ns
   hold, worst                                +0.019 ns               +0.017 ns
   port registers from the mean, func slow    0.427 ns                0.431 ns
   port registers from the mean, shift        0.813 ns                0.817 ns
   clock pin slew, typical                    191.87 ps, 5 pins       158.09 ps, 3 pins
   slew over the limit, slow                  none                    1 pin, 0.6063 ns
   DRC, LVS, rtl                              pass                    pass
   =========================================  ======================  ======================
