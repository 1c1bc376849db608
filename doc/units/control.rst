Control units
=============

Three units run without a sweep and control the rest of the chip. ``spi_slave``
receives the SPI frames on ``spi_sck`` and passes each one to ``reg_file`` as a
toggled request. ``reg_file`` holds the registers and the status bits on the
ungated ``adc_clk`` trunk. ``sweep_ctrl`` watches ``sweep_sync``, decides which
rising edges start a sweep, marks every sample with its sweep markers, keeps
the two configuration entries and drives the enables of the datapath root
gates. The frame formats and the register map are given in the interface
document (sections SPI and Registers). This page gives the cycle-level
behaviour that you need to verify the units and to connect them.

Times are counted in ``adc_clk`` edges. Sample n is the sample that the pad
registers of ``adc_capture`` capture at edge n.

Sweep control
-------------

Normal operation
~~~~~~~~~~~~~~~~

``sweep_sync`` passes through a ``sync_2ff`` synchronizer and a rising-edge
detector. Let edge k be the edge at which the first synchronizer flop first
captures the pin high. The edge is registered at k + 2, and the decision to
accept or drop it is taken at edge k + 3.

.. table:: Start of a sweep from a stopped chain

   ========  ====================================================================
   Edge      Event
   ========  ====================================================================
   k         first synchronizer flop captures ``sweep_sync`` high
   k + 2     rising edge registered
   k + 3     edge accepted, ``sweep_count``, tag and configuration entry written,
             ``chain_en`` set
   k + 4     root gate enable register set (in ``clk_rst``)
   k + 5     first edge that reaches the datapath
   k + 8     restart sample captured at the pads
   k + 9     ``cap_m_restart`` high, with that sample at the transport register
   k + 96    sample 0 of the sweep captured at the pads
   k + 97    ``cap_m_first`` and ``cap_m_in`` high, with sample 0
   ========  ====================================================================

The markers of sample n are registered twice inside ``sweep_ctrl``, at edge n
and at edge n + 1, so they leave on ``cap_m_*`` exactly beside the transport
register of ``adc_capture``. Samples 0 to L - 1 of the sweep carry ``m_in``.
The sweep ends after L samples, where L is the value of ``SWEEP_LEN`` at the
decision edge. A sweep accepted while another one runs ends the running sweep
one sample before its own sample 0, so the two follow without a gap.

Every sample carries a tag. A sample inside a sweep carries the tag of its
sweep. A sample outside a sweep carries the tag of the most recently accepted
sweep, counting sweeps accepted at the sample's own capture edge. The tag of a
sweep is bit 0 of ``sweep_count`` after its acceptance, so the first sweep
after a reset has tag 1.

Acceptance
~~~~~~~~~~

A rising edge is accepted only if all of the following hold at its decision
edge k + 3:

* ``srst`` is low,
* ``bist_busy`` is low,
* no sweep was accepted, since the last reset, from an edge k' with
  k - k' < 128.

The last rule covers both cases of the interface document. A pending sweep
has its sample 0 at k' + 96, and sample 32 of the previous sweep is captured
at k' + 128. Sweeps that interrupt each other are therefore at least 128
samples long. Note that the rule holds even when the previous sweep was
shorter than 32 samples and has already ended. The configuration entry of a
sweep is rewritten by the next sweep but one, so the spacing keeps it in place
for at least 163 edges after its sample 0 is captured. That is longer than the
117-cycle path from the pads to the interpolator outputs at ``TAPS`` = 4.

A dropped edge produces a one-cycle ``sync_ignored`` pulse after edge k + 3.
Edges are detected, and dropped edges reported, also during ``srst`` and BIST.

Stop and restart
~~~~~~~~~~~~~~~~

``chain_en`` is a register. It is high from the decision edge of an accepted
sweep until 126 edges after the capture of the last sample of the last sweep,
and while ``srst`` is high. The enable register in ``clk_rst`` adds one stage,
so the datapath sees edge t only if ``chain_en`` was high after edge t - 2.

