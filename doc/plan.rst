Chirp-rate tracker and resampler
================================

``ofdr_chip`` replaces the optical k-clock of a fiber interrogator. It takes
three 100 MS/s ADC channels, measures the laser sweep on the auxiliary
interferometer channel, and resamples the two measurement channels onto a
uniform optical-frequency grid, sweep by sweep. The resampled pairs leave on a
16-bit bus with a forwarded clock. Everything that processes samples runs on
``adc_clk`` at one sample per channel per cycle. The SPI slave runs on
``spi_sck``. Ports, registers and bus protocols are given in the interface
document.

The chip is built flat as one level, ``ofdr_chip``, in IHP SG13G2 with 79 pads,
seven SRAM macros and about 32,000 standard cells.

Data flow
---------

The auxiliary path measures the sweep and decides where each output sample
falls. The two main channels wait in the alignment delay until those instants
are known, and are then interpolated.

.. table:: Units

   ======================  =====================  =============================================  =====================
   Unit                    Module                 Function                                       Memory
   ======================  =====================  =============================================  =====================
   ADC capture             ``adc_capture``        pad registers and one transport stage          none
   Sweep control           ``sweep_ctrl``         sweep detector, sample markers, sweep config,  none
                                                  root gate enables
   Hilbert filter          ``afe_hilbert``        offset removal, 31-tap Hilbert FIR             none
   CORDIC                  ``afe_cordic``         vectoring CORDIC, wrapped phase step           none
   Estimator               ``lsq_estimator``      sliding quadratic fit, 16 to 128 samples       ``hist_ram``
   Sweep corrector         ``sweep_corrector``    segment prediction, residual, gain, model      ``bank_ram[0..3]``
   Resampling generator    ``resample_gen``       optical-phase accumulator, instants            none
   Alignment delay         ``align_delay``        fixed delay of both main channels              ``align_ram``
   Interpolators           ``farrow_interp`` (2)  Farrow fractional-delay filter, ``TAPS`` taps  none
   Output framer           ``out_framer``         elastic buffer, bus sequencer                  ``obuf_ram``
   SPI slave               ``spi_slave``          mode 0 frames on ``spi_sck``                   none
   Register file           ``reg_file``           registers, status, idle-bank reads             none
   Memory BIST             ``mbist``              March C- on the macros' BIST ports             all seven
   Clocks and resets       ``clk_rst``            root clock gates, test clock mux, reset        none
                                                  synchronizers
   Test control            ``test_ctrl``          scan output muxes                              none
   ======================  =====================  =============================================  =====================

The macros are instantiated in ``ofdr_core`` behind their wrappers, so that the
units see plain memory ports and the BIST reaches every macro without passing
through a unit. The arithmetic of each datapath unit is given in its own
section below.

Sample streams
~~~~~~~~~~~~~~

Each stream between datapath units carries one sample a cycle while the chain
runs, together with four marker bits that travel with the sample through
every pipeline stage.

.. table:: Sample markers

   ===========  ====================================================================
   Marker       Meaning
   ===========  ====================================================================
   ``in``       the sample is one of samples 0 to L - 1 of a sweep
   ``first``    the sample is sample 0 of a sweep (``in`` is also set)
   ``tag``      parity of the sweep count, selects the sweep's configuration entry
   ``restart``  first sample after the chain started; the front end and estimator
                clear their history on it
   ===========  ====================================================================

