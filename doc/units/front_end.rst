Front end
=========

The front end turns the auxiliary interferometer samples into the phase step
that the estimator fits. ``adc_capture`` registers the three ADC buses at their
pads and carries them across the core. ``afe_hilbert`` removes the offset of
the aux sample and forms the analytic signal with a 31-tap Hilbert filter.
``afe_cordic`` measures the phase of that signal with a vectoring CORDIC and
delivers the wrapped phase difference between consecutive samples. This page
gives the arithmetic bit by bit, the pipelines and the restart behaviour. The
Python model ``model.afe`` follows it sample by sample.

A sample is at a unit's inputs for one cycle. Edges are counted from the edge
that ends that cycle, so edge 1 of a sample is the edge that takes it into the
unit's first register stage. A unit with latency L registers its output for
the sample at edge L.

Ports
-----

.. table:: ``adc_capture`` ports

   ==============  =====  =====  ======================================================
   Port            Dir    Width  Function
   ==============  =====  =====  ======================================================
   ``clk``         in     1      gated ``adc_clk`` of the front end
   ``rst_n``       in     1      asynchronous reset, active low
   ``aux_pin``     in     10     aux ADC bus at the pads, offset binary
   ``a_pin``       in     12     channel A bus at the pads, offset binary
   ``b_pin``       in     12     channel B bus at the pads, offset binary
   ``aux_sample``  out    10     aux sample after two register stages
   ``a_sample``    out    12     channel A sample after two register stages
   ``b_sample``    out    12     channel B sample after two register stages
   ==============  =====  =====  ======================================================

.. table:: ``afe_hilbert`` and ``afe_cordic`` ports

   ================  ==========  =====  ===================================================
   Port              Unit        Width  Function
   ================  ==========  =====  ===================================================
   ``clk``           both        1      gated ``adc_clk`` of the front end
   ``rst_n``         both        1      asynchronous reset, active low
   ``srst``          both        1      synchronous clear, from ``CTRL.soft_reset``
   ``aux_sample``    Hilbert in  10     aux sample, offset binary
   ``hil_i``         Hilbert     16     I, two's complement (out of the Hilbert filter,
                                        into the CORDIC)
   ``hil_q``         Hilbert     16     Q, two's complement (out of the Hilbert filter,
                                        into the CORDIC)
   ``phase_step``    CORDIC out  16     wrapped phase step, two's complement,
                                        LSB 2^-16 cycle
   ``in_m_*``        both in     4      markers of the input sample
   ``out_m_*``       both out    4      markers of the output sample
   ================  ==========  =====  ===================================================

Capture
-------

Each bus is registered at its pads (``aux_pad``, ``a_pad``, ``b_pad``) and
again in a transport stage (``aux_sample``, ``a_sample``, ``b_sample``), so a
pin value captured at edge n leaves the unit after edge n + 1. The capture
registers take ``rst_n`` and reset to mid-scale (0x200 and 0x800), which is a
zero sample in offset binary. The model passes every sample unchanged.

Hilbert filter
--------------

The 10-bit aux sample becomes two's complement by subtracting 512, which
inverts its MSB:

.. code-block:: text

   x[n] = aux[n] - 512                           -512 .. 511

Q is the output of a 31-tap antisymmetric FIR centred on sample n. Its taps
at odd offsets k = 1, 3, ..., 15 are c_k / 2^12 and -c_k / 2^12, the centre and
the even taps are 0. Each pair is subtracted first, older minus newer, so eight
constant multiplies remain:

.. code-block:: text

   d_k  = x[n - k] - x[n + k]                    11 bits
   acc  = sum of c_k d_k over k = 1, 3, ..., 15  24 bits
   Q[n] = floor((acc + 128) / 256)               16 bits
   I[n] = 16 x[n]                                16 bits

I is the centre sample, delayed to match Q and scaled by 16, which is exactly
Q's gain at a quarter of the sample rate. Q is rounded half up. Its largest
magnitude, for a full-scale input pattern matched to the coefficient signs, is
16,832, so neither output can overflow.

.. table:: Hilbert coefficients

   ======  ======  =======================
   Offset  c_k     Signed digits
   ======  ======  =======================
   1       2,582   2^11 + 2^9 + 2^5 - 2^3 - 2^1
   3       794     2^10 - 2^8 + 2^5 - 2^3 + 2^1
   5       404     2^9 - 2^7 + 2^4 + 2^2
   7       223     2^8 - 2^5 - 2^0
   9       120     2^7 - 2^3
   11      59      2^6 - 2^2 - 2^0
   13      24      2^5 - 2^3
   15      6       2^2 + 2^1
   ======  ======  =======================

The coefficients are the ideal Hilbert taps 2 / (pi k) under a Kaiser window
with beta = 5 over the 31 taps, w(k) = I0(5 sqrt(1 - (k/15)^2)) / I0(5). They
are scaled so that the gain 2 sum(h_k sin(2 pi f k)) is exactly 1 at f = 0.25,
multiplied by 2^12 and rounded. The model's self-test repeats the derivation
and compares it with the table. With the rounded taps, Q's gain stays within
0.5 % of I's from 0.054 to 0.446 cycle per sample and within 0.1 % from 0.121
to 0.379. A gain error e gives a phase ripple of about e / 2 radians at twice
the aux frequency, which the estimator's fit averages.

