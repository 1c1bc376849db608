Output framer
=============

``out_framer`` takes each pair from the two interpolators, keeps it in a
512-pair elastic buffer in ``obuf_ram`` and sends it on the output bus as two
words on consecutive cycles. Word 0 is channel A and word 1 is channel B.
``bus_valid`` is high on both words, and ``bus_frame`` is high on word 0 of the
first pair of each sweep. Between pairs the bus is 0. The buffer absorbs the
jitter of the instants around the bus rate of one pair every two cycles. A pair
that arrives with the buffer full is dropped, and ``overflow`` pulses.

Times are counted in ``adc_clk`` cycles. A value registered at edge t is
present during cycle t.

Ports
-----

.. table:: ``out_framer`` ports

   ==================  ===  =====  ===========================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ===========================================================
   ``clk``             in   1      gated ``adc_clk`` of the framer
   ``rst_n``           in   1      asynchronous clear
   ``srst``            in   1      soft reset, empties the buffer and clears the bus
   ``y_a``             in   16     channel A result
   ``y_b``             in   16     channel B result
   ``y_ok``            in   1      a pair is present
   ``y_first``         in   1      with ``y_ok``, the first pair of a sweep
   ``y_tag``           in   1      with ``y_first``, the configuration tag of the sweep
   ``m_first``         in   1      sample 0 of a sweep at the generator's input
   ``m_tag``           in   1      with ``m_first``, the configuration tag of the sweep
   ``chan_b_0/1``      in   1      channel B enable of configuration entries 0 and 1
   ``obuf_a_men``      out  1      write select, with each pair written
   ``obuf_a_wen``      out  1      write enable, equal to ``obuf_a_men``
   ``obuf_a_addr``     out  9      write address
   ``obuf_a_din``      out  32     pair, {word 0, word 1}
   ``obuf_b_men``      out  1      read select, with each pair read
   ``obuf_b_ren``      out  1      read enable, equal to ``obuf_b_men``
   ``obuf_b_addr``     out  9      read address
   ``obuf_b_dout``     in   32     pair from the wrapper register
   ``bus_data``        out  16     output word, 0 when idle
   ``bus_valid``       out  1      ``bus_data`` carries a word
   ``bus_frame``       out  1      word 0 of the first pair of a sweep
   ``overflow``        out  1      one-cycle pulse for each dropped pair
   ``busy``            out  1      enable of the framer's root gate
   ==================  ===  =====  ===========================================================

The bus outputs and ``overflow`` leave flip-flops. ``busy`` and the buffer
ports are decoded from flip-flops. Port A of ``obuf_ram`` only writes and port B only reads, so the
core ties the wrapper's ``a_ren`` to 0.

Normal operation
----------------

A pair present at the inputs in cycle t is registered at edge t + 1 and written
to the buffer at edge t + 2. With the buffer otherwise empty and the bus idle,
it is read at once, and word 0 leaves the output register at edge t + 5.

.. table:: Pass-through with the buffer empty and the bus idle

   =======  ================================================================
   Edge     Event
   =======  ================================================================
   t        pair registered at the interpolator outputs
   t + 1    pair in the framer's input register
   t + 2    pair written to ``obuf_ram`` (port A), write address advances
   t + 3    read issued (port B), read address advances
   t + 4    pair in the wrapper register
   t + 5    word 0 in the output register, ``bus_valid`` and ``bus_frame``
   t + 6    word 1 in the output register
   t + 7    bus idle again
   =======  ================================================================

Reads are issued whenever the buffer is not empty and no read was issued at
the previous edge, so a busy buffer drains at exactly one pair every two
cycles and the words follow each other without a gap. Word 1 is taken from the
wrapper register one cycle after word 0. This holds because the next read
completes one edge later.

The buffer pointers are 10 bits wide. The buffer holds the difference of the
two, and it is full at 512. The full check is made on the input register, so a
pair is dropped when the buffer holds 512 pairs in the cycle after the pair
arrived. The ``overflow`` pulse then follows at edge t + 2.

Channel B
~~~~~~~~~

When channel B is off for a sweep, word 1 of each of its pairs is sent as 0.
The framer keeps one copy of the channel B enable for each configuration tag.
When sample 0 of a sweep reaches the resampling generator's input
(``m_first``), the copy of its tag (``m_tag``) is loaded from ``chan_b_0`` or
``chan_b_1``, as the generator takes its grid from the same markers. The first
pair of a sweep selects the copy of tag 1 when ``y_tag`` is 1 and the copy of
tag 0 when it is 0, and the setting is kept for the rest of the sweep.
``y_tag`` is the ``m_tag`` marker of the sample on which the instant falls,
carried through the interpolator beside ``y_first``. Word 1 is cleared on its
way into the input register, so the stored pair already carries it.

Sample 0 is at the generator's input 106 cycles after the edge that captured
it, and its configuration entry is rewritten at the earliest 163 cycles after
that edge, so each copy holds the setting that its sweep was accepted with. A
copy is reloaded only by the next sweep of the same tag, whose sample 0 comes
at least 256 samples later. The selection therefore holds however late the
first instant of a sweep comes, and also when the sweep before produced no
instant at all.

Frame marks
~~~~~~~~~~~

Every pair fills a buffer word, so the frame mark cannot be stored with it. A
FIFO of 9 entries holds the buffer address of each sweep's first pair. The
address is pushed when that pair is written. When a read is issued at the
address at the head of the FIFO, the entry is popped and the mark travels with
the read to word 0.

