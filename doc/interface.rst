Interface
=========

This document gives what you see at the pins of ``ofdr_chip``: the ports, the
SPI frames and registers, the sweep input and the output bus. Times are in
``adc_clk`` cycles unless stated. An edge means a rising edge of ``adc_clk``.

Ports
-----

.. table:: Signal ports

   ====================  =====  ======  ==========================================================
   Port                  Dir    Width   Function
   ====================  =====  ======  ==========================================================
   ``adc_clk``           in     1       100 MHz sample clock forwarded by the ADC
   ``adc_a_data``        in     12      main channel A (polarization A), offset binary
   ``adc_b_data``        in     12      main channel B (polarization B), offset binary
   ``adc_aux_data``      in     10      auxiliary interferometer, offset binary
   ``spi_sck``           in     1       SPI clock, at most 25 MHz
   ``spi_cs_n``          in     1       SPI chip select, active low
   ``spi_mosi``          in     1       SPI data in
   ``spi_miso``          out    1       SPI data out, 0 outside read data
   ``out_data``          out    16      output bus
   ``out_clk``           out    1       forwarded bus clock, inverted
   ``out_valid``         out    1       ``out_data`` carries a word
   ``out_frame``         out    1       word 0 of the first pair of a sweep
   ``rst_n``             in     1       chip reset, active low
   ``sweep_sync``        in     1       sweep start pulse
   ``irq``               out    1       interrupt, active high
   ``scan_en``           in     1       scan shift enable
   ``test_mode``         in     1       scan test mode
   ====================  =====  ======  ==========================================================

The three ADC buses are sampled at every edge. Their data must arrive at the
pins between 1.5 ns and 4.5 ns after the rising edge of ``adc_clk`` at its pad.
``sweep_sync`` and ``rst_n`` are asynchronous. ``scan_en`` and
``test_mode`` are 0 in normal operation. With ``test_mode`` at 1,
``adc_a_data[7:0]`` carry the eight scan chain inputs and ``out_data[7:0]`` the
chain outputs.

Sweep input
-----------

``sweep_sync`` is a start pulse of at least two cycles. If its rising edge is
first seen at edge k, sample 0 of the sweep is the sample on the ADC pins at
edge k + 96. The sweep then lasts L samples, where L is ``SWEEP_LEN``, unless
the next accepted sweep starts earlier. In that case the current sweep ends with
the sample before the next sweep's sample 0. Samples outside a sweep produce no
output.

A rising edge is accepted when no sweep start is pending, the running sweep, if
any, has reached its sample 32, and at least 128 edges have passed since the
last accepted edge. The last rule only matters for sweeps shorter than 32
samples, and keeps each sweep's configuration in place until the last unit has
taken it. Otherwise the edge is dropped and
``STATUS.sync_ignored`` is set. It is also dropped while BIST runs or
``CTRL.soft_reset`` is set. Sweeps are therefore at least 128 samples long
when they follow each other closely, and a pulse repeated within the lead of 96
cycles never starts a second sweep. If no pulse comes, the chip stops after the
sweep's last sample has been delivered and waits, with its datapath clocks
gated. The chain stops 128 cycles after the edge that captured the last sample
of the last sweep, unless a sweep is accepted within 126 cycles of that edge.
A sweep accepted while
the chain runs follows without a gap; one accepted later starts the chain
afresh.

Each sweep holds up to 8,192 samples. A ``SWEEP_LEN`` value of 0 or above
8,192 is stored as 8,192.

Output bus
----------

Each resampled pair goes out as two words on consecutive edges: word 0 is
channel A and word 1 is channel B, each a 16-bit two's complement value.
``out_valid`` is high for both words. ``out_frame`` is high with word 0 of the
first pair of each sweep. Between pairs, ``out_valid`` and ``out_frame`` are
low and ``out_data`` is 0. With ``CTRL.chan_b_en`` at 0, word 1 is 0.

``out_clk`` is ``adc_clk`` forwarded inverted through a fixed delay, so that its
rising edge falls near the middle of each word. A host captures
``out_data``, ``out_valid`` and ``out_frame`` on the rising edge of
``out_clk``.

