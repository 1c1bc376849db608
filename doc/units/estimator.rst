Estimator
=========

``lsq_estimator`` fits a quadratic to the unwrapped aux phase over a sliding
window of W samples and delivers, for every sample, the instantaneous
frequency and the chirp rate of the laser sweep. W is programmable from 16 to
128. The window is centred 63.5 samples behind the newest phase step for every
W, so the latency is the same for every setting. The phase steps of the last
few hundred samples are kept in ``hist_ram``, and the fit is updated each cycle
from the sample that enters the window and the one that leaves it. This page
gives the arithmetic bit by bit, the pipeline, the memory schedule and the
restart rules. The Python model ``model.lsq_estimator`` follows it sample by
sample and is bit-exact with the RTL.

A sample is at the estimator's inputs for one cycle. Edges are counted from
the edge that ends that cycle, so edge 1 of a sample is the edge that takes it
into the first register stage. The estimate of sample m is registered at edge
74 of sample m, together with the markers of sample m.

Ports
-----

.. table:: ``lsq_estimator`` ports

   =================  =====  =====  ===============================================================
   Port               Dir    Width  Function
   =================  =====  =====  ===============================================================
   ``clk``            in     1      gated ``adc_clk`` of the estimator
   ``rst_n``          in     1      asynchronous reset, active low
   ``srst``           in     1      synchronous clear, from ``CTRL.soft_reset``
   ``phase_step``     in     16     wrapped phase step, two's complement, LSB 2^-16 cycle
   ``in_m_*``         in     4      markers of the input sample
   ``window_0/1``     in     8      window entries, 16 to 128
   ``hist_a_*``       out    --     port A of ``hist_ram``: ``men``, ``wen``, ``ren``, ``addr`` [7:0],
                                    ``din`` [31:0]
   ``hist_a_dout``    in     32     port A read word
   ``hist_b_*``       out    --     port B of ``hist_ram``: ``men``, ``ren``, ``addr`` [7:0]
   ``hist_b_dout``    in     32     port B read word
   ``est_freq``       out    24     frequency F at sample m + 0.5, two's complement, LSB 2^-24
                                    cycle per sample
   ``est_rate``       out    16     chirp rate R, two's complement, LSB 2^-28 cycle per sample
                                    squared
   ``est_valid``      out    1      F and R come from a window of real samples
   ``out_m_*``        out    4      markers of the output sample
   =================  =====  =====  ===============================================================

When ``est_valid`` is 0, F and R carry whatever the pipeline holds and must be
ignored. They are still bit-exact with the model.

Window
------

Ages are counted back from the newest phase step, which has age 0. The estimate
of sample m is formed in the cycle in which sample m + 64 is the newest step.
The window holds the W samples of ages e to e + W - 1, where

   e = 64 - floor(W / 2).

The sample of age e enters the window in that cycle and the one of age e + W
leaves it. For even W the window's centre is at age 63.5, which is sample
m + 0.5. For odd W it is at age 64, which is sample m, and the frequency is
moved to m + 0.5 by half the fitted rate (see Normalisation). The oldest sample
of the window of sample m is therefore m - ceil(W / 2) + 1.

.. table:: Ages at the ends of the range

   =====  ===============  ===============  ==================
   W      entering age e   leaving age      entering step from
   =====  ===============  ===============  ==================
   16     56               72               ``hist_ram``
   17     56               73               ``hist_ram``
   120    4                124              ``hist_ram``
   122    3                125              flip-flops
   127    1                128              flip-flops
   128    0                128              flip-flops
   =====  ===============  ===============  ==================

Fit
---

Each read stream rebuilds its own unwrapped phase by accumulating the steps it
reads: a for the entering stream and b for the leaving one, both modulo 2^23.
Their difference D = a - b is the phase across the window. It is at most
W x 2^15 in magnitude, so 23 bits hold it exactly although a and b wrap.