Markers travel with the signal content, not with the pipeline position: a
unit whose output for sample n depends on later samples (the Hilbert filter's
group delay, the estimator's lag, the Farrow look-ahead) delays the markers by
the same amount, so the value carried with sample n's markers always belongs to
sample n. ``restart`` marks the first sample after the chain's clock gates
opened.

``sweep_ctrl`` keeps two configuration entries, indexed by ``tag``. When a
``sweep_sync`` is accepted, the current register values of window, gain, grid,
sweep length and channel B enable are copied into the entry of the next tag.
Each unit copies the fields it needs from that entry when a sample with
``first`` reaches it. Because accepted sweeps are at least 128 cycles apart
(see Sweep control), an entry is never overwritten before the last unit has
taken it.

.. table:: Stream formats

   ======================  ==========================  ===================================================
   Stream                  Signals                     Format
   ======================  ==========================  ===================================================
   capture to Hilbert      ``aux_sample``              10-bit offset binary, as at the pins
   capture to alignment    ``a_sample``, ``b_sample``  12-bit offset binary, as at the pins
   Hilbert to CORDIC       ``hil_i``, ``hil_q``        16-bit two's complement each
   CORDIC to estimator     ``phase_step``              16-bit two's complement, LSB 2^-16 cycle
   estimator to corrector  ``est_freq``, ``est_rate``  24-bit, LSB 2^-24 cycle per sample; 16-bit, LSB
                           ``est_valid``               2^-28 cycle per sample squared; estimate valid
   corrector to generator  ``step``                    24-bit unsigned, LSB 2^-24 cycle per sample
   generator to Farrow     ``inst``, ``inst_frac``     instant flag; 12-bit fraction mu, LSB 2^-12
   Farrow to framer        ``y_a``, ``y_b``, ``y_ok``  16-bit two's complement each, pair valid
   ======================  ==========================  ===================================================

An instant flagged on sample n with fraction mu asks for the main channels'
value at position n + mu, with 0 <= mu < 1. The alignment delay is set so that
sample n of each main channel reaches the interpolator with the instant flag of
aux sample n and the look-ahead samples that the filter needs.

Sweep control
~~~~~~~~~~~~~

``sweep_sync`` is a start pulse. ``sweep_ctrl`` synchronizes it and detects its
rising edge. A sweep is accepted when no other sweep start is pending and the
current sweep has reached its sample 32 or has ended. If the rising edge is
first seen at ``adc_clk`` edge k, sample 0 of the accepted sweep is the sample
captured at the ADC pins at edge k + 96. If the chain was stopped, its clock
gates open by edge k + 5 and the sample captured at edge k + 8 carries
``restart``. That leaves 88 samples of lead before sample 0. The estimate for
sample 0 at W = 128 needs samples from -64 on, their phase steps need one more
sample, and the Hilbert filter needs 15 samples before that, so samples from
-80 on must be free of history from before the restart. The lead covers this
with 8 samples to spare, and the first estimates of a sweep never depend on
samples from before the gates opened. Samples outside a sweep carry the
``tag`` of the most recently accepted sweep.

A sweep ends after L samples, where L is the sweep length register (1 to 8,192,
a larger value is taken as 8,192), or earlier, one sample before the next
accepted sweep's sample 0. A rising edge is accepted only when no start is
pending, the running sweep has reached its sample 32, and 128 edges have passed
since the last accepted edge, so a sweep that a second one interrupts is at
least 128 samples long. A rising edge that is not accepted is dropped and sets
``STATUS.sync_ignored``.

The chain's clock gates open at acceptance. They close 128 cycles after the
edge that captured the last sample of the last sweep, once that sample has left
the interpolators, unless another sweep is accepted within 126 cycles of
that edge.
On every opening, the front end and the estimator restart, so their result does
not depend on what they held while stopped.

Latency
~~~~~~~

The latency from the ADC pins to the interpolator output is the same for every
window setting. It is counted from the edge that captures aux sample n at its
pad register to the edge that registers the interpolated pair for an instant on
sample n.

.. table:: Latency budget (cycles)

   ===========================================  ========
   Stage                                        Cycles
   ===========================================  ========
   capture and transport                        1
   offset, Hilbert filter (group delay 15)      18
   CORDIC and phase step                        10
   estimator lag (64) and normalisation         74
   corrector                                    3
   generator                                    4
   Farrow look-ahead and pipeline (TAPS = 4)    7
   total                                        117
   ===========================================  ========

The capture stage counts 1 because the latency starts at the pad register's
edge. The limit is 128 cycles, so the budget leaves 13 cycles of margin. At
``TAPS`` = 4 to 6 the Farrow stage takes 7, 9 and 12 cycles. The alignment
delay equals the aux path less the main channels' own capture and Farrow stages.

Memories
--------

.. table:: Macros

   ==================  ==================================  ================================  ===============
   Instance            Macro                               Use                               Slow read (ns)
   ==================  ==================================  ================================  ===============
   ``hist_ram``        RM_IHPSG13_2P_256x32_c2_bm_bist     A write and read, B read          5.32
   ``bank_ram[0..3]``  RM_IHPSG13_1P_1024x32_c2_bm_bist    A, one access per 8 cycles        7.32
   ``align_ram``       RM_IHPSG13_2P_256x32_c2_bm_bist     A write, B read                   5.32
   ``obuf_ram``        RM_IHPSG13_2P_512x32_c2_bm_bist     A write, B read                   6.62
   ==================  ==================================  ================================  ===============

Each macro sits behind a wrapper (``ram_2p256x32``, ``ram_1p1024x32``,
``ram_2p512x32``) that ties ``A_DLY`` and ``B_DLY`` to 1, registers the read
data in flip-flops placed at the macro's pins, and drives the macro's BIST
port from ``mbist``. A read issued at edge k returns its word from the
wrapper's register after edge k + 1. A word written at edge k can be read at
edge k + 1 or later. The wrapper's clock is a root gate of its own, enabled
while its unit runs or BIST tests it. With no sweep, no macro is selected.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ===========  =====================================  =========================  ==========================
   Clock        Source                                 Period                     Domain
   ===========  =====================================  =========================  ==========================
   ``adc_clk``  pad at the northwest corner            10 ns (40 ns in shift)     everything but SPI frames
   ``spi_sck``  north pad                              40 ns                      SPI frame logic
   ``out_clk``  generated on its output port           10 ns                      forwarded with the bus
   ===========  =====================================  =========================  ==========================

Crossings between ``spi_sck`` and ``adc_clk`` use two-flop synchronizers
behind the wrapper ``sync_2ff``. A completed SPI frame toggles a request that
is synchronized into ``adc_clk``. The address and data it qualifies are held
until the next frame. A read request crosses during eight turnaround bits, and
the read data is held in a register that the SPI domain loads only after the
acknowledgement has crossed back. Every crossing path carries a
``set_max_delay`` of one ``adc_clk`` period.

.. table:: Resets

   ====================  ===========================  ===============  ==========================  ==============================
   Reset                 Clears                       Assertion        Release                     Minimum length
   ====================  ===========================  ===============  ==========================  ==============================
   ``rst_n`` pin         control, status and valid    asynchronous     synchronized to each clock  16 ``adc_clk`` cycles (160 ns)
                         registers
   ``spi_cs_n`` high     SPI frame logic              asynchronous     asynchronous, as            one ``spi_sck`` period (40 ns)
                                                                       ``spi_cs_n`` falls
   ``CTRL.soft_reset``   ``adc_clk`` datapath,        synchronous      the cycle after the bit     one register write
                         status, bank valid bits                       clears
   ====================  ===========================  ===============  ==========================  ==============================

``rst_n`` reaches the asynchronous clear of every control, status and valid
register. The datapath's data registers and the memories take no reset. Its
release goes through a two-flop synchronizer on ``adc_clk`` and one on
``spi_sck``. ``spi_sck`` does not run during ``rst_n``, so the host must hold
``spi_cs_n`` high while ``rst_n`` is low and for one SPI period after. The
``spi_sck`` release serves only the acknowledge synchronizer in ``spi_slave``,
which is first used at the end of a frame. The request synchronizer in
``reg_file`` runs on ``adc_clk`` and takes the ``adc_clk`` release. The minimum ``rst_n`` length of 16 cycles covers the two-flop
release, the sweep synchronizer and the request synchronizer, with margin for
the pad and tree delays. A reset of the SPI frame logic alone (``spi_cs_n``
high) leaves every ``adc_clk`` register as it was. A soft reset leaves the
register file as it was, drops the running sweep and any pending one, empties
the elastic buffer and clears the bank valid bits. No port accepts a transfer
while the logic behind it is in reset: SPI frames are ignored while ``rst_n``
is low or during the 16 cycles after it rises, and ``sweep_sync`` is ignored
while ``rst_n``, soft reset or BIST is active.

.. table:: Timing modes

   =========  ===============  =============  ===========================================
   Mode       ``test_mode``    ``scan_en``    Notes
   =========  ===============  =============  ===========================================
   ``func``   0                0              100 MHz, SPI at 25 MHz
   ``bist``   0                0              100 MHz, BIST running
   ``shift``  1                1              ``adc_clk`` at 40 ns, SPI flops on ``adc_clk``
   =========  ===============  =============  ===========================================

Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed as well, as described in
the constraints' notes, because it turns the SPI-to-``adc_clk`` crossings into
paths within one clock.

Floorplan
---------

The die height is set by the 27 pads of the west side: 27 pads of 80 um, two
180 um corners, and 140 um of bond pad and seal ring at each end need 2,800
um, and the I/O fillers that the supply pads need beside their neighbours
bring it to 2,840 um. The core follows from the synthesized cell area with
scan flip-flops (0.773 mm2) and the SRAMs (0.904 mm2) at 53% utilization,
3.164 mm2, with a height of 1.4 times its width. On the row and site grid that
gives 1,503.8 x 2,105.5 um (557 rows). The 320 um of pad row, bond pad and seal
ring at each edge plus 47 um for the core ring set the die at 2,240 x 2,840
um. The plan's first estimate of 0.56 mm2 of cells gave a 1.40 x 1.97 mm core,
which the synthesized design would have filled to 61%. This outline is fixed
at RTL freeze.

The RTL is frozen from commit 21205e1, whose last change set six ``out_clk``
delay cells. The core outline is the rectangle from (368.16, 366.66) to
(1,872.00, 2,472.12) um, 1,503.84 x 2,105.46 um or 3.166 mm2, inside the die
of 2,240 x 2,840 um (6.362 mm2). Neither grows. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

.. table:: Pad map (west and east from top to bottom, north and south from west to east)

   ======  ===============================================================================
   Side    Pads
   ======  ===============================================================================
   west    ``adc_clk``, ``adc_a_data[11:0]``, core VDD and VSS, ``adc_b_data[11:0]``
   north   ``adc_aux_data[9:0]``, core VDD and VSS, ``spi_sck``, ``spi_cs_n``,
           ``spi_mosi``, ``spi_miso``
   east    core VDD and VSS, I/O pair, ``out_data[15:8]``, ``out_clk``, ``out_valid``,
           ``out_frame``, I/O pair, ``out_data[7:0]``
   south   ``rst_n``, ``sweep_sync``, core VDD and VSS, I/O pair, core VDD and VSS,
           ``irq``, ``scan_en``, ``test_mode``
   ======  ===============================================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every
supply pad has an I/O filler on both sides.

The macros keep their pins on a horizontal edge facing the logic that uses
them and are never turned by 90 degrees. Channels between macros are at least
40 um, with a 10 um keep-out for cells around each macro.

.. table:: Macro placement

   ==================  ============================================  ===========
   Macro               Place                                         Pins
   ==================  ============================================  ===========
   ``hist_ram``        north edge, east of the front end             down
   ``bank_ram[0..1]``  upper pair of the 2 x 2 block, east           down
   ``bank_ram[2..3]``  lower pair, with the corrector in the          up
                       channel between the pairs
   ``obuf_ram``        south edge at the east, under the framer      up
   ``align_ram``       west, 260 um above the south edge             up
   ==================  ============================================  ===========

The bank block stands 60 um west of the core's east edge, and a soft
blockage keeps cells out of that channel. Only Metal5, which runs east to
west, crosses a bank, so nets between logic north and south of the block
need a vertical way round it: with the banks on the edge they all went
round its west end, and 32 routed nets ran over 1,000 um longer than their
half-perimeter; with the channel, 6 did (run ch60, runs/flow_convergence.rst).

The core grid has Metal1 rails, Metal5 straps, TopMetal1 and TopMetal2 straps
of 6 um at a 75.6 um pitch, and a 10 um ring on TopMetal1 and TopMetal2 joined
to the ten core supply pads. Over each SRAM, Metal5 straps cross the macro's
Metal4 supply pins instead, and the core straps stop at the macro halo.
Signals are routed on Metal2 to Metal5.

Metal5 runs along the rails, so every Metal5 strap is laid exactly over a rail
of its own net. A strap placed between rails would cover the other net's via
stacks to TopMetal1. VDD and VSS rails alternate every 3.78 um, so a pitch that
is a multiple of 7.56 um keeps each strap on its own net. The straps join the
rail below them through single-cut stacks every 7.56 um, because a via array
along the whole rail would leave a wall on Metal2 to Metal4 that no vertical
route can cross.

The drop limit is 2% of 1.20 V (24 mV) on each rail at 1.25 times full-load
power. Run ``make_signoff2`` measured a static drop of 4.93 mV at 118.5 mW full
load, which is 6.2 mV at 1.25 times that load. Most of it lies in the TopMetal1
and TopMetal2 mesh across the core, so the drop limit does not size the Metal5
straps. Their width and pitch are set by the Metal5 tracks they take and by
the clearance to the other net's via stacks. With the straps in place, run
``pdn_metal5_straps`` read a worst rail drop of 6.05 mV (VSS) at the clock tree
stage. Scaled from the 72.8 mW that analysis drew to 1.25 times 118.5 mW, that
is 12.3 mV (1.03%), well inside the 2% limit.

.. table:: Metal5 core straps

   ==============================  ==========================================
   Item                            Value
   ==============================  ==========================================
   width                           2.0 um, centred on a rail of its own net
   pitch per net                   75.6 um (20 rows), VSS 34.02 um above VDD
   clearance to other-net stacks   2.47 um
   Metal5 tracks taken             14 of 180 per 75.6 um (7.8%)
   Metal5 global route capacity    3.6% less (run ``pdn_metal5_straps``)
   rail vias under a strap         one cut per layer every 7.56 um
   ==============================  ==========================================

Power and clock gating
----------------------

``adc_clk`` enters at the northwest corner and runs in a buffered trunk to the
core centre, where the root clock gates sit: one for each datapath unit and one
for each macro. Their enables come from registers placed beside the gates and
clocked from the ungated trunk. Below the root gates, synthesis adds gates on
register groups with a common enable. Only ``sweep_ctrl``, the SPI slave, the
register file, ``clk_rst`` and the trunk run without a sweep.

The root gates and their enable registers are placed at the core centre, and
the tree builder then moves each gate to the middle of its own sinks (run
``cts_leaves2``). Through placement the gates sit on the site grid and are
held firm, so that legalisation leaves them within 60 um of the centre; they
are freed just before the tree. A clock pin must lie within 150 um of the
cell that drives it. The tree builder leaves longer leaves on nets of under
200 sinks, so the tree step gathers such pins, up to eight within 100 um,
under a buffer of their own. No clock driver drives more than eight loads,
the Liberty fanout limit: where the tree builder leaves more on one net,
which it does when an H-tree level is too short for a buffer of its own, the
tree step splits that net's loads by halves under buffers of the driver's
cell.

.. table:: Workloads

   ===========  ==============================================================  ======================
   Workload     Definition                                                      Standard-cell power
   ===========  ==============================================================  ======================
   full load    fastest sweep on both channels, one pair every two cycles,      reference
                sweeps back to back, every macro active
   partial      full-load sweeps with channel B off, each followed by an equal  at most 55% of full
                gap (50% sweep duty)
   idle         clock running, no sweep, no SRAM selected                       at most 15% of full
   ===========  ==============================================================  ======================

Every workload with sweeps runs the full-load sweep of 2,048 samples with the
same chirp and the same instant rate, so partial load differs from full load
only in channel B and the gap. The root gates close between sweeps only when
the gap is longer than the 96-sample lead plus the 128-cycle drain after the
last sample. At 50% duty the gap equals the sweep length, which puts the
shortest sweep with closing gates at 225 samples. The gates open 5 edges after
the sync edge rather than with it, and the chip model already closes them for
one edge at 219 samples (``model/sweep_ctrl.py``). At 2,048 samples the chain's
gates are open for 2,266 of every 4,096 cycles, and the front-end clock
ran 55.3% of the partial window (run ``power_frozen``).

.. table:: Partial load on the frozen design

   ================  =======================  ======================
   Sweep length      Partial / full           Run
   ================  =======================  ======================
   2,048 samples     53.2%                    ``power_frozen``
   1,024 samples     58.6%                    ``make_signoff2``
   ================  =======================  ======================

The 1,024-sample figure comes from the earlier partial run. Its sweeps were
half as long as those of full load, and the front-end clock ran 60.6% of its
window (run ``make_signoff2``).

Spare cells, decoupling capacitance and grid current
----------------------------------------------------

Release 1.3 adds spare cells for a later metal-only change and decap cells
on the core supply to the layout, and checks the grid's current density
against the kit's limits. The RTL, the outline, the macros and the pads are
those of release 1.2. ``TAPEOUT_FLOW`` in the flow settings turns on (1) the
spares, the decaps, the repair after global route with layer values scaled
to each corner, and the final read and extra iterations of the repair
rounds. With 0 the flow builds the layout of release 1.2. The switch was
named ``TAPEOUT_CELLS`` while it covered the two kinds of cell only. It is
1 from release 1.3 (run ``make_r13d``) on.

Spare cells stand in clusters of one kit, 13 cells in two rows. The kit is
listed below, and every input is tied to the cluster's own tie-low cell,
every output is left open, and the tie-high cell is there as a source of 1
for the change.

.. table:: Spare cluster kit

   ==============  ===================  =====
   Cell            Master               Count
   ==============  ===================  =====
   ``inv0/inv1``   ``sg13g2_inv_1/4``   2
   ``buf0/buf1``   ``sg13g2_buf_1/4``   2
   ``nand2``       ``sg13g2_nand2_1``   1
   ``nor2``        ``sg13g2_nor2_1``    1
   ``and2``        ``sg13g2_and2_1``    1
   ``or2``         ``sg13g2_or2_1``     1
   ``xor2``        ``sg13g2_xor2_1``    1
   ``mux2``        ``sg13g2_mux2_1``    1
   ``dff``         ``sg13g2_sdfrbp_1``  1
   ``tiehi``       ``sg13g2_tiehi``     1
   ``tielo``       ``sg13g2_tielo``     1
   ==============  ===================  =====

The clusters stand on a 150 um grid centred on the core (10 columns of 14
points), so that no point of the core lies more than 106 um from a grid
point. A point whose cluster would fall in a macro halo, a channel or a soft
blockage moves to the nearest free spot within 75 um, or is dropped. Any part
of the standard-cell area still over 108 um from a cluster then gets a
cluster of its own, which happens beside the macros. Each cluster is named
``spare_cC_rR`` by its grid point, or ``spare_gN`` where it was added, and
each cell ``<cluster>_<cell>``. The clusters are added after global placement
and held FIRM on the site grid, because legalization otherwise shifts them by
a few microns and opens the spread past 110 um. The gates and tie nets are
dont_touch. The flip-flop is not, since a dont_touch flip-flop stops the tree
builder. Its clock, reset and scan pins are tied low, and it stays outside
the scan chains. With the macros of this floorplan, the grid keeps 108
clusters and adds 2, so 110 clusters of 1,430 cells (about 3% of the
logic cells), against an estimate of about 92 that dropped the points beside the
macros. The farthest point of the cell area lies 108.1 um from a cluster
(placement of run ``make_r13c``).

Every check of the project's own that walks flip-flops or endpoints knows the
spares by name (``spare_*``). The placement and placed-timing checks count
the spares' tied clock and data pins apart from their findings. The scan
stitcher and the scan checks neither stitch a spare nor count it missing from
a chain. The gating share counts the 110 spare flip-flops as ungated, and a
tied clock outside the spares fails it. The floorplan check holds the kit of
every cluster, 80 to 120 clusters, the ties and open outputs, the keep-outs
and the 110 um spread. The sign-off configuration has no allowance entry for
the spares, since none of its checks reports them.

The metal-only change of layout revision 2 writes a list of the spare cells
that it connects, a CSV file with the columns ``instance``, ``master``,
``cluster`` and ``function``. The floorplan check, the scan shift simulation
and the gating share take it with ``--spares-used FILE``. Every listed cell
must be in the design with its listed master, and its inputs must no longer
all sit on the tie-low. A listed flip-flop counts as a scan flop that must be
on a chain, the gating share counts it by its own clock source, and its
cluster is reported as partly used. The change stitches each new flip-flop
between two neighbours of a chain, and up to three may join one chain, so with
the list the chains may differ by four flip-flops. The floorplan check also
runs on a routed database. There it checks each root gate for its enable
register rather than its position, and the tie nets rather than the gates
for dont_touch, because the flow frees both before the clock tree (run
``spares_used_checks``).

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) go in with the final
fill, after the repair rounds and their final read. The first candidate of
release 1.3 (run ``make_r13c``) filled every gap before detailed routing and
freed stripes 12 um wide every 36 um. Its repair rounds then changed 5,230
cells in 3 h 55 min against release 1.2's 2,718 in 1 h 53 min, hold buffers
landed up to 200 um from the SRAM pins that they serve, and three SRAM pins
failed sign-off on slew and load. A repair round after the decaps would find
gaps of five sites or fewer for its 8- to 13-site buffers, so no round runs
after them. ``flow/final_decaps.tcl`` takes out the filler cells, fills the
gaps with decaps, and removes every decap whose Metal1 comes closer than the
kit's Metal1 spacing (rule M1.b) to a routed Metal1 shape of the database,
checked shape by shape. Decaps placed blindly after routing break M1.b,
because router Metal1 lies inside the gaps, while the shapes at the cell
edges already clear a neighbour's Via1 pads. The filler cells then take
what is left. The decaps are LOCKED, because a repair round's
``remove_fillers`` takes every unlocked CORE SPACER cell.