Pairs wait in a 512-pair elastic buffer. A pair that arrives with the buffer
full is dropped and ``STATUS.overflow`` is set. With the buffer empty and the
bus idle, word 0 of a pair that the interpolators register at edge t is driven
from the output registers at edge t + 5. This fixed pass-through latency of 5
cycles is what a testbench subtracts to find the pin-to-interpolator latency at
the bus.

SPI
---

The SPI slave is mode 0: ``spi_sck`` idles low, the host changes ``spi_mosi``
and ``spi_cs_n`` on falling edges, and the chip samples ``spi_mosi`` on rising
edges. The chip changes ``spi_miso`` just after a rising edge, and the host
samples it on the next rising edge. Every frame starts with ``spi_cs_n``
falling and ends with it rising. Bits are sent most significant first.

.. table:: Frames

   ======  ===================================  ==========================================
   Frame   Bits from the host                   Bits from the chip
   ======  ===================================  ==========================================
   write   1 bit 0, 7-bit address, 32-bit data  none (``spi_miso`` stays 0)
   read    1 bit 1, 7-bit address, 40 bits      8 turnaround bits of 0, then 32-bit data
           of any value
   ======  ===================================  ==========================================

A write takes effect when its 40th bit has been sampled. A frame that ends
earlier is dropped, and one that runs longer ignores the extra bits. In a read
frame, data bit 31 is sampled by the host at rising edge 17 of the frame and
bit 0 at edge 48. Frames can follow each other with ``spi_cs_n`` high for one
SPI period.

A write reaches the register file, and a read request is served, 2 to 5
``adc_clk`` cycles after the ``spi_sck`` rising edge that samples the frame's
last command bit. Two frames never
overlap in the register file, so the order of SPI accesses is the order of
their frames.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. Addresses
not listed read 0 and ignore writes.

.. table:: Register map

   =======  ===============  ======  ==============  ===================================================
   Address  Name             Access  Reset           Contents
   =======  ===============  ======  ==============  ===================================================
   0x00     ``ID``           R       0x0FD20002      chip identifier; [3:0] layout revision
   0x01     ``CTRL``         RW      0x00000008      control bits (below)
   0x02     ``STATUS``       R/W1C   0               sticky status bits (below); write 1 to clear
   0x03     ``IRQ_MASK``     RW      0               [6:0] bit i enables ``STATUS`` bit i on ``irq``
   0x04     ``WINDOW``       RW      64              [7:0] window length W, 16 to 128
   0x05     ``GAIN``         RW      64              [8:0] corrector gain, 256 = 1.0
   0x06     ``GRID``         RW      0x100000        [23:0] grid step, LSB 2^-24 cycle of aux phase
   0x07     ``SWEEP_LEN``    RW      8192            [13:0] sweep length L in samples
   0x08     ``BANK_ADDR``    RW      0               [9:0] word address in the idle bank
   0x09     ``BANK_DATA``    R       --              idle bank word at ``BANK_ADDR``
   0x0A     ``BANK_INFO``    R       0x00000003      idle bank number, state and sweep count
   0x0B     ``BIST_RESULT``  R       0               BIST result per macro
   0x0C     ``SWEEP_COUNT``  R       0               accepted sweeps since reset, 32 bits
   =======  ===============  ======  ==============  ===================================================

``ID`` reads 0x0FD20002 on layout revision 2 (release 1.4). Releases 1.0 to 1.3
are layout revision 1 and read 0x0FD20001, and they have neither
``STATUS.drained`` nor ``IRQ_MASK[6]``: both read 0 there and ignore writes.

``WINDOW`` values below 16 are stored as 16 and above 128 as 128. ``GAIN``
values above 256 are stored as 256. The clamps act on the register field alone,
so bits above the field are ignored before clamping (writing 0x140 to
``WINDOW`` stores 64). Requests that reach the register file in the first 16
edges after ``rst_n`` rises are acknowledged without effect, and their reads
return 0. Setting ``CTRL.soft_reset`` also clears the sticky ``STATUS`` bits
and ``SWEEP_COUNT``.