.. table:: Stop after the last sweep (last sample captured at edge e)

   =========  ============================================================
   Edge       Event
   =========  ============================================================
   e + 126    ``chain_en`` falls, unless a sweep is decided at this edge
   e + 127    last edge that reaches the datapath
   e + 128    first edge held back by the root gates
   =========  ============================================================

A sweep decided at edge k + 3 <= e + 126 (k <= e + 123) keeps the chain running
and gets no restart marker. A sweep decided later finds the chain stopped, so
it sets ``chain_en`` again and marks sample k + 8 with ``m_restart``. The
first sweep accepted after ``rst_n`` or ``srst`` is always a restart. The restart sample is
outside any sweep and leaves 88 samples of lead before sample 0.

``chain_en`` stays high during ``srst`` so that the synchronous clear reaches
every datapath register. It falls at the first edge after ``srst`` clears,
unless a sweep is accepted at that edge.

``chan_b_run`` follows the same rules as ``chain_en``, but only for sweeps
whose configuration has ``chan_b_en`` set. It is high from the decision edge
of such a sweep until 126 edges after the capture of its last sample, and
while ``srst`` is high. Channel B therefore runs through the whole lead of a
sweep that uses it and until that sweep's last sample has left the
interpolator.

Configuration entries
~~~~~~~~~~~~~~~~~~~~~

At the decision edge of an accepted sweep, the live values of ``WINDOW``,
``GAIN``, ``GRID``, ``SWEEP_LEN`` and ``CTRL.chan_b_en`` are copied into the
entry of the sweep's tag. The other entry is left as it is. The entries drive
``window_0`` to ``chan_b_1`` directly from their registers. They are cleared
by ``rst_n`` and kept by ``srst``. ``SWEEP_LEN`` is kept inside the unit as
L - 1 in 13 bits, so a value of 0 ends the sweep after 8,192 samples.

Soft reset and BIST
~~~~~~~~~~~~~~~~~~~

At every edge that sees ``srst`` high, ``sweep_ctrl`` drops the running sweep
and any pending one, clears ``sweep_count`` (the tag returns to 0) and the
128-cycle spacing, and marks the sample of that edge with all markers at 0.
A sweep accepted just before ``srst`` rose is dropped in the same way.

``active`` tells the register file that the datapath or its memories are in
use. It is combinational and is high while a sweep is pending or running,
until ``chain_en`` falls, while ``chain_busy`` is high, and in the two cycles
before a decision edge. The last term closes the race between a ``sweep_sync``
edge and a ``CTRL.bist_start`` write. ``reg_file`` refuses a BIST start while
``active`` is high, and ``sweep_ctrl`` drops edges while ``bist_busy`` is
high. This holds provided that ``mbist`` raises ``bist_busy`` at the first edge
after the ``bist_start`` pulse.

After ``rst_n`` the synchronizer output and the edge detector start from 0, so
a ``sweep_sync`` that is already high at the first edge after reset release is
taken as a rising edge at that edge.

Ports
~~~~~

.. table:: ``sweep_ctrl`` ports

   ===================================  =====  =====================================================
   Port                                 Dir    Function
   ===================================  =====  =====================================================
   ``clk``, ``rst_n``                   in     ungated ``adc_clk`` trunk, synchronized reset
   ``srst``                             in     ``CTRL.soft_reset``
   ``sweep_sync``                       in     pin, synchronized inside
   ``bist_busy``, ``chain_busy``        in     BIST running, output framer not empty
   ``reg_window`` to ``reg_chan_b_en``  in     live register values from ``reg_file``
   ``cap_m_*``                          out    markers beside the ``adc_capture`` outputs
   ``window_0`` to ``chan_b_1``         out    configuration entries 0 and 1
   ``chain_en``, ``chan_b_run``         out    root gate enables, registered
   ``active``                           out    datapath in use (combinational)
   ``sync_ignored``                     out    pulse, an edge was dropped
   ``sweep_count``                      out    sweeps accepted since the last reset
   ===================================  =====  =====================================================

Sweep schedule model
~~~~~~~~~~~~~~~~~~~~