The decaps' capacitance is estimated from their thin-oxide gate area times the
oxide capacitance. The cells' layouts give 2.00 um2 of gate over n-well and
0.84 um2 over p-well for ``sg13g2_decap_8``, and half that for
``sg13g2_decap_4``. The process specification gives oxide thicknesses of
2.45 and 2.65 nm (SG13G2 Process Specification, section 2.16), so 14.09 and
13.03 fF/um2, or 39.1 fF for a ``sg13g2_decap_8``. The estimate leaves out
overlap, junction and wire capacitance and takes the gates in inversion. The
capacitance switched in one cycle at full load on the core supply is
64.3 mW / (1.2 V squared x 100 MHz) = 0.45 nF, from sign-off's core load of
release 1.2. The pads draw the rest of its 119 mW from the I/O supply. If the
decaps hold a capacitance C_d against the switched C_s, a cycle's charge
drawn from them alone drops the core supply by about 1.2 V x C_s / (C_s +
C_d), before the grid recharges them. The decap amount is what the free sites
take after the Metal1 check rather than a target capacitance, and it is
measured on the signed-off database (``make decap-amount``). On release
1.3's (run ``make_r13d``) that is 93,284 decaps on 1,129,027 um2, estimated
at 3.45 nF, or 7.7 times the switched 0.447 nF, so a cycle's charge drawn
from the decaps alone would droop the core supply by about 138 mV before
the grid recharges them.