Let psi_d be the phase of the window sample at offset d from the entering
sample (d = 0 to W - 1, older samples have larger d) minus the phase of the
entering sample. The estimator keeps three sums of these relative phases.

.. table:: Sliding sums

   ========  ==========================================================  =====
   Sum       Definition                                                  Bits
   ========  ==========================================================  =====
   S0        6 x sum of psi_d                                            32
   S1        6 x sum of (2d - W + 1) psi_d                               37
   S2        sum of (6d^2 - 6(W - 1)d + (W - 1)(W - 2)) psi_d            40
   ========  ==========================================================  =====

S1 is the numerator of the fitted slope and S2 that of the fitted curvature.
Both are unchanged by a constant added to the phase, which is why relative
phases suffice. When the window moves by one sample, with D and the entering
step p taken after the move,

   S0' = S0 + 6D - 6W p

   S1' = S1 + 2 S0 + 6(W + 1) D - 12W p

   S2' = S2 + S1 + S0 + (W + 1)(W + 2) D - 6W p

The three increments are formed in a pipeline ahead of the sums, so each
one-cycle loop holds only an adder (two, three and four operands). The widths
in the table are the largest values that any sequence of legal phase steps can
give at any W, worked out exactly by the model's ``extremes`` function. Every
sum therefore holds its true value, and no error can build up. The increments
are 27, 33 and 38 bits wide, and 6W p is 26 bits wide.

The fitted quantities follow from the sums.

   F = -S1 x 2^8 / (W (W^2 - 1))   (LSB 2^-24, at the window centre)

   R = S2 x 60 x 2^12 / (W (W^2 - 1)(W^2 - 4))   (LSB 2^-28)

Normalisation
-------------

The division by the window's constants is a multiplication by a scale from a
table. S1 is shifted right by ``freq_shift`` to a 27-bit operand X, and the
operand 2X + 1 is multiplied by the 26-bit ``freq_scale``. The appended 1 puts
the operand in the middle of the truncated range, so the truncation error is
centred on zero. S2 is shifted right by ``rate_shift``, limited to 22 bits, and
multiplied as 2X + 1 by the 18-bit ``rate_scale``. The rate shift is the
largest that keeps the LSB of 2X + 1 at or below 1/8 of the rate LSB.

.. table:: Scaling

   ========  ======  ========  =========================================================
   Output    Scale   Product   Rounding
   ========  ======  ========  =========================================================
   F         2^28    53 bits   add 2^27, keep bits [52:28], saturate to 24 bits
   R         2^20    50 bits   add 2^19, keep bits [41:20], saturate to 16 bits
   ========  ======  ========  =========================================================

For odd W the rate product, shifted left by 3, is added to the frequency
product before rounding. This adds R / 2 in frequency units and moves the
frequency from age 64 to age 63.5. The rate operand saturates, so the move is
exact while the rate is below 2^18 LSB (2^-10 cycle per sample squared, eight
times the range of ``est_rate``). Beyond that the move stops between 2^18 and
2^19 LSB, depending on W. Both outputs saturate instead of wrapping. F reaches
the 24-bit limit only for phase steps near half a cycle per sample. R saturates
at 2^-13 cycle per sample squared, which a small window on a noisy signal can
reach.

Before the final rounding the frequency is within 0.383 LSB of the exact fit
and the rate, while it is in range, within 0.302 LSB. The outputs are thus
within 0.883 and 0.802 LSB of the exact least-squares values, that is, one of
the two nearest representable values. The bounds are computed for every W
from the table by the model's ``error_bounds`` function.

Window table
------------

``rtl/lsq_norm_table.sv`` holds, for every W from 16 to 128, the two shifts,
the two scales and the factor (W + 1)(W + 2). It is generated by
``python3 -m model.lsq_estimator table`` from the same Python table that the
model uses, and says so in its header. The unit test fails if the committed file
differs from the generator's output. A window outside 16 to 128 reads zeros.