The Python model ``model.sweep_ctrl`` gives the same schedule sample by sample.
You pass it the sync edges k, the register values and their change edges, and
the ``srst``, ``bist_busy`` and ``chain_busy`` levels. It returns the markers of
every sample, the sweeps with their configuration, the dropped edges and the
outputs above for every edge. Its module text describes the call. Run
``python3 -m model.sweep_ctrl`` for its self-test.

SPI slave
---------

``spi_slave`` is clocked by ``spi_sck`` and works in SPI mode 0. Its frame
logic (the bit counter and the read shift register) is cleared asynchronously
while ``spi_cs_n`` is high or ``rst_n`` is low, and is released when
``spi_cs_n`` falls. The release is timed as recovery against the first rising
edge of the frame, half an SPI period later, so bit 0 of the frame is never
lost. The request registers (``req_toggle``, ``req_rnw``, ``req_addr``,
``req_wdata``) are cleared only by ``rst_n``, because the register file may
still be reading them after ``spi_cs_n`` has risen.

.. table:: Frame timing (rising edges of ``spi_sck``, counted from 1 in each frame)

   ==========  ==================================================================
   Edge        Action
   ==========  ==================================================================
   1           read/write bit sampled
   2 to 8      address bits 6 to 0 sampled
   8           read frame: ``req_toggle`` toggles with ``req_rnw`` = 1
   9 to 40     write frame: data bits 31 to 0 sampled
   16          read frame: read data loaded into the shift register if the
               acknowledgement has crossed back, else the word stays 0
   16 to 47    read frame: ``spi_miso`` launched, bit 31 after edge 16 and bit 0
               after edge 47
   17 to 48    read frame: host samples bits 31 to 0
   40          write frame: ``req_toggle`` toggles with ``req_addr`` and ``req_wdata``
   ==========  ==================================================================

The address is shifted only while ``spi_cs_n`` is low, so traffic for other
slaves on a shared ``spi_sck`` leaves it alone. The write data is shifted only
in write frames. Both are held from their request until the next frame
shifts them. A frame that ends before its request edge leaves no request. A
read frame that ends after edge 8 is still a read, so a ``BANK_DATA`` read
cut at that point advances ``BANK_ADDR``. Extra bits after edge 40 are
ignored, and ``spi_miso`` is 0 after bit 0 of a read and in write frames.

The acknowledgement passes through a ``sync_2ff`` on ``spi_sck``, reset by
``rst_sync_n``. It has crossed back when it equals ``req_toggle``. The load at
edge 16 uses the value that the first synchronizer flop captured at edge 14,
240 ns after the request edge at 25 MHz. With one ``adc_clk`` period of
``set_max_delay`` on each crossing, the request is served at most 41 ns after
edge 8, and the slowest answer (the ``BANK_DATA`` time-out below) leaves the
register file 120 ns later. The acknowledgement therefore reaches the
synchronizer at most 171 ns after edge 8, about 70 ns before it is needed.

.. table:: ``spi_slave`` ports

   ==========================  =====  ==========================================================
   Port                        Dir    Function
   ==========================  =====  ==========================================================
   ``sck``                     in     ``spi_sck``, or ``adc_clk`` in ``test_mode``
   ``rst_n``                   in     chip reset pin, asynchronous
   ``rst_sync_n``              in     ``rst_n`` released on ``spi_sck``, ack synchronizer only
   ``cs_n``, ``mosi``          in     SPI pins
   ``miso``                    out    SPI data out, from a rising-edge register
   ``req_toggle``              out    toggles once per request
   ``req_rnw``, ``req_addr``   out    request kind and address
   ``req_wdata``               out    write data
   ``ack_toggle``              in     from ``reg_file``, toggles once per request served
   ``ack_rdata``               in     read data, stable from the ``ack_toggle`` change on
   ==========================  =====  ==========================================================

Register file
-------------

Requests
~~~~~~~~

``req_toggle`` passes through a ``sync_2ff`` on ``adc_clk``. If its first flop
captures a new level at edge r, the request is served at edge r + 2. A write
updates its register at that edge. A read loads ``ack_rdata`` at that edge,
and ``ack_toggle`` toggles with it. A write toggles ``ack_toggle`` as well, so
the two toggles always agree once a request has been served.