The repair rounds judge the nets that they change on global-route
estimates, which read up to 1.26 times low on slew and 1.48 times low on
load (runs/eco_margins.rst). The first candidate's last slow round read its
three failing SRAM pins inside the round's margins, and the rounds after it
moved their cells and rerouted their nets. The delay cell ``hold21573`` in
front of ``bank_ram2`` ``A_ADDR[6]`` read 0.210 ns at fast and 0.623 ns at
slow against 0.595, so no fast round could have seen it. The rounds therefore
end on a final read (``flow/final_read.sh``): the database is extracted
afresh at the slow, typical and fast corners, as sign-off extracts it, and
read in the ``func``, ``bist`` and ``shift`` constraints at each, for setup,
hold, pulse width, slew, load and fanout. A miss starts one more iteration,
counted whole: a slow round aimed at the listed pins (an ``sg13g2_buf_4`` at
each SRAM pin over its limit, a buffer on other nets, sizing for setup), the
fast hold rounds in ``func`` and ``shift``, and a new read. A lone slow or
fast round would leave unread what it breaks at the other corner. The fast
rounds after the last slow round, the extra ones included, buffer at its
pin each SRAM input on a net that they changed once it reads over 0.15 ns at
fast, and each SRAM output over 34 fF. SRAM input slews read 2.24 to 3.02
times higher at slow than at fast on run ``make_r13c``'s database, so
0.595 / 3.02 = 0.197 ns less the rounds' estimate error, and 64 fF x 0.88 /
1.12 / 1.48 = 34 fF. After ``ECO_ITERATIONS`` iterations (2) the flow prints
the remaining misses and goes on to the decaps, the GDS and sign-off, so that
sign-off reports them with their figures. The decaps change no net, and one
more read after them confirms the result without repair.

