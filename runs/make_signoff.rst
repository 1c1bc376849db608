Full sign-off from a clean checkout
===================================

``make signoff`` ran in a fresh clone of commit c345f3b on 8 threads (run
``make_signoff``). The clone first built the flow to GDS with ``make gds`` at
commit 3c9d614, whose flow inputs are the same, and was then brought to
c345f3b, which changed only the ECO scripts. ``make signoff`` found the flow
up to date and ran the six ECO rounds, the seal ring and fill, the full
``signoff run`` and the project's own scripts. The flow's netlist and DEF
came out identical to those of run ``root_gates`` (the same ``6_final.v``
and ``6_final.def``).

.. table:: Stage times on 8 threads

   ==================================  ==========
   Stage                               Minutes
   ==================================  ==========
   flow to GDS (``make gds``)          65
   six ECO rounds                      87
   final report and GDS of the ECO     9
   seal ring and fill                  6
   ``signoff run``, every check        50
   ==================================  ==========

Rounds
------

.. table:: Rounds of run ``make_signoff``

   ==============  ======  ======  ================================================  ============  ===========
   Round           Corner  Mode    Work                                              Cells moved   Nets routed
   ==============  ======  ======  ================================================  ============  ===========
   ``slow_func``   slow    func    clock balance, port pins, slew, setup, hold       1,113         1,572
   ``slow_shift``  slow    shift   hold                                              175           283
   ``fast_func``   fast    func    hold                                              921           1,562
   ``fast_shift``  fast    shift   hold                                              133           218
   ``slow_nets``   slow    func    clock balance again, 12 long nets, setup          203           287
   ``fast_nets``   fast    func    hold                                              150           245
   ==============  ======  ======  ================================================  ============  ===========

The first slow round buffered 12 distant clock leaves, delayed 417
registers of the ungated and early subtrees by one or two
``sg13g2_dlygate4sd3_1`` cells, and fed the leaves of 16 ADC capture
registers from higher in the front end's tree. The slow nets round moved
those leaves one level further up on routed parasitics:

::

   port clocks: clkbuf_leaf_175_u_core.gclk_front_regs fed from clknet_3_2_1_u_core.gclk_front_regs,
                u_core.u_adc_capture.b_pad[2]$_DFF_PN0_ from 3.794 to 3.491 ns
   port clocks: port registers from 3.176 to 3.559 ns, mean of all registers 3.357 ns

Sign-off
--------

::

   PASS  rtl          7 of 7 items passed, 943 s
   PASS  lvs          26 of 26 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 3008 s
   SIGNOFF FAIL ofdr_chip (not signed off): 25 passed; failed: slack, clocks, electrical

Slack and electrical failed only on their pending rows, which the run had
closed ("nothing fails under the pending row ... remove the row"). Clocks
failed on those rows and on clock pin slew:

::

   fail slew/func/typ_1p20V_25C: 191.87 ps (at most 150), u_core.u_clk_rst.u_spi_reset_sync.meta$_DFF_PN0_/CLK;
        5 of 5380 pins over

The five pins hang on ``clknet_3_0_0_u_core.spi_clk_regs``, a leaf of the
SPI clock that runs far from its buffer. The clock slew step of the ECO
took only ``adc_clk``'s registers. It now takes every clock.

.. table:: Sign-off of runs ``eco_nets`` and ``make_signoff``

   =========================================  ==============================  ==============================
   Item                                       ``eco_nets``                    ``make_signoff``
   =========================================  ==============================  ==============================
   setup, worst over modes and corners        -0.250 ns (func, slow)          +0.347 ns (func, slow)
   hold, worst over modes and corners         +0.049 ns                       +0.019 ns (func, slow)
   slew over the limit                        18 pins                         none
   capacitance over the limit                 14 pins                         none
   port registers from the mean, func         0.625 ns (limit 0.5)            0.427 ns (slow)
   port registers from the mean, shift        1.387 ns (limit 1.2)            0.813 ns
   clock pin slew, typical                    547 ps, 39 pins                 191.87 ps, 5 pins
   rtl                                        272 registers differ            pass (375 of 17,829 points
                                                                              on random cycles)
   DRC with density, LVS                      clean                           clean
   IR drop                                    0.41%                           0.404% (4.85 mV) at 118.4 mW
   =========================================  ==============================  ==============================

The figures are the run's ``report.json`` and ``runs/signoff.csv``, which
``--record`` wrote.

The project's own scripts
-------------------------

.. table:: Scripts of ``scripts/signoff_all.py`` on run ``make_signoff``

   ====================  =======  ========================================================================
   Script                Result   Figure
   ====================  =======  ========================================================================
   ``scan_shift``        pass     8 chains of 672 to 673 flops shift, load, capture and unload exactly
   ``bist_netlist``      pass     BIST_RESULT 0x100 clean; a stuck bit in ``bank_ram2`` gives exactly bit 5
   ``four_state``        pass     every control output 0 or 1 from cycle 3 to cycle 400
   ``power_workloads``   fail     idle 4.4% of full load (limit 15%), partial 58.6% (limit 55%)
   ``gating_share``      pass     97.0% of 5,380 flip-flops behind a clock gate
   ``ir_map``            pass     4.91 mV on VDD and 8.38 mV on VSS at 73.3 mW of standard cells
   ``pad_map``           pass     the pad ring matches the plan's pad map
   ``check_floorplan``   pass     66 items
   ====================  =======  ========================================================================

``make signoff`` therefore ended with an error, as it must while a script or
the command fails:

::

   signoff_all: FAIL, not passed: signoff power_workloads