A ``BANK_DATA`` read raises ``spi_rd_req`` for one cycle after edge r + 2, with
``spi_rd_addr`` = ``BANK_ADDR``. The answer is taken at the first of the edges
r + 3 to r + 14 that sees ``spi_rd_ack``. If none does, the read returns 0 at
edge r + 14. The time-out keeps the SPI frame in step when the corrector
cannot answer, for example during a soft reset. In the core, the request
reaches the corrector through one register in ``clk_rst`` and the answer is
seen at edge r + 8. ``BANK_ADDR`` advances by one, from 1,023 to 0, at the end
of every ``BANK_DATA`` read, including one that timed out. During BIST a
``BANK_DATA`` read returns 0 at edge r + 2 without a request to the corrector.

Requests served at edges 1 to 16 after the release of ``rst_n`` are ignored.
They are acknowledged with ``ack_rdata`` at 0 and change no register.

Register behaviour
~~~~~~~~~~~~~~~~~~

The clamps work on the register's own field, since unused bits ignore
writes. ``WINDOW`` takes bits [7:0] (0 to 15 stored as 16, 129 to 255 as 128).
``GAIN`` takes bits [8:0] (257 to 511 stored as 256). ``SWEEP_LEN`` takes bits
[13:0] (0 and 8,193 to 16,383 stored as 8,192). A write of 0x140 to ``WINDOW``
therefore stores 64.

.. table:: Status and control behaviour

   ===============================  ===================================================================
   Event                            Effect
   ===============================  ===================================================================
   status pulse at edge t           ``STATUS`` bit set at edge t + 1
   ``bist_done`` pulse              ``bist_done`` set, ``bist_fail`` set if ``bist_fail`` is high,
                                    ``BIST_RESULT`` loaded with ``bist_result`` and bit 8
   ``STATUS`` write                 bits written 1 are cleared, unless set in the same cycle
   ``CTRL`` write with bit 0 at 1   sticky ``STATUS`` bits cleared (same rule), ``soft_reset`` set
   ``CTRL`` write with bit 1 at 1   ``bist_start`` pulse, or ``bist_refused`` set if ``active`` is
                                    high, or nothing while ``bist_busy`` is high
   ``STATUS`` bit or mask change    ``irq`` follows at the next even edge after reset release, one
                                    or two cycles later
   ===============================  ===================================================================

``soft_reset`` drives ``srst`` of every datapath unit and of ``sweep_ctrl``.
The register file itself keeps every register through it, including
``BANK_ADDR`` and ``BIST_RESULT``. ``SWEEP_COUNT`` reads the count of
``sweep_ctrl``, which the soft reset clears.

.. table:: ``reg_file`` ports

   ===============================================  =====  =================================================
   Port                                             Dir    Function
   ===============================================  =====  =================================================
   ``clk``, ``rst_n``                               in     ungated ``adc_clk`` trunk, synchronized reset
   ``req_toggle``, ``req_rnw``, ``req_addr``,       in     request from ``spi_slave``
   ``req_wdata``
   ``ack_toggle``, ``ack_rdata``                    out    acknowledgement and read data
   ``overflow``, ``sync_ignored``, ``no_step``,     in     status pulses
   ``bist_done``
   ``bist_fail``, ``bist_result``                   in     BIST outcome, taken with ``bist_done``
   ``bist_busy``, ``active``                        in     live status
   ``sweep_count``, ``bank_info``                   in     read-only registers
   ``spi_rd_req``, ``spi_rd_addr``                  out    idle-bank read request to the corrector
   ``spi_rd_data``, ``spi_rd_ack``                  in     its answer
   ``reg_window`` to ``reg_chan_b_en``              out    live register values
   ``bank_hold``, ``soft_reset``                    out    ``CTRL`` bits
   ``bist_start``                                   out    pulse
   ``irq``                                          out    interrupt, loaded on every second edge
   ===============================================  =====  =================================================

Verification
------------

Run the unit tests from the repository root with
``python3 tests/unit/control/run.py``. The script lints the three modules with
``verilator --lint-only -Wall``, builds three Verilator testbenches under
``build/unit_control``, runs them and ends with a line of passed and failed
tests. A stand-in for ``sync_2ff`` in the test folder replaces the real
wrapper. Use ``--only TEXT`` to run the tests whose name contains TEXT, and
``--rtl FOLDER`` to test another copy of the RTL.