Restart
~~~~~~~

The filter reads its history once for each output, when sample n + 13 is at its
inputs. At that moment, every history sample older than the latest restart
(the latest sample with ``m_restart`` up to and including n + 13) reads as 0.
Sample n + 15 is read two cycles later and is never masked, because no
restart at n + 14 or n + 15 applies to output n. The rule therefore is:

   For output n, a sample m counts as 0 when m < r, where r is the latest
   restart at or before sample n + 13.

Outputs from sample r - 13 on never depend on samples before a restart r. The
outputs for samples r - 15 to r - 1 still leave the filter after the restart,
because the pipeline was frozen with them inside. They lie outside every sweep,
and the rule above makes them deterministic. A counter of the samples since the
restart, saturating at 28, decides which history entries are valid. ``rst_n``
and ``srst`` clear it and the marker pipeline. The data registers take no
reset.

Pipeline
~~~~~~~~

The latency from aux sample n at the inputs to its I and Q at the outputs is
18 cycles: the group delay of 15 and three register stages after sample n + 15
arrives. The markers of sample n are delayed by the same 18 cycles.

.. table:: Hilbert pipeline

   ====  ===================  ===========================================================
   Edge  Stage                Work
   ====  ===================  ===========================================================
   1     history              sample n enters the 28-entry history, ages 1 to 28
   14    pairs                with sample n + 13 at the inputs: d_1 .. d_13, masked
                              x[n - 15] and x[n]
   15    products             c_k d_k for k = 1 .. 13 and 6 x[n - 15]
   16    partial sums         k = 1 .. 7, and k = 9 .. 15 with the rounding constant 128
   17    sum, newest sample   acc without the newest term, 6 x[n + 15] from the history
   18    output               Q = (sum - 6 x[n + 15]) / 256, I = 16 x[n],
                              ``out_m_*``
   ====  ===================  ===========================================================

CORDIC
------

The vectoring CORDIC rotates (I, Q) onto the positive x axis and adds up the
angles it turned through. x and y are 20 bits wide with two guard bits. The
angle is 20 bits in units of 2^-20 cycle and wraps modulo one cycle. No gain
correction is needed, because only the angle is used.

The left half-plane is folded first:

.. code-block:: text

   x_0, y_0, a_0 = 4 I, 4 Q, 8                   if I >= 0
                 = -4 I, -4 Q, 2^19 + 8          if I < 0

The start angle 8 is half an output LSB, so that truncating the final angle
to 16 bits rounds it. Then 16 iterations with shifts i = 0 to 15 turn the
vector, two in each stage. With s_i = +1 when y >= 0 and -1 otherwise, and >>
an arithmetic shift, iteration i is

.. code-block:: text

   x' = x + s_i (y >> i)
   y' = y - s_i (x >> i)
   a' = a + s_i t_i                               t_i = round(atan(2^-i) / 2 pi * 2^20)

Within a stage, the second iteration (shift j = i + 1) shifts the stage's
input words instead of the first iteration's results, and both of its
directions are formed at once. The sign of y after the first iteration picks
one:

.. code-block:: text

   s_j  = sign of (y - s_i (x >> i))
   x''  = x + s_i (y >> i) + s_j (y >> j) - s_i s_j (x >> (i + j))
   y''  = y - s_i (x >> i) - s_j (x >> j) - s_i s_j (y >> (i + j))
   a''  = a + s_i t_i + s_j t_j

In exact arithmetic this equals two plain iterations. Only the truncation of
the shifted words differs, by less than 1 LSB of the 20-bit word for each
term. It leaves a four-operand sum and a multiplexer between two registers
instead of two adders in a row.

.. table:: Arctangent table (units of 2^-20 cycle)

   ======  ========  ======  ========  ======  ========  ======  ========
   i       t_i       i       t_i       i       t_i       i       t_i
   ======  ========  ======  ========  ======  ========  ======  ========
   0       131,072   4       10,417    8       652       12      41
   1       77,376    5       5,213     9       326       13      20
   2       40,884    6       2,607     10      163       14      10
   3       20,753    7       1,304     11      81        15      5
   ======  ========  ======  ========  ======  ========  ======  ========

x stays below 305,250, within 20 bits. y shrinks with the residual angle, so
each stage forms it at a reduced width. After stage s the residual angle is at
most R = sum of atan(2^-j) over j = 2s + 2 .. 15, plus atan(2^-15), and ``|y|`` is
at most 305,250 sin(R), plus the truncation of a few LSB per stage. y after the
first iteration of a stage is bounded by a larger angle but stays within that
stage's width. The model raises an error when any width is exceeded, and its
self-test and the unit test cover the full 16-bit input range.

