Second full sign-off from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit 9077880 on 8 threads, with
an empty ``HOME`` (run ``make_signoff2``). Nothing was carried over: the
clone built the flow to GDS, the six ECO rounds, the seal ring and fill, the
full ``signoff run`` and the project's own scripts. The flow's netlist and
DEF came out identical to those of run ``make_signoff`` (the same
``6_final.v`` and ``6_final.def``). A trial of the same ECO scripts, started
from a copy of that flow database in another folder, gave the same sign-off
figures for slack, clocks and electrical (run ``eco_t1``).

What changed against run ``make_signoff`` (commits 0581a95, 9077880):

- The clock slew step buffers register and clock gate pins over 0.15 ns at
  the slow corner (0.17 ns before, registers only). Where a net's farthest
  slow pin lies over 300 um from its driver, that pin and the slow pins
  within 100 um of it get a buffer halfway from the driver.
- The slow nets round gives SRAM inputs over 0.5 ns at the slow corner a
  buffer (22 nets in this run), against the SRAMs' limit of 0.5952 ns.

.. table:: Stage times on 8 threads (wall clock; a second 8-thread job shared the machine)

   ==================================  ==========
   Stage                               Minutes
   ==================================  ==========
   flow to GDS                         43
   six ECO rounds and final report     about 150
   ``signoff run``, every check        43
   project's own scripts               13
   ==================================  ==========

Rounds
------

.. table:: Rounds of run ``make_signoff2`` (read from the ECO logs of run ``eco_t1``, the same scripts and input)

   ==============  ======  ======  ====================================================  ============  ===========
   Round           Corner  Mode    Work                                                  Cells moved   Nets routed
   ==============  ======  ======  ====================================================  ============  ===========
   ``slow_func``   slow    func    clock slew (18 nets), clock balance, slew, setup,     1,110         1,561
                                   hold
   ``slow_shift``  slow    shift   hold                                                  196           329
   ``fast_func``   fast    func    hold                                                  973           1,502
   ``fast_shift``  fast    shift   hold                                                  178           332
   ``slow_nets``   slow    func    clock slew and balance again, 22 SRAM inputs,         466           580
                                   15 long nets, setup (+0.243 ns in the session)
   ``fast_nets``   fast    func    hold                                                  171           316
   ==============  ======  ======  ====================================================  ============  ===========

Sign-off
--------

``signoff run`` printed ``SIGNOFF FAIL``: 25 checks passed; slack and clocks
failed, electrical was open.

- Setup: +0.302 ns (func and bist, slow); +0.506 typical, +0.348 fast.
- Hold: +0.0226 ns in func and bist at the fast corner, +0.030 in shift at
  typical, and **-0.0477 ns in shift at the fast corner**: ``spi_cs_n``
  through two hold cells to the SPI clock gate ``_183532_/GATE``, 1 of
  17,022 endpoints. The slow nets round buffered clock pins after the last
  shift-mode hold round, and the fast nets round repairs func mode only.
- Clocks: every clock pin within 150 ps at the typical corner (worst
  106.59 ps, against 191.87 ps in run ``make_signoff``); port registers
  0.813 ns from the mean in shift (1.2 ns allowed) and within 0.5 ns in func.
  The check failed only on the pending row for clock slew, which the run had
  closed.
- Electrical: 2 pins over at the slow corner, ``u_hist_ram``
  ``B_BIST_ADDR[3]`` 0.6027 ns and ``A_BIST_ADDR[3]`` 0.6024 ns against
  0.5952 ns. The SRAM input step gave the two pins of that net one buffer at
  their centroid (1420.4, 2332.4), which leaves a branch to each pin row.
  bank_ram2's ``A_MEN``, 0.6063 ns in run ``fix_nets``, is under the limit.
- IR drop 0.411% (4.93 mV) at 118.5 mW; DRC with density and LVS clean;
  router violations 0; rtl, equiv, gatesim, bench (500 pairs per 1,000
  cycles, 115 cycles of latency), coverage (99.5% lines, 99.0% branches) and
  mutants (26 of 30, 14 of 20 in control) pass.
- Placed cell area 909,666 um2, utilization 57.3% of the core; 61,080 placed
  cells.

The pending list of commit 9077880 still held the clock slew row and the
SRAM enable row of run ``fix_nets``; the list was then brought to this run
(two rows changed, one added). With that list, ``signoff run --only
clocks,electrical,slack`` on this run's database read clocks PASS and slack
and electrical OPEN, every miss under its row (run ``make_signoff2_recheck``,
``SIGNOFF PARTIAL`` since it ran three checks).

Own scripts
-----------

Scan shift (8 chains) PASS, BIST on the final netlist PASS (a planted fault
reported), four-state PASS, clock gating share PASS, IR map and pad map
written, floorplan check PASS. Workload power FAIL: idle 4.5% of full load
(limit 15%), partial 58.6% (limit 55%), as in run ``make_signoff``.

Next steps
----------

- One buffer for each SRAM input pin over 0.5 ns, at the pin.
- A shift-mode hold round at the fast corner after the slow nets round.