The repair after global route estimates wire capacitance with layer values
scaled to the corner that it repairs (1.12 times the nominal fit at slow and
0.88 times at fast), as sign-off extracts it (``flow/layer_rc_corner.tcl``).
On the first candidate's clock tree database this routed the worst
``u_interp_b`` end point at +1.00 ns against -0.009 ns with nominal values
(run ``rc_corner``). On the five traced nets round ``u_align_ram`` extraction
reads 1.30 to 1.43 times the nominal layer values, so the scaled values stay
16 to 27% light there.

The grid's current density at full-load power comes from sign-off's static
grid analysis, which gives the current of every grid segment and via.
``make grid-current`` divides each segment's current by its width and each
via's by its cuts, and compares the worst of each layer with the kit's
limits. The kit gives them for 11 years at 105 C only (SG13G2 Process
Specification, section 2.15), and the technology LEF carries the same values.
No limit is given at the 125 C of the slow corner, so the grid is checked at
105 C and stated as unchecked at 125 C. The kit gives no current rating for
its supply pads, so each core supply pad's current is reported and left
unchecked.

Layout revision 2, a metal-only change (release 1.5)
----------------------------------------------------

Release 1.3 (commit 327a2d7, run ``make_r13d``) is the frozen design.
Release 1.4 adds the sticky bit ``STATUS.drained``, its mask bit
``IRQ_MASK[6]`` and the ID 0x0FD20002, as specified in the interface
document (Registers). The reason is the work that a host does between
bursts: BIST, a read of the idle bank and a change of configuration wait
until the chip is idle, and with the bit on ``irq`` the host starts that work
on the interrupt instead of polling ``STATUS.active`` over SPI, where each
poll is a 48-bit frame of about 2 us. Release 1.5 adds to the same change
the framer's copies of the channel B enables, taken when a sweep's sample 0
reaches the generator (Output framer, Channel B), so that word 1 follows the
setting that the sweep was accepted with however late its first instant
comes. The change is made in metal on release 1.3's routed database, with its
spare cells, and its layout is revision 2. Release 1.4 had the register
change alone and is replaced by release 1.5. The ID stays 0x0FD20002.