.. table:: ``CTRL`` bits

   =====  ================  ============================================================
   Bit    Name              Function
   =====  ================  ============================================================
   0      ``soft_reset``    while 1, the datapath is held in reset (registers keep)
   1      ``bist_start``    write 1 to start BIST; reads 0
   2      ``bank_hold``     keep the idle bank out of the rotation from the next sweep
   3      ``chan_b_en``     channel B runs (1) or is stopped, its words sent as 0 (0)
   =====  ================  ============================================================

.. table:: ``STATUS`` bits

   =====  ==================  ====================================================================
   Bit    Name                Set when
   =====  ==================  ====================================================================
   0      ``overflow``        a pair was dropped because the elastic buffer was full
   1      ``sync_ignored``    a ``sweep_sync`` rising edge was dropped
   2      ``bist_done``       BIST finished
   3      ``bist_fail``       BIST finished and found a fault in some macro
   4      ``bist_refused``    ``bist_start`` was written while a sweep was pending or running
   5      ``no_step``         a sweep sample had neither a valid estimate nor a valid prior sweep
   6      ``drained``         ``active`` fell outside soft reset and BIST (layout revision 2)
   8      ``active``          (live, not sticky) a sweep is pending or running
   9      ``bist_busy``       (live, not sticky) BIST is running
   =====  ==================  ====================================================================

``active`` is high while any of these holds: a sweep start has been accepted
and its sample 0 has not yet entered the datapath, the datapath is running or
draining (until 126 cycles after the last sample of the last sweep was
captured), a ``sweep_sync`` rising edge is on its way to the accept decision
(the two cycles after it is first seen), or the output framer still holds a
pair or is sending one. So ``active`` low means that no sweep is pending or
running and the last pair has left ``out_data``.

``drained`` is set in the cycle after ``active`` falls, unless
``CTRL.soft_reset`` is 1 or BIST is running (``bist_busy``) in the cycle in
which ``active`` is first low. It is set after every sweep that the next one
does not follow without a gap, so at partial load it is set once per sweep, and
back-to-back sweeps set it only after the last. The host enables
``IRQ_MASK[6]`` when it ends a burst and then takes the interrupt as the sign
that the chip is idle, ready for BIST, an idle-bank read or a change of
configuration, instead of polling ``STATUS.active``. A soft reset that stops
a sweep does not set it, because ``CTRL.soft_reset`` is still 1 when ``active``
falls two cycles after the write. A ``sweep_sync`` edge that is dropped during
BIST or a soft reset raises ``active`` for two cycles, and its fall does not set
the bit either. Note that if BIST ends, or ``CTRL.soft_reset`` is cleared, in
the two cycles before such a fall, the bit is set although no sweep ran.

``irq`` is high while any of ``STATUS[6:0]`` is set with its ``IRQ_MASK`` bit.
It is loaded on every second ``adc_clk`` edge, so it follows a change of
``STATUS`` or ``IRQ_MASK`` one or two cycles later and holds every level for at
least two cycles. A bit that is cleared in the cycle after it was set gives
``irq`` a pulse of two cycles or none.

``BANK_DATA`` holds a segment's model word: bits [31:12] the 20-bit phase and
bits [11:0] the 12-bit rate residual. Each read of ``BANK_DATA`` advances
``BANK_ADDR`` by one, wrapping from 1,023 to 0. ``BANK_INFO`` holds the idle
bank's number in [1:0], its valid bit in [2], 1 in [3] while the hold is in
effect (cleared by ``rst_n`` and a soft reset, kept by BIST), the length of the sweep it holds in [17:4], and the low 14 bits of that
sweep's count in [31:18].

Corrector banks
---------------

Four banks rotate at each sweep start: the current bank (being written), the
previous and second previous (read for prediction), and the idle bank. At a
sweep start the idle bank becomes current, and the second previous bank
becomes idle once its last read has completed. With ``CTRL.bank_hold`` set at a
sweep start, the idle bank stays idle and the other three rotate among
themselves. Clearing the bit lets the held bank rotate again at the next sweep
start.

