Infrastructure
==============

The infrastructure holds the chip together around the datapath units. The SRAM
wrappers give the units plain memory ports with registered read data. ``mbist``
runs March C- on all seven macros through their BIST ports. ``clk_rst`` builds
the ``adc_clk`` trunk, the root clock gates, the reset synchronizers and the
forwarded bus clock. ``test_ctrl`` holds the scan output multiplexers.
``ofdr_core`` connects every unit, and ``ofdr_chip`` places the core inside the
79-pad ring. The compile order of all RTL files is kept in ``rtl/files.f``.

Memory wrappers
---------------

Each wrapper instantiates one kit macro as ``u_macro``. ``A_DLY`` and ``B_DLY``
are tied to 1 and every bit mask to all ones, as the macro datasheets require.
Port B of a two-port macro is used for reads only, so ``B_WEN`` is tied to 0.
All clock pins of the macro, ``BIST_CLK`` included, take the wrapper's own
clock, which is a root gate of its own in ``clk_rst``.

A read issued at edge k (``men`` and ``ren`` high before edge k) gives its word
on ``dout`` after edge k + 1. The word comes from a register placed at the
macro pins, which loads only when a read completes, so ``dout`` is stable until
the next read completes. A word written at edge k can be read at edge k + 1 or
later. A write uses ``men`` and ``wen`` high with ``ren`` low. The read
registers clear to 0 on ``rst_n``.

.. table:: ``ram_2p256x32`` and ``ram_2p512x32`` ports (A is 8 bits for 256 words, 9 for 512)

   ==============  =====  =====  ==========================================================
   Port            Dir    Width  Function
   ==============  =====  =====  ==========================================================
   ``clk``         in     1      gated ``adc_clk`` of the macro
   ``rst_n``       in     1      asynchronous reset, active low
   ``a_men``       in     1      port A select
   ``a_wen``       in     1      port A write
   ``a_ren``       in     1      port A read
   ``a_addr``      in     A      port A address
   ``a_din``       in     32     port A write data
   ``a_dout``      out    32     port A read data, registered
   ``b_men``       in     1      port B select
   ``b_ren``       in     1      port B read
   ``b_addr``      in     A      port B address
   ``b_dout``      out    32     port B read data, registered
   ``bist_hold``   in     1      blocks the functional selects while BIST owns the macro
   ``bist_en``     in     1      macro ``A_BIST_EN`` and ``B_BIST_EN``
   ``bist_a_men``  in     1      BIST select, port A
   ``bist_b_men``  in     1      BIST select, port B
   ``bist_wen``    in     1      BIST write (port A only)
   ``bist_ren``    in     1      BIST read
   ``bist_addr``   in     A      BIST address
   ``bist_data``   in     1      BIST data background bit, written to all 32 bits
   ``bist_fail``   out    1      a BIST read two edges earlier did not match
   ==============  =====  =====  ==========================================================

``ram_1p1024x32`` has the same ports for its single port without the ``a_``
prefix (``men``, ``wen``, ``ren``, ``addr``, ``din``, ``dout``) and a single
``bist_men``.

Each wrapper checks its own BIST reads. It keeps the background bit of each
read for two cycles and compares it with the read register in the cycle after
the word arrives, so ``bist_fail`` is high at edge k + 2 for a failing read
issued at edge k. The compare stays at the macro and only one bit per macro
travels to ``mbist``.

Memory BIST
-----------

A ``bist_start`` pulse from the register file starts a run. ``busy`` rises at
the edge that samples the pulse and stays high until ``done``. A start while
``busy`` is high is ignored. The run first waits until the datapath has left the
macros: ``chain_en`` and the framer's ``busy`` low and no idle-bank read
pending. It then requests the macro clocks, enters BIST, runs the March
elements on all seven macros in parallel and leaves BIST.