Method
~~~~~~

The frozen RTL, model and testbench stay as they are, and ``make`` rebuilds
release 1.3 from them. The changes to the RTL (``reg_file.sv``), the model,
the framer (``out_framer.sv`` and ``ofdr_core.sv``), the model, the testbench,
the framer's unit tests and the design description are patches under
``eco/``, which ``make rev2-copy`` applies to a copy under ``build/rev2``,
where the bench vectors are generated again from the patched model. The copy is
synthesised by the frozen synthesis script (``make rev2-synth``), and that
netlist is the reference for equivalence.

No tool computes a functional patch, so the change is written as a list of
spare-kit cells in ``scripts/rev2_patch.py``. The script finds the frozen
layout's nets that the change reads by their function, in random simulation
of the final netlist with patterns biased towards served SPI requests and
towards the reset state: the address decodes of ``ID``, ``STATUS`` and
``IRQ_MASK``, the ``STATUS`` write strobe, the soft-reset clear, the
``IRQ_MASK`` load enable, ``active`` and its complement, and data bit 6 after
its hold cells. It finds by their place in the cone the read terms of data
bits 0, 1 and 6 (the input of the gate that joins them with the read
qualifier that every bit shares) and a partial OR of ``STATUS`` and
``IRQ_MASK`` at ``irq``'s D pin. For the framer it takes the sample markers
at the corrector's output and the two channel B enables from their
flip-flops, and finds the framer's pins that read an enable by walking back
from the framer's registers to the first net of the enable's tree of
buffers, delay cells and inverters. Such a pin moves to the copy's Q or Q_N.
The framer's inputs are taken from those trees too, not from nets of equal
function over the random patterns, which cannot tell a net from one that a
rare wide term gates. The script then compares
the next state of every register of the register file and the framer, and of
every register that a moved pin reaches, with the patch applied, against the
patched synthesis over 4,096 patterns, and fails on any difference
(``tests/rev2_patch_bad.py`` shows seven spoilt patches caught).

