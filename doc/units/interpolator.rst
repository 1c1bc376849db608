Alignment delay and interpolators
=================================

The two main channels are delayed in ``align_delay`` until the resampling
generator has placed their instants, and are then interpolated by two copies of
``farrow_interp``, one for channel A and one for channel B. Each interpolator
evaluates a Lagrange polynomial through ``TAPS`` main samples at the position
m + mu that the generator asks for, and registers a 16-bit result with
``y_ok``. Both copies receive the same instant stream, and the framer takes
``y_ok``, ``y_first`` and ``y_tag`` from copy A.

Times are counted in ``adc_clk`` cycles. A value registered at edge t is
present during cycle t. Cycle c below is the cycle in which the instant of
sample m (``inst``, ``inst_first``, ``inst_frac``) is present at the
interpolator inputs.

Ports
-----

.. table:: ``align_delay`` ports

   ==================  ===  =====  ===========================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ===========================================================
   ``clk``             in   1      gated ``adc_clk`` of the unit
   ``rst_n``           in   1      asynchronous clear of the address counter
   ``srst``            in   1      soft reset, clears the address counter
   ``a_sample``        in   12     channel A from ``adc_capture``, offset binary
   ``b_sample``        in   12     channel B from ``adc_capture``, offset binary
   ``align_a_men``     out  1      tied to 1, write port select
   ``align_a_wen``     out  1      tied to 1, write every cycle
   ``align_a_addr``    out  8      write address, the counter
   ``align_a_din``     out  32     word written (format below)
   ``align_b_men``     out  1      tied to 1, read port select
   ``align_b_ren``     out  1      tied to 1, read every cycle
   ``align_b_addr``    out  8      read address, the counter less 103
   ``align_b_dout``    in   32     word from the wrapper register
   ``a_delayed``       out  12     channel A, 105 cycles late, offset binary
   ``b_delayed``       out  12     channel B, 105 cycles late, offset binary
   ==================  ===  =====  ===========================================================

.. table:: ``farrow_interp`` ports

   ==================  ===  =====  ===========================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ===========================================================
   ``clk``             in   1      gated ``adc_clk`` of the copy
   ``rst_n``           in   1      asynchronous clear of the flag pipeline
   ``srst``            in   1      soft reset, clears the flag pipeline
   ``x``               in   12     main sample from ``align_delay``, offset binary
   ``inst``            in   1      an instant falls in [m, m + 1)
   ``inst_first``      in   1      with ``inst``, the first instant of the sweep
   ``inst_frac``       in   12     mu, LSB 2^-12, 0 <= mu < 1
   ``in_m_tag``        in   1      configuration tag of sample m, with the instant
   ``in_m_*``          in   3      the other sample markers, not used
   ``y``               out  16     value at m + mu, two's complement, LSB 1/16 of an ADC LSB
   ``y_ok``            out  1      ``y`` carries a new result
   ``y_first``         out  1      with ``y_ok``, the first result of the sweep
   ``y_tag``           out  1      with ``y_ok``, ``in_m_tag`` of the instant
   ==================  ===  =====  ===========================================================

The parameter ``TAPS`` (3 to 6, default 4) sets the filter length. ``y`` is
loaded only with an instant and holds its value in between. ``in_m_tag`` is
delayed through the flag pipeline to ``y_tag``, so the framer can pick the
channel B setting of the sweep that the instant belongs to.

Alignment delay
---------------

Both channels share one word of ``align_ram``. The word is written every cycle
at the address of an 8-bit counter and read every cycle 103 addresses back.

.. table:: ``align_ram`` word

   ======  ============================================
   Bits    Contents
   ======  ============================================
   31:20   ``a_sample``
   19:8    ``b_sample``
   7:0     spare, written 0 and never read
   ======  ============================================

A sample present at ``a_sample`` in cycle E is written at edge E + 1. Its
address is read at edge E + 104, and the wrapper registers the word at edge
E + 105, so ``a_delayed`` shows the sample during cycle E + 105.

The count follows from the instant stream. The instant of sample m reaches the
interpolators 18 + 10 + 74 + 3 + 4 = 109 cycles after sample m left
``adc_capture``. The interpolator wants main sample m four cycles before its
instant, so the delay is 109 - 4 = 105 cycles, of which the read takes two.

The lead of four cycles is chosen for ``TAPS`` = 4. The newest tap is
m + 2, one cycle goes to the interpolator's input register and one to the
sub-filter register, so the highest-order sub-filter is ready in the cycle the
instant arrives. The count does not depend on ``TAPS``. At ``TAPS`` = 6 the
newest tap is m + 3, and the interpolator waits one cycle instead.

After a reset or a restart of the chain, ``a_delayed`` carries stale words for
105 cycles. These belong to samples from before the restart sample, and no
instant falls on them, because the lead of 88 samples before sample 0 is much
longer than the four taps before the instant.

Interpolator
------------

Filter
~~~~~~

The output for an instant on sample m with fraction mu is the Lagrange
polynomial through ``TAPS`` consecutive main samples, evaluated at m + mu.