.. table:: Table fields

   ===============  =====  =====================================================
   Field            Bits   Value
   ===============  =====  =====================================================
   ``freq_shift``   4      smallest shift that fits S1 into 27 bits (1 to 10)
   ``freq_scale``   26     round(-2^8 / (W (W^2 - 1)) x 2^(freq_shift + 27))
   ``rate_shift``   4      0 to 15, see Normalisation
   ``rate_scale``   18     round(60 x 2^12 / (W (W^2 - 1)(W^2 - 4)) x 2^(rate_shift + 19))
   ``curve``        16     (W + 1)(W + 2)
   ===============  =====  =====================================================

Pipeline
--------

Edges in the table are those of sample m. At edge 65 the window's newest sample,
m + 64, enters the first register stage. The products are radix-4 Booth
multipliers (``lsq_multiplier``) whose partial products are reduced to two rows
in one cycle and added in the next.

.. table:: Pipeline of the estimate of sample m

   =====  ======  =======================================================================
   Edge   Stage   Work
   =====  ======  =======================================================================
   65     0       newest step and markers registered, entering and leaving steps selected
   66     1       stream phases a and b accumulated
   67     2       D = a - b, partial products of 6W p
   68     3       6W p added, partial products of 6(W + 1) D and (W + 1)(W + 2) D
   69     4       increments of S0, S1, S2
   70     5       sums updated
   71     6       S1 and S2 shifted to their operands
   72     7       partial products of the two scales
   73     8       sums of the products, odd-W move, rounding
   74     9       saturation, outputs registered
   =====  ======  =======================================================================

The markers travel in a 73-stage shift register and the output register, and
``est_valid`` travels with the data from stage 0.

A logic-only timing check of the flat netlist (yosys with Kogge-Stone adders,
OpenSTA at the slow corner, 10 ns clock, 0.3 ns uncertainty, ideal clock and no
wires) gave a worst slack of +0.68 ns, on the S2 loop. The clear of the sums on
a restart drives 109 flip-flops from one register and is not yet buffered in
that check.

History memory
--------------

``hist_ram`` stores two phase steps a word, the even sample of a pair in bits
[15:0] and the odd one in bits [31:16]. A 9-bit sample count, reset to -1 so
that the first sample after reset is number 0, gives the pairing and the
address (count / 2 modulo 256).

.. table:: ``hist_ram`` schedule

   ========  =============  =================================================================
   Port      Cycles         Access
   ========  =============  =================================================================
   A write   odd count      the pair ending with the newest step, from the first two registers
   A read    even count     the entering stream's next word, when e is 4 or more
   B read    every other    the leaving stream's next word
   ========  =============  =================================================================

A word written at edge k can be read from edge k + 1 and arrives one cycle
later, so a step is readable from age 4 on. The four newest steps (ages 0 to 3)
are kept in flip-flops, and the entering stream takes them from there when e is
below 4, that is for W from 122 to 128. For odd e the entering stream needs the
second step of a word one cycle after port A has moved on, so bits [31:16] of
the read word are held for one cycle. Port B serves any parity, so the leaving
stream needs no such register. All port controls are registered.

Restart
-------

A restart clears the sums and both stream phases. The entering stream then
takes zeros until it may use real history, and the leaving stream takes zeros
until it reaches the first sample the entering stream took. The window thus
starts full of zero phases, which the real samples replace one by one. The
entering stream also takes zeros for the first two cycles of every restart,
because port A needs two cycles to move its reads to a new entering age. The
window's constants are loaded into each pipeline stage as the restart reaches
it, so estimates already in the pipeline keep their own W.

.. table:: Restart causes

   =========================  ============================  =============================  =============
   Cause                      Restart cycle                 History starts at              W taken from
   =========================  ============================  =============================  =============
   ``m_restart`` on sample r  newest sample r + 1           sample r + 1                   entry of r's tag
   ``rst_n`` or ``srst``      first sample after the reset  that sample                    ``window_0``
   new W at a sweep start f   newest sample f + 64          unchanged                      entry of f's tag
   =========================  ============================  =============================  =============