Only the idle bank is ever offered to SPI. The corrector takes a ``BANK_DATA``
request one cycle after the register file serves it. A request that the
corrector takes in the cycle that the banks rotate is served from the bank that
was idle before the rotation. Reading a whole bank takes about 2 ms
at 25 MHz, much longer than a sweep, so a host sets ``bank_hold``, waits for
the next sweep start to reach the corrector, reads the bank and ``BANK_INFO``,
and clears the bit. ``SWEEP_COUNT`` advances when a sweep is accepted, and the
banks rotate when that sweep's sample 0 reaches the corrector about 200 cycles
later, so a host should wait at least 2.5 us after it sees the count change.
During BIST, ``BANK_DATA`` reads 0. A ``BANK_DATA`` read that the corrector
does not answer within 12 cycles returns 0.

Memory BIST
-----------

Writing ``CTRL.bist_start`` with no sweep pending or running starts March C- on
all seven macros. It takes about 10,300 cycles. When it ends,
``STATUS.bist_done`` is set, ``STATUS.bist_fail`` is set if any macro failed,
and ``BIST_RESULT`` holds a fail bit for each macro: bit 0 ``hist_ram``, bit 1
``align_ram``, bit 2 ``obuf_ram`` and bits 3 to 6 ``bank_ram[0]`` to
``bank_ram[3]``, with bit 8 set once a run has finished. BIST overwrites every
macro and clears the bank valid bits. A ``bist_start`` while a sweep is pending
or running is refused and sets ``STATUS.bist_refused``. A ``bist_start`` written while
``CTRL.soft_reset`` is set is accepted and runs once the soft reset is
released.

Where requests meet
-------------------

.. table:: Simultaneous requests

   ================================================  ========================================================
   Case                                              Outcome
   ================================================  ========================================================
   SPI read of the idle bank taken by the corrector  served from the bank that was idle before the rotation
   in the rotation cycle
   SPI write to ``WINDOW``, ``GAIN``, ``GRID``,      takes effect from the next accepted sweep; the running
   ``SWEEP_LEN`` or ``chan_b_en`` in mid-sweep       and the pending sweep keep their values
   new W at a sweep accepted while the chain runs    the first samples of the new sweep (the estimator
                                                     section gives how many) have no valid estimate and
                                                     are driven by the prediction alone
   elastic buffer full                               the arriving pair is dropped, ``overflow`` set
   elastic buffer empty                              bus idle, ``out_valid`` low
   ``bist_start`` while a sweep runs or is pending   refused, ``bist_refused`` set
   ``sweep_sync`` during BIST or soft reset          dropped, ``sync_ignored`` set
   ``sweep_sync`` within a pending lead, or before   dropped, ``sync_ignored`` set
   sample 32 of the running sweep
   ``sweep_sync`` missing                            sweep ends after L samples, datapath stops
   ``SWEEP_LEN`` above 8,192                         stored as 8,192
   SPI write and ``STATUS`` set in the same cycle    the set wins for that bit
   two ``STATUS`` bits set in the same cycle         both are set
   ``drained`` set and a write of 1 to it, or a      the set wins, ``drained`` reads 1
   soft reset write, in the same cycle
   ``active`` falls during a soft reset              ``drained`` is not set
   ``active`` falls while BIST runs (a dropped       ``drained`` is not set
   ``sweep_sync`` edge)
   ``sweep_sync`` edge seen before ``active``        ``active`` stays high, and ``drained`` is set only
   falls                                             after that sweep
   ``CTRL.soft_reset`` set while BIST runs           the run completes, ``bist_done`` and ``BIST_RESULT``
                                                     are set
   ================================================  ========================================================

Reset behaviour
---------------

After ``rst_n`` rises, the chip accepts ``sweep_sync`` and SPI frames from
the 16th edge on. A ``sweep_sync`` that is already high when the reset ends
counts as a rising edge. ``rst_n`` must be low for at least 16 edges, and ``spi_cs_n``
must be high from ``rst_n`` falling until one SPI period after it rises. The
first two sweeps after any reset have no valid prior sweep in full: a segment
with no valid prior is predicted as zero and driven by its estimate alone
(gain taken as 1.0), and one with one valid prior uses that one alone.