.. table:: March C- elements

   =======  =========  ================  ========================  ==================
   Element  Order      Operations        Cycles per address        Read port (2P)
   =======  =========  ================  ========================  ==================
   0        up         w0                1                         none
   1        up         r0, w1            2                         B
   2        up         r1, w0            2                         B
   3        down       r0, w1            2                         A
   4        down       r1, w0            2                         A
   5        up         r0                1                         B
   =======  =========  ================  ========================  ==================

The data background is solid: 0 writes and expects 0x00000000 in every word,
1 writes and expects 0xFFFFFFFF. Writes always go through port A. On the
two-port macros the ascending read elements use port B and the descending ones
port A, so both read paths and both address decoders see every word. The
single-port banks read through their only port. Faults between bits of the same
word are not targeted by a solid background.

One 10-bit address counter serves every macro. ``mbist`` decodes a select for
each depth, so the 256-word macros are accessed only while the address is below
256 and the 512-word buffer below 512. Every macro therefore sees exactly 10
operations per word (5 writes and 5 reads), and a run takes 10 x 1,024 cycles
plus the overhead below.

The macros need two cycles without an access on each side of a change of
``BIST_EN``, and a stopped unit can leave its select high. ``mbist`` therefore
raises ``hold`` together with the clock request, which blocks every functional
select at the wrappers, and drops it only after the macro clocks have stopped.

.. table:: BIST sequence (edges counted from the start of each step)

   ===================  ==========================================================
   Step                 Action
   ===================  ==========================================================
   start                ``busy`` set at the edge that samples ``bist_start``
   quiesce              wait for the datapath to leave the macros
   enter, edge 0        clock request and ``hold`` set
   enter, edge 3        ``bist_en`` set
   enter, edge 6        March starts
   March                10,240 cycles
   leave, edge 5        ``bist_en`` cleared, ``bist_clear`` pulse to the corrector
   leave, edge 7        clock request cleared
   leave, edge 9        ``hold`` and ``busy`` cleared, ``done`` pulse
   ===================  ==========================================================

From an idle datapath, ``STATUS.bist_done`` is set 10,258 edges after the edge
that serves the ``CTRL`` write that starts the run (103 us at 100 MHz), and
``bist_busy`` reads 1 from the edge after that one.

.. table:: ``mbist`` results

   ==============  ========================================================================
   Output          Meaning
   ==============  ========================================================================
   ``busy``        a run is pending or in progress
   ``done``        one-cycle pulse at the end of a run
   ``fail``        some macro failed in the last run, valid with ``done`` and held
   ``result``      fail bit per macro: 0 ``hist_ram``, 1 ``align_ram``, 2 ``obuf_ram``,
                   3 to 6 ``bank_ram[0]`` to ``bank_ram[3]``; cleared at the next start
   ``clear``       one-cycle pulse that clears the corrector's bank valid bits
   ==============  ========================================================================

``mbist`` runs on the ungated trunk. A wrapper's compare result reaches it three
edges after the macro access, so it collects results until the sixth edge of
the leave step.

Clocks and resets
-----------------

``adc_clk`` from its pad is the ungated trunk (``clk`` in ``ofdr_core``). Each
root gate is a ``root_gate``: an enable register on the trunk, placed beside a
``clk_gate`` built on the kit's ``sg13g2_slgcp_1``. The gate's test enable is
``scan_en``. If the gate's ``en_next`` is first high in the cycle before edge t,
the enable register is set at edge t and the first gated edge is t + 1. If
``en_next`` falls in the cycle before edge u, edge u is the last gated edge.