The flow stage ``flow/rev2_eco.tcl`` reads release 1.3's final database,
takes each cell from the spare cluster nearest its unit (the centre of the
``STATUS`` flip-flops, or the framer's ``chan_b_on`` flip-flop) that still has
one of its kind, and connects it. The register file's three flip-flops take
their clock from the leaf of the ``STATUS`` clock with the most room under the
fanout limit of 8, and their reset and scan enable from the register file's
nets with room. The framer's two take the clock, reset and scan enable of the
framer flip-flops nearest them with room, since the framer's leaves spread
over a wider area. Each unit's new flip-flops are stitched into the scan chain
ahead of a flip-flop on their leaf, so that the shift hops among them see no
skew. The
stage destroys the wires of every net whose pins changed, including the
clusters' tie-low nets, and routes them again (incremental global route,
then detailed route). A rerouted net that breaks the antenna rule stops the
stage, since a diode would be a new cell. No cell is added, removed, moved
or resized, and the fill, the decaps and the seal ring stay in place. The
stage writes the list of the spares it used, which the floorplan check, the
scan checks and the gating share take. The final read then times every mode
at every corner, as after the repair rounds, and the frozen finishing steps
write the GDS in the flow variant ``rev2``.

Cells of the change
~~~~~~~~~~~~~~~~~~~

The ID constant is folded into the read path by synthesis, so no tie cell
holds it. The decodes of addresses 0, 2 and 3 exist as nets in the frozen
layout, so the two ID bits need one gate each, and the reads of bit 6 need
three. The gates were counted by type before the stage was written, and the
19 cells fit the kit of three clusters:

.. table:: Spare cells used, by cluster

   ===============  ======  =======================================================
   Cluster          Range   Cells and their functions
   ===============  ======  =======================================================
   ``spare_c3_r5``  83 um   ``sdfrbp_1`` last value of ``active``, ``nand2`` write of 1
                            to bit 6, ``inv`` and ``and2`` keep term, ``nor2`` fall of
                            ``active``, ``or2`` next ``drained``, ``mux2`` next mask
   ``spare_c3_r6``  93 um   ``sdfrbp_1`` ``STATUS[6]``, ``nand2`` clear terms, ``nor2``
                            neither soft reset nor BIST, ``and2`` set term, ``mux2`` and
                            ``or2`` read of bit 6
   ``spare_c4_r6``  129 um  ``sdfrbp_1`` ``IRQ_MASK[6]``, ``nand2`` and ``and2`` term at
                            ``irq``, ``nor2`` read of ``STATUS[6]``, ``or2`` ID bit 1,
                            ``mux2`` ID bit 0
   ===============  ======  =======================================================

Range is the distance of the cluster's tie cell from the centre of the
``STATUS`` flip-flops at (931.0, 1260.6) um. The ``irq`` term enters the cone
of ``irq``'s D pin at an input of its last gate, ahead of any hold cell, and
the term stays inside the two-cycle ``irq`` path, whose proof is run again on
the patched RTL (``make rev2-irq-proof``).

The framer's copies take 20 cells from four clusters. Each copy is a
flip-flop whose ``mux2`` loads the entry when ``m_first`` comes with the
copy's tag. The entries' flip-flops in ``sweep_ctrl`` sit on the ungated
trunk. On release 1.3's routed flow database their clock came 0.8 ns before
that of the copies' leaves of the framer's root gate, so each entry passes a
chain of spare cells on its way to its copy to meet hold at the fast
corner. A ``nand2`` or ``nor2`` with both
inputs on one net serves in a chain as an inverter, and an ``and2`` as a
buffer. Dry runs of the stage on release 1.3's routed flow database sized the
chains and fixed the choice of the copies' clock, reset and inputs
(runs/rev2_framer_dry.rst).