Run ``make irq-proof`` to prove with SymbiYosys that ``irq`` of
``reg_file`` never changes at two edges in a row after reset, whatever its
inputs do. The proof is a bounded check over 32 cycles from reset and a
k-induction of depth 4, and two covers show that ``irq`` can still rise and
fall. The target fails when a task fails or ``sby`` cannot run.

The ``sweep_ctrl`` testbench replays a stimulus of one line per cycle and
writes one line of outputs per edge. The script compares every output at
every edge with the schedule model. It also checks the trace against the
timing rules above without the model: sample 0 at k + 96, the restart sample
at k + 8 with the root gates open from k + 5, 128 edges of clock after every
sweep sample, ``chain_en`` falling 126 edges after the last sample, and no two
sweeps closer than 128 samples.

.. table:: Unit test results

   =================  =====  ===============================================================
   Testbench          Tests  Coverage
   =================  =====  ===============================================================
   lint and model     4      ``-Wall`` lint of each module, model self-test
   ``tb_sweep_ctrl``  18     start timing, early, late, repeated and missing edges, the
                             128-edge spacing, lengths 1 to 8,192, back-to-back sweeps of
                             8,192 samples, BIST, soft reset, chip reset, configuration
                             entries, pulse shapes, three random runs of 150,000 cycles
   ``tb_reg_file``    14     reset values, every register, clamps, W1C, set against clear,
                             BIST start and refusal, ``irq`` timing at both phases, a set
                             and a clear one cycle apart, soft reset, ``BANK_DATA`` latency
                             and time-out, a request at each edge from 0 to 23 after reset
                             release, ``irq`` levels of at least two cycles over the run
   ``tb_spi``         12     first frame after ``rst_n``, frames one period apart, cut and
                             long frames, 26 clock phases, ``rst_n`` at each cycle of a read
                             and of a write crossing, soft reset
   total              48     48 passed, 0 failed (run ``irq_proof``)
   =================  =====  ===============================================================

The suite was run once on each of four planted faults, each in a copy of the
RTL under ``build/unit_control``. Every fault was found.

.. table:: Planted faults

   ===============  =============================================  ==========================
   Module           Fault                                          Result
   ===============  =============================================  ==========================
   ``sweep_ctrl``   sample 0 one edge early (``AGE_START`` 91)     18 of 46 tests fail
   ``sweep_ctrl``   chain taken as stopped one edge early          1 of 46 tests fails
   ``reg_file``     clear wins over set in ``STATUS``              1 of 46 tests fails
   ``spi_slave``    read data loaded one edge late                 12 of 46 tests fail
   ===============  =============================================  ==========================

The following is not covered here. Metastability is not modelled, since the
stand-in synchronizer resolves every capture at once. Scan mode, with the SPI
frame logic on ``adc_clk``, is left to the chip testbench. The chip-level
timing of ``cap_m_*`` against ``adc_capture`` is checked only through the
cycle numbers above.

Size
----

The figures below come from a plain Yosys synthesis with the slow-corner
Liberty file, without scan or clock gating. Run it with
``yosys -c tests/unit/control/cell_count.tcl``. Enable flip-flops appear as a
flip-flop and a ``mux2``, most of which clock gating will remove. The longest
path has 15 cells, in ``sweep_ctrl`` from ``bist_busy`` through the acceptance
decision and the ``sweep_count`` incrementer. A static timing check of such a
netlist with OpenSTA at 10 ns, without wires or buffering, gave a worst
arrival of 5.3 ns. Most of it is the acceptance net, which drives 69 loads
before buffering.

.. table:: Cell counts

   ==============  ===========  =====  =====================
   Module          Flip-flops   Cells  Area (um2)
   ==============  ===========  =====  =====================
   ``spi_slave``   81           180    5,521
   ``reg_file``    137          654    11,706
   ``sweep_ctrl``  193          628    14,379
   total           411          1,462  31,606
   ==============  ===========  =====  =====================