.. table:: Widths of y

   =====  ======  ================  ====================
   Stage  Width   Bound on ``|y|``  Largest ``|y|`` in test
   =====  ======  ================  ====================
   0      19      131,072 (fold)    131,072
   1      19      144,799           131,072
   2      17      38,029            31,627
   3      15      9,537             9,232
   4      13      2,385             2,372
   5      11      596               589
   6      9       149               148
   7      8       37                38
   =====  ======  ================  ====================

The last column is printed by the model's self-test over 60,000 inputs (the
corners, random words and two full-scale circles). The width of stage 7 keeps
room for about 35 LSB of accumulated truncation on top of the bound.

The phase is the top 16 bits of the final angle, in units of 2^-16 cycle. The
phase step is the difference of consecutive phases, wrapped to 16 bits:

.. code-block:: text

   phase[n]      = a_16[19:4]
   phase_step[n] = phase[n] - phase[n - 1]       modulo 2^16, two's complement
                 = 0                             on a sample with m_restart

phase[n - 1] is the phase of the sample processed just before, also across a
closed clock gate. Only ``m_restart`` breaks the chain. The step is formed from
the untruncated angle minus 16 phase[n - 1], which gives the same bits because
the subtracted value has no fraction.

Against the exact angle of its input, the phase is within 4 LSB for input
magnitudes of 4,000 and more and within 2.3 LSB from 8,000 (worst 3.94 and
2.24 LSB over every input that the Hilbert filter can produce, run
``accuracy_search``). Its RMS error is 0.8 LSB at a magnitude of 4,800 (an aux
amplitude of 300 ADC LSB). This is well below the phase noise
that the 10-bit aux sample brings.

Pipeline
~~~~~~~~

The latency from I and Q of sample n at the inputs to its phase step at the
output is 10 cycles. The markers of sample n are delayed by the same count.

.. table:: CORDIC pipeline

   ======  =============  ==========================================================
   Edge    Stage          Work
   ======  =============  ==========================================================
   1       fold           x_0, y_0, half-plane bit
   2 .. 9  stage 0 .. 7   iterations 2s and 2s + 1, their two direction bits
   3 .. 9  angle          angle of stage s - 1 added one edge after its directions
   10      phase step     last stage's angle, phase[n], ``phase_step``, ``out_m_*``
   ======  =============  ==========================================================

The angle is added one stage behind the direction bits, so the late second
direction never feeds an adder in its own cycle. The last stage's angle is
added in the phase-step stage, together with the subtraction of phase[n - 1].

Size and timing
---------------

The figures below come from ``python3 tests/unit/front_end/synth.py``, which
synthesizes each module alone. Cell counts use the plain yosys script with the
typical library. The timing run maps the module as the flow does (Kogge-Stone
carries, ABC speed script), buffers it in OpenROAD and times it at the slow
corner with an ideal clock, before placement. The slack is an estimate and
leaves out wires, clock skew and uncertainty.

.. table:: Trial synthesis

   ===============  ======  ======  =========  ==============  ========================
   Module           Cells   Flops   Area um2   Slack (ns)      Cells on worst path
   ===============  ======  ======  =========  ==============  ========================
   ``adc_capture``  77      68      3,386      9.57            0, register to register
   ``afe_hilbert``  3,013   721     58,837     5.71            22, 8 of them buffers
   ``afe_cordic``   6,361   455     83,498     3.17            36, 15 of them buffers
   ===============  ======  ======  =========  ==============  ========================

The worst CORDIC path runs from the sign of y through its fanout tree, the
direction compare and a candidate sum to the x or y register of the next stage
(6.6 ns).

Verification
------------

The unit test in ``tests/unit/front_end`` runs the model's self-test, lints
each module with ``verilator --lint-only -Wall``, and then runs capture,
Hilbert filter and CORDIC in a chain against ``model.afe``. A second CORDIC
beside the chain takes random I and Q over the full 16-bit range, including
the corners. The testbench gates the clock as the root gate does and compares
``hil_i``, ``hil_q``, ``phase_step`` and all markers in every cycle. Run it
with ``python3 tests/unit/front_end/run.py``. The vectors are generated from
the model into ``build/unit_front_end``.

.. table:: Unit test cases

   ===================  ===================================================================
   Case                 Content
   ===================  ===================================================================
   ``chirp_restart``    4,000 samples of a noisy chirp from 0.05 to 0.40 cycle per sample,
                        gate closed for 40 cycles and a restart at sample 2,000
   ``restart_spacing``  restarts 1, 2, 5, 12 to 16, 29 and 30 samples apart, with and
                        without a pause, random full-scale samples, the largest-Q pattern
                        and its mirror, short pauses every 97 samples
   ``soft_reset``       ``srst`` for three cycles in mid-stream, then a restart
   ===================  ===================================================================

In ``soft_reset`` the markers are compared in every cycle and the data is not
compared within 32 samples of the soft reset, because ``srst`` clears the
history count, which the model leaves out. Changing the coefficient 794 to 790
makes all three cases fail (7,358, 2,307 and 2,104 mismatches).