.. table:: Spare cells of the framer's copies, by cluster

   ===============  ======  =======================================================
   Cluster          Range   Cells and their functions
   ===============  ======  =======================================================
   ``spare_c6_r2``  21 um   ``sdfrbp_1`` copy of entry 0 and its ``mux2``, ``inv`` and
                            ``nor2`` load of tag 0, ``and2`` load of tag 1, ``buf``,
                            ``or2``, ``xor2`` and ``nand2`` of entry 0's chain
   ``spare_c7_r2``  131 um  ``sdfrbp_1`` copy of entry 1 and its ``mux2``, ``nand2`` of
                            entry 0's chain, ``buf``, ``or2``, ``xor2``, ``nor2``,
                            ``inv`` and ``and2`` of entry 1's chain
   ``spare_c6_r3``  141 um  ``xor2``, last of entry 0's chain
   ``spare_c6_r1``  145 um  ``xor2``, last of entry 1's chain
   ===============  ======  =======================================================

Range is the distance of the cluster's tie cell from the framer's
``chan_b_on`` flip-flop at (1352.4, 750.3) um. The copies take their clock,
reset and scan enable from the nearest framer flip-flops on a leaf of the
framer's root gate with a reset from the reset tree, and go into the scan
chain between ``frame_pending`` and ``pair_valid``. The framer's pins that
read an entry (``nand2b`` and ``a21oi`` inputs of its channel B choice) move
to the copy of entry 1 and the Q_N of the copy of entry 0.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``flow/rev2_paths.tcl`` times the worst path through each used spare's
output on the final read's extraction (run ``make_r16``). The worst setup
path runs from the output framer's write pointer through ``active`` and the
fall term to ``STATUS[6]``. The worst hold paths run from the corrector's
``out_m_tag`` through the framer's load terms into the copy of entry 0, in
every mode. The entries' own paths through their chains keep +0.768 and
+0.817 ns at the fast corner, since on the repaired database the entries'
flip-flops see their clock 0.51 ns later than on the flow database on which
the chains were sized (runs/rev2_framer_dry.rst).

.. table:: Worst paths through the spare cells

   ======  ========  ===============  ==============
   Corner  Mode      Setup (ns)       Hold (ns)
   ======  ========  ===============  ==============
   slow    func      +2.182           +0.421
   typ     func      +5.193           +0.189
   fast    func      +6.899           +0.099
   slow    shift     +32.182          +0.421
   fast    shift     +36.899          +0.099
   ======  ========  ===============  ==============

One load on the soft reset's own flip-flop output, in the first version of
the stage, slowed that trunk by 0.21 ns and took the slow-corner setup slack
of the estimator's ``hist_b_addr`` paths from +0.59 to +0.38 ns (run
``rev2_dev``). Each net that has copies of equal function is now taken from
the copy nearest the spare cell with room under the fanout limit, which for
the soft reset is a leaf of its buffer tree, and the slack is back at
+0.58 ns.

Test
----

Every flip-flop is a scan flip-flop in one of eight balanced chains on
``adc_clk``, stitched by placement from west to east. The chains enter on
``adc_a_data[7:0]`` and leave on ``out_data[7:0]`` through muxes selected by
``test_mode``. Clock gates take ``scan_en`` on their test enable. In
``test_mode`` the reset synchronizers are bypassed so that ``rst_n`` drives the
resets directly, and the SPI frame logic takes ``adc_clk`` through the test
clock mux. Memory BIST is started and read over SPI and signals completion on
``irq``.

During shift and capture the tester holds ``test_mode`` and ``rst_n`` high and
``spi_cs_n`` low. The SPI frame registers are cleared while ``spi_cs_n`` is
high, and ``test_mode`` does not bypass that clear, so with ``spi_cs_n`` high
chains 2 and 3 lose their bits at ``u_spi_slave.bit_count`` and
``read_shift`` (scan shift simulation on the final netlist).

Sizing
------

``TAPS`` sets the interpolator length and is the main sizing parameter. It was
set after the first synthesis to the value in 3 to 6 whose cell count comes
nearest 32,000. Throughput does not change with it, and the latency stays
within its limit at every setting.

.. table:: Synthesis cell counts (flow synthesis, before scan)

   ========  ===========  ==============  ==========  ===========
   ``TAPS``  Logic cells  ABC buffers     Flip-flops  Clock gates
   ========  ===========  ==============  ==========  ===========
   4         56,469       59,502          5,726       112
   3         47,365       50,083          5,380       108
   ========  ===========  ==============  ==========  ===========

Logic cells exclude the buffers that ABC inserts (removed again at the
floorplan), tie cells, pads and macros. No setting comes near the estimate of
32,000: the estimator (about 13,000 cells), the two interpolators (about 8,000
at ``TAPS`` = 3), the CORDIC (6,400) and the corrector (8,400) together exceed
it. ``TAPS`` = 3 is the nearest and is the setting of the design. The
function is neither padded nor cut to reach the estimate.

The planned size is therefore the first synthesis at ``TAPS`` = 3, about
47,400 logic cells, and 32,000 stands only as the first estimate. The
outline was derived from this size and is fixed from the RTL freeze on.