.. table:: Root gates

   ==================================  ======================  ===================================================
   Gate instance                       Clock                   Enabled by
   ==================================  ======================  ===================================================
   ``u_gate_front``                    ``gclk_front``          ``chain_en`` or soft reset (``adc_capture``,
                                                               ``afe_hilbert``, ``afe_cordic``)
   ``u_gate_estimator``                ``gclk_estimator``      ``chain_en`` or soft reset
   ``u_gate_corrector``                ``gclk_corrector``      ``chain_en``, soft reset, BIST or an idle-bank read
   ``u_gate_generator``                ``gclk_generator``      ``chain_en`` or soft reset
   ``u_gate_align``                    ``gclk_align``          ``chain_en`` or soft reset
   ``u_gate_interp_a``                 ``gclk_interp_a``       ``chain_en`` or soft reset
   ``u_gate_interp_b``                 ``gclk_interp_b``       ``chan_b_run`` or soft reset
   ``u_gate_framer``                   ``gclk_framer``         ``chain_en``, soft reset or framer ``busy``
   ``u_gate_hist_ram``                 ``gclk_hist_ram``       estimator enable or BIST
   ``gen_bank[i].u_gate_bank_ram``     ``gclk_bank_ram[i]``    corrector enable
   ``u_gate_align_ram``                ``gclk_align_ram``      alignment enable or BIST
   ``u_gate_obuf_ram``                 ``gclk_obuf_ram``       framer enable or BIST
   ==================================  ======================  ===================================================

Soft reset opens every unit gate, because ``srst`` is a synchronous clear and
would otherwise not reach a stopped unit. The four bank gates all open for an
idle-bank read, since only the corrector knows which bank is idle. The
``adc_capture`` pad registers share the front end gate, so they are still
captured from the first gated edge, eight edges before the restart sample.

An idle-bank read request from the register file opens the corrector gate, and
a pending flag keeps it open until the corrector's ``spi_rd_ack``. The gate
passes its first edge two edges after the request, so ``clk_rst`` delays the
request by one register (``corrector_rd_req``) to make it visible on that edge.
The pending flag clears on soft reset.

``rst_n`` asynchronously clears every control, status and valid register. The
datapath's data registers and the memories take no reset. Its release is
synchronized by a ``sync_2ff`` on the trunk (``adc_rst_n``, used by every
``adc_clk`` register with a reset) and by one on the SPI clock (``spi_rst_n``,
used only by the acknowledge synchronizer of ``spi_slave``). ``spi_slave`` takes the raw
``rst_n`` for its frame logic. In ``test_mode`` both synchronizers are bypassed
and ``rst_n`` drives the resets directly. The SPI clock is ``spi_sck``, or
``adc_clk`` in ``test_mode``, through ``clk_mux2`` on the kit's
``sg13g2_mux2_2``.

``out_clk`` is the trunk inverted by ``sg13g2_inv_1`` and delayed by a chain of
``sg13g2_dlygate4sd3_1`` cells (``out_clk_delay``). The number of delay cells is
the parameter ``OUT_CLK_DELAY_CELLS`` of ``ofdr_chip`` (default 6, about
0.54 ns each at the slow corner and 0.23 ns at the fast one) and is set by
the layout flow. Four cells left the output bus 0.087 ns short at the slow
corner and 0.325 ns short at the fast one after the clock tree (run
``route_cts``, First clock tree and global route record); six leave an
estimated 1.0 ns of setup and 0.3 ns of hold at the slow corner. The last
trim is made on the routed database by changing the delay cells' size.

Test control
------------

``test_ctrl`` drives ``out_data[7:0]``. Each bit passes through a kept
``sg13g2_mux2_1`` (``gen_chain[i].u_scan_mux``) that selects the bus bit while
``test_mode`` is 0 and the chain output while it is 1. The chain input of each
mux is a kept ``sg13g2_tielo`` (``gen_chain[i].u_chain_tie``). The scan stitching
script connects the last flip-flop of chain i to ``A1`` of mux i in its place.
The chains enter on ``adc_a_data[7:0]``, which needs nothing in the RTL.

Chip top and pads
-----------------

``ofdr_chip`` has the ports of the interface document and two parameters,
``TAPS`` (interpolator length, default 3) and ``OUT_CLK_DELAY_CELLS``. Inputs
use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``. The supply pads are
kept with ``(* keep *)`` and have no signal pins. Their supply pins are joined
by the layout flow's global connections. A signal pad is named
``u_pad_<port>`` or ``u_pad_<port>_<bit>`` (``u_pad_adc_a_data_3``), and a
supply pad ``u_pad_<supply>_<side><n>`` (``u_pad_vdd_s1``). Buses run from
the most significant bit in the order given.