The depth follows from the sweep spacing. A pair is read at most 1,024 cycles
after it was written, because at most 511 pairs are ahead of it and the reads
are two cycles apart. ``sweep_ctrl`` keeps accepted sweeps at least 128 samples
apart, also when a sweep is shorter than 32 samples. The first pair of sweep k
is written before the first sample of sweep k + 1 reaches the framer, and the
first pair of sweep k + n is written after its own sample 0 does. For n + 1
marks to be in the FIFO at once, the first pairs of sweeps k and k + n must
therefore be less than 1,024 cycles apart, which needs (n - 1) x 128 < 1,024.
That gives n <= 8, or 9 entries.

If the first pair of a sweep is dropped, its mark is kept pending and goes to
the next pair that is written. That pair is normally the next one of the same
sweep. A mark that finds the FIFO full is lost, which the sizing above rules
out.

Soft reset and gating
~~~~~~~~~~~~~~~~~~~~~

``srst`` clears the pointers, the FIFO, the channel B setting of the running
sweep and the output register. The two copies of the entries are cleared only
by ``rst_n``, because every sweep loads its own copy at sample 0.
The buffer is then empty, the bus is idle from the next cycle, and the next
pair passes through in 5 cycles.

``busy`` is high while a pair is in the input register, in the buffer, in
flight from a read or on the bus. ``clk_rst`` registers it, ORed with the
chain's enable, beside the framer's root gate, so the gate follows ``busy`` one
cycle late. Because ``busy`` stays high until the cycle in which word 1 is on
the bus, the edge that returns the bus to idle is always delivered. New pairs
arrive only while the chain runs, and the chain's enable opens the gate for
them.

Verification
------------

The framer tests run with those of the interpolators. ``make rev2-unit`` runs
them on the patched copy of layout revision 2 (``build/rev2``), which has the
copies of the channel B entries:

.. code-block:: text

   make rev2-unit

The testbench contains the framer and a behavioural stand-in for the
``obuf_ram`` wrapper with its read timing. Each test is compared cycle by cycle
with the cycle model in the framer model, on ``bus_data``, ``bus_valid``,
``bus_frame``, ``overflow``, ``busy`` and both buffer selects. The script also
checks, without the model, that a pair is dropped exactly when the buffer
holds 512 pairs, that the pairs on the bus are the pairs kept, in order, with
word 1 cleared by sweep, and that each sweep has one mark, on its first
delivered pair. A second build gates the framer clock with a registered
enable of ``busy`` or the chain's enable, as the root gate does.

.. table:: Framer tests

   =======================  ====================================================================
   Test                     Checks
   =======================  ====================================================================
   pass-through             40 isolated pairs, word 0 exactly 5 lines after each pair
   empty                    no bus activity, no buffer select and ``busy`` low without pairs
   sustained rate           3,000 pairs at one every two cycles, no overflow, no gap on the bus
   overflow                 1,500 pairs at one a cycle and a random tail, drops at 512
   dropped first pair       the first pair of a sweep dropped, its mark on the next pair written
   short sweeps, queued     12 sweeps of 128 samples behind a buffer of 512 pairs, FIFO reaches
                            8 of its 9 entries
   channel B by sweep       six sweeps with different entries, word 1 cleared by tag
   sweeps without pairs     four sweeps without pairs among five with pairs, one of them right
                            after the reset, and an entry rewritten within a sweep
   entry rewritten after    12 sweeps, each entry rewritten for the sweep after next 100 to 120
   sample 0                 lines after its ``m_first``, and four first pairs after the next
                            sweep's ``m_first``, word 1 by the setting at ``m_first``
   soft reset               ``srst`` with 300 pairs queued, bus idle, next pair in 5 cycles
   gated drain              700 pairs, then the chain stops and ``busy`` alone drains the buffer
   =======================  ====================================================================

The testbench drives a random ``y_tag`` on cycles without a pair and the
sweep's tag on every pair, and one ``m_first`` with the sweep's tag 101 to 140
lines before each sweep's first pair, with a random ``m_tag`` on the other
lines. All 11 tests and the model's self-test passed. Every planted fault,
each in a copy of the RTL, was found.

.. table:: Planted faults in this unit

   ==================================================  ==================
   Fault                                               Result
   ==================================================  ==================
   tag polarity swapped (``chan_b_0`` on tag 1)        2 of 30 tests fail
   ``y_tag`` ignored, own tag toggled per first pair   1 of 30 tests fails
   no read while a pair waits in the input register    5 of 30 tests fail
   entry read at the first pair, not copied            1 of 12 tests fails
   copy loaded on every cycle, not on ``m_first``      1 of 12 tests fails
   ``m_tag`` ignored, both copies loaded               1 of 12 tests fails
   ``m_first`` ignored, copy loaded on its tag         1 of 12 tests fails
   tag polarity of the copies swapped                  8 of 12 tests fail
   ``y_tag`` selects the other copy                    9 of 12 tests fail
   ==================================================  ==================

The tests do not reach the FIFO's ninth entry, which needs the first pair of a
sweep on its last sample behind a full buffer. Only the test with rewritten
entries can tell a copy from the entry itself, and it runs in the free-running
build only. A soft reset between a sweep's ``m_first`` and its first pair and an
``m_first`` on the edge of its own first pair are not driven.

Size
----

The estimate of the interpolator section, with the same flow settings, gives
721 cells, 173 flip-flops and 13,374 um2 for ``out_framer`` without the copies
of the channel B entries, which add two flip-flops and five gates. The worst
register-to-register path leaves 7.02 ns of slack at the slow corner without
wires.