.. table:: Taps

   ======  ================  ==========
   TAPS    Samples           Look-ahead
   ======  ================  ==========
   3       m - 1 to m + 1    1
   4       m - 1 to m + 2    2
   5       m - 2 to m + 2    2
   6       m - 2 to m + 3    3
   ======  ================  ==========

In Farrow form the polynomial is y(mu) = v_0 + v_1 mu + ... + v_T-1 mu^T-1,
where each v_p is a fixed FIR (the sub-filter) over the taps. The matrix C of
sub-filter coefficients is the inverse Vandermonde matrix of the tap offsets.
Its common denominator D makes N = D C an integer matrix. Row 0 of N is D at
tap m, so v_0 = x_m and needs no sub-filter.

.. table:: Scaled Farrow matrix N at ``TAPS`` = 4 (D = 6)

   =====  ======  ====  =====  ======
   Power  m - 1   m     m + 1  m + 2
   =====  ======  ====  =====  ======
   1      -2      -3    6      -1
   2      3       -6    3      0
   3      -1      3     -3     1
   =====  ======  ====  =====  ======

The other matrices come from the same construction. ``lagrange_matrix()`` in
the interpolator model derives them with exact fractions, and the RTL holds
them row by row in its ``coefficient`` function.

Arithmetic
~~~~~~~~~~

The sub-filters work on the exact integers u_p = sum N[p][k] x_k, so the only
division by D is carried by mu in the last Horner step. The samples x_k are
the main samples in two's complement (MSB inverted). mu is the 12-bit code of
``inst_frac``. Every right shift rounds down, and every sum is exact in its
width.

.. code-block:: text

   u_p   = sum over k of N[p][k] * x_k                       p = 1 .. T-1
   h     = u_T-1 * 2^G
   h     = u_p * 2^G + ((h * mu + 2^11) >> 12)              p = T-2 down to 1
   M     = (mu * K + 2^11) >> 12                             K = round(2^R / D)
   wide  = 16 * x_m + ((h * M + 2^(S-1)) >> S)               S = R + G - 4
   y     = wide limited to -32768 .. 32767

h is the Horner accumulator in units of 2^-G / D of an ADC LSB. M is mu / D
with R fraction bits. The result has four fraction bits, so a full-scale input
of -2048 to 2047 maps onto -32768 to 32752. Overshoot of the polynomial beyond
that range saturates. Rounding is to nearest, with halves rounded up, once in
each Horner step and once at the output.

G and R are set per ``TAPS`` so that the result stays within 0.75 LSB of the
exact rational polynomial, of which 0.5 LSB is the final rounding. The rules
are G = 7 - floor(log2 D) and R = 19 + ceil(log2 D). At mu = 0 the result is
exactly 16 x_m. The widths are the smallest that hold every value for
full-scale inputs and every mu code, with one LSB per rounding added.

.. table:: Settings and widths

   ====  ===  =====  ==  ==  =======  ==  ===========  =========  ===========  =========
   TAPS  D    u      G   R   K        S   h (bits)     Bound      Worst found  Wait
   ====  ===  =====  ==  ==  =======  ==  ===========  =========  ===========  =========
   3     2    14     6   20  524288   22  21           0.563 LSB  0.562 LSB    0
   4     6    16     5   22  699051   23  21           0.646 LSB  0.645 LSB    0
   5     24   18     3   24  699051   23  22           0.687 LSB  0.681 LSB    0
   6     120  21     1   26  559241   23  22           0.742 LSB  0.730 LSB    1
   ====  ===  =====  ==  ==  =======  ==  ===========  =========  ===========  =========

M is 20 bits wide and ``wide`` 17 bits at every setting. The bound adds, at
every mu code, the largest effect of the error of M on the largest Horner
value, the Horner roundings carried through M, and the final rounding. The
worst error found is the largest of a search at every mu code over
near-full-scale patterns, random patterns and their neighbourhoods (run
``accuracy_search``), so it is a search result, not a proof.

Pipeline
~~~~~~~~

Each Horner step takes two cycles. The first multiplies h by the two 6-bit
halves of mu (or the two 10-bit halves of M) into two registers, and the
second adds the two products, the next sub-filter and the rounding constant.
Each sub-filter is registered in the cycle before its step needs it, from the
tap line, which is a shift register of the main samples. The highest-order
sub-filter runs on every sample, because its inputs are needed before the
instant arrives. Every other register loads only when the instant flag of its
stage is set, and synthesis turns these enables into clock gates. Only the flag
pipeline has a reset.

.. table:: Pipeline at ``TAPS`` = 4

   =======  =================================================================
   Edge     Registered
   =======  =================================================================
   c        u_3 (taps m - 1 to m + 2)
   c + 1    h u_3 times the halves of mu, u_2
   c + 2    h after step 1
   c + 3    h times the halves of mu, u_1, mu times the halves of K
   c + 4    h after step 2, M
   c + 5    h times the halves of M
   c + 6    ``wide``
   c + 7    ``y``, ``y_ok``, ``y_first``, ``y_tag``
   =======  =================================================================

Latency
~~~~~~~