.. table:: Pad order (west and east from top to bottom, north and south from west to east)

   =====  ====  ==========================================================================
   Side   Pads  Instances in order
   =====  ====  ==========================================================================
   west   27    ``u_pad_adc_clk``, ``u_pad_adc_a_data_11`` to ``_0``, ``u_pad_vdd_w0``,
                ``u_pad_vss_w0``, ``u_pad_adc_b_data_11`` to ``_0``
   north  16    ``u_pad_adc_aux_data_9`` to ``_0``, ``u_pad_vdd_n0``, ``u_pad_vss_n0``,
                ``u_pad_spi_sck``, ``u_pad_spi_cs_n``, ``u_pad_spi_mosi``, ``u_pad_spi_miso``
   east   25    ``u_pad_vdd_e0``, ``u_pad_vss_e0``, ``u_pad_iovdd_e0``, ``u_pad_iovss_e0``,
                ``u_pad_out_data_15`` to ``_8``, ``u_pad_out_clk``, ``u_pad_out_valid``,
                ``u_pad_out_frame``, ``u_pad_iovdd_e1``, ``u_pad_iovss_e1``,
                ``u_pad_out_data_7`` to ``_0``
   south  11    ``u_pad_rst_n``, ``u_pad_sweep_sync``, ``u_pad_vdd_s0``, ``u_pad_vss_s0``,
                ``u_pad_iovdd_s0``, ``u_pad_iovss_s0``, ``u_pad_vdd_s1``, ``u_pad_vss_s1``,
                ``u_pad_irq``, ``u_pad_scan_en``, ``u_pad_test_mode``
   =====  ====  ==========================================================================

The core is ``u_core``. Its macro wrappers are ``u_hist_ram``,
``u_bank_ram0`` to ``u_bank_ram3``, ``u_align_ram`` and ``u_obuf_ram``, each
with its macro as ``u_macro``. The interpolators are ``u_interp_a`` and
``u_interp_b``. The banks read on every selected cycle that is not a write,
and port A of ``align_ram`` and ``obuf_ram`` never reads in functional use.

Verification
------------

You run the unit tests with ``python3 tests/unit/infra/run.py``. They lint the
infrastructure modules with Verilator (``-Wall``) and simulate them in Icarus
against the kit's functional SRAM models. Kit standard cells and pads are
replaced by behavioural stand-ins in the test folder. The script prints each
result and ends with the pass and fail counts.

.. table:: Unit tests

   ========================  ========================================================================
   Bench                     Checks
   ========================  ========================================================================
   lint                      every infrastructure module clean under ``-Wall``
   ``tb_clk_rst``            reset release two edges after ``rst_n``, asynchronous assertion, gate
                             timing and enables of every gate class, idle-bank read window, scan
                             enable, inverted ``out_clk``, ``test_mode`` bypass and SPI clock mux
   ``tb_ram`` (3 wrappers)   reset value, fill and read back on both ports, read in the cycle after a
                             write, 3,000 cycles of random traffic with read data held between reads,
                             ``bist_hold`` blocking functional accesses
   ``tb_ram`` with error     the read check reports a failure when its expectation is corrupted
   ``tb_mbist``              wait for the datapath, pass on good macros, exact operation counts per
                             macro, no functional access reaching a stopped macro, duration, start
                             ignored while busy, one stuck-at fault in each macro in turn found in
                             exactly its result bit, results cleared on restart, wait for a bank
                             read, functional access after BIST, ``BIST_EN`` switching rule
   ========================  ========================================================================

All 59 checks pass. The kit models ignore ``A_DLY`` and ``B_DLY`` and have no
timing, so the read timing at the macro pins is left to static timing. Port B
writes and faults between bits of one word are not exercised.