The restart sample's own phase step is not used, because it refers to a phase
from before the chain stopped. A new W is taken when a sample with ``m_first``
reaches the input. If it differs from the W in use, the restart follows when
the estimate of that sample is formed, so every estimate of the old sweep keeps
the old W and every estimate of the new sweep uses the new one.

The first sample that the entering stream takes after a restart in cycle s is
F = max(h, s + 2 - e), where h is the first history sample. The estimate of
sample m is valid when its whole window lies at or after F, that is when

   m >= F + ceil(W / 2) - 1.

The rule gives the following cases.

* A sweep that starts the chain has 88 samples of lead after its restart
  sample. Its sample 0 is valid at every W, with at least 22 samples to spare
  (W = 128).
* After a W change at a sweep start f, samples 0 to K - 1 of the new sweep have
  ``est_valid`` = 0, with K = W + 1 for the new W. No sample of the old sweep
  loses its estimate. The estimates are then driven by the prediction alone,
  as the interface document states.
* A restart marker on sample r makes the estimates of samples r - 63 onwards
  invalid. The chain stops at least 98 samples after a sweep's last sample, so
  in operation these are samples after the sweep.

After ``srst`` the marker line is not cleared. Its stages are trusted again
only once they have been refilled, so no stale marker leaves the unit.

Verification
------------

``python3 tests/unit/estimator/run.py`` runs the model's self-test, compares
the committed table with its generator, lints the RTL with ``verilator
--lint-only -Wall``, and runs the testbench ``tb_estimator`` on a list of
cases. Each case compares every output of every cycle with the model, bit for
bit, including invalid estimates and the markers. It also checks that outputs
before sample 0 are invalid with zero markers, that port A never reads and
writes together and that port B never reads two cycles running. The memory is
either the stand-in ``ram_2p256x32_stub``, which follows the wrapper's timing
and starts full of noise, or the project's ``ram_2p256x32`` wrapper around the
kit's macro model. Four-state runs under Icarus check that no control output is
unknown after reset.

.. table:: Unit test cases

   ==================================  ===================================================================
   Case                                Content
   ==================================  ===================================================================
   window W chirp                      W = 16, 17, 63, 64, 118, 120, 122, 127, 128, chain start, one sweep
                                       of 600 samples, every sweep sample valid
   window W full-scale                 W = 16, 17, 127, 128 with random steps over the whole 16-bit range
   restart in the middle               stop and new start with a new W, clock pauses, a restart marker
                                       while running
   window change, back-to-back         11 sweeps of 280 samples with W = 32, 127, 118, 17, 64, 121, 128,
                                       16, 16, 122, 63, invalid samples exactly 0 to W after each change
   soft reset in mid-sweep             ``srst`` during a sweep, then a new start
   kit memory                          four of the cases above on the kit's macro model
   four-state                          two of the cases above under Icarus
   ==================================  ===================================================================

.. table:: Results

   ================================================  ===============================================
   Check                                             Result
   ================================================  ===============================================
   unit test                                         28 passed, 0 failed
   one bit of ``freq_scale`` flipped for W = 64      3 cases failed (every case that uses W = 64)
   model against a floating-point fit                worst 0.63 LSB (F), 0.63 LSB (R)
   ``verilator --lint-only -Wall``                   clean, no waivers
   cell count, yosys on the typical library          13,332 cells, 1,416 of them flip-flops
   ================================================  ===============================================

The cell count comes from ``tests/unit/estimator/cell_count.tcl`` (flat
``synth`` and ``abc`` on ``sg13g2_stdcell_typ_1p20V_25C``). About 5,000 cells
are in the two scale multipliers, 3,300 in the three stream multipliers and 900
in the window table.

Not covered here are a gate-level simulation, timing with placement and wires,
and restarts closer together than the nine pipeline stages. For the last case
the model follows the RTL's per-stage loading of the constants, but no test
exercises it.