The latency is 2 TAPS - 1 cycles plus the wait, counted from the instant's
arrival to ``y``. It does not depend on the window W. The total from the ADC
pins adds the 1 cycle of capture and the 109 cycles of the aux path.

.. table:: Latency

   ====  ======================  ==========================
   TAPS  From the instant        From the pins (limit 128)
   ====  ======================  ==========================
   3     5                       115
   4     7                       117
   5     9                       119
   6     12                      122
   ====  ======================  ==========================

Channel B
~~~~~~~~~

Copy B runs on its own root gate, which ``sweep_ctrl`` closes while channel B
is off. A frozen copy holds stale samples and partial results. Its gate opens
at the acceptance of a sweep with channel B on, at least 93 cycles before
sample 0, and the tap line refills within 14 cycles, so the first instant of
that sweep uses fresh samples. Results that copy B finishes from the stale
pipeline fall on pairs whose word 1 the framer sends as 0.

Verification
------------

Run the tests from the repository root with

.. code-block:: text

   python3 tests/unit/interp/run.py

The script builds one Verilator testbench per ``TAPS`` value and two for the
framer under ``build/unit_interp``, prints each test as it finishes and ends
with a line of the form ``N passed, N failed``. Use ``--only TEXT`` to run the
tests whose names contain TEXT and ``--rtl DIR`` to test another copy of the
RTL. The SRAM wrappers are replaced by a behavioural stand-in in the test
folder, with the wrapper's read timing and a count of reads and writes of the
same address in one cycle, which must stay 0.

The interpolator testbench contains ``align_delay``, both interpolators and the
stand-in. It applies main sample m at line 4 + m and the instant of sample m
at line 113 + m, and checks every line against the model. ``y_ok`` must be
high exactly at line 113 + m plus the latency, and ``y`` and ``y_first`` must
match the model bit for bit on both channels. ``y_tag`` must equal the tag
marker that was applied with the instant. ``a_delayed`` and ``b_delayed``
must show the sample of 105 lines earlier, and the spare bits must be 0.

.. table:: Interpolator tests (each for ``TAPS`` = 3, 4, 5 and 6)

   ==============  ========================================================================
   Test            Stimulus
   ==============  ========================================================================
   random mu       8,000 random samples, instants on half of them, adjacent ones included,
                   mu random or 0, 1, 2,048 or 4,095, random markers
   full scale      samples of 0 and 4,095 only on channel A, for the widths and saturation
   soft reset      ``srst`` with instants in flight, which must be dropped, then a new
                   stream through the refilled delay
   ==============  ========================================================================

All 12 tests passed, with 526 to 4,053 instants checked in each, together with
``-Wall`` lint of both modules at every ``TAPS`` and the model self-test.

The whole suite was run once on each of six planted faults, each in a copy
of the RTL under the build folder. Every fault was found. The three framer
faults are described in the framer section.

.. table:: Planted faults in this unit

   ===================  ==========================================  ===================
   Module               Fault                                       Result
   ===================  ==========================================  ===================
   ``farrow_interp``    Horner rounding constant 2,047 for 2,048    7 of 30 tests fail
   ``farrow_interp``    ``y_tag`` taken one cycle early             12 of 30 tests fail
   ``align_delay``      read distance 104 for 103                   12 of 30 tests fail
   ===================  ==========================================  ===================

The rounding fault changes a result only where a product falls exactly on a
rounding tie, which is why some random runs miss it.

The netlists of ``TAPS`` = 4 and 6 from the size estimate below were also
simulated once with the random mu stimulus, with cell functions taken from the
Liberty file, and gave the same trace as the RTL. This check is not part of the
script. The tests do not cover a stopped root gate in the middle of the
pipeline, which only freezes every register, and the four-state behaviour after
``rst_n``, which the chip's Icarus run covers. The RTL compiles in Icarus.

Size
----

Run the estimate with ``python3 tests/unit/interp/size.py``. It synthesizes each
unit with Yosys as the chip flow does (Kogge-Stone carry chains, clock gates on
enable groups, the area script of ABC) against the slow-corner Liberty file,
then reports the worst register-to-register path with OpenSTA at 10 ns, 0.3 ns
of uncertainty and no wires. The figures are estimates for placement.

.. table:: Size estimate (one copy)

   ========================  ======  ==========  ==========  ===========
   Unit                      Cells   Flip-flops  Area (um2)  Slack (ns)
   ========================  ======  ==========  ==========  ===========
   ``farrow_interp`` TAPS 3  3,982   289         49,518      4.70
   ``farrow_interp`` TAPS 4  8,836   464         104,301     4.63
   ``farrow_interp`` TAPS 5  11,392  618         135,358     4.59
   ``farrow_interp`` TAPS 6  17,601  806         202,114     3.00
   ``align_delay``           48      8           748         8.31
   ========================  ======  ==========  ==========  ===========

The chip has two copies of the interpolator, so ``TAPS`` = 4 costs about
17,700 cells. Most of them are the Horner multipliers. The worst paths are the
last step's product of h and half of M at ``TAPS`` 3 to 5, and a sub-filter of
six taps at ``TAPS`` = 6.
