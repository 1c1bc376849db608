Bench cases for STATUS.drained
==============================

Layout revision 2 adds the sticky bit ``STATUS.drained``, its mask bit
``IRQ_MASK[6]`` and the identifier 0x0FD20002. Until now the bench of the
patched copy under ``build/rev2`` only checked these through the expectations
of the patched model, so an error shared by the RTL patch and the model patch
would have passed. The cases below are added to seven of the existing runs by
``eco/tb.patch``, and the bench still has twelve runs.

How the values are checked
--------------------------

For each new read or ``irq`` check, ``tb/gen_cases.py`` holds the value that
the interface document (sections Registers and Where requests meet) demands.
After the model has run, the generator compares its prediction with that value
and writes the specified value into the vectors. If they differ, it prints a
``SPEC MISS`` line for each case and exits with 1, so ``make rev2-copy`` stops.
A wrong model therefore stops the build, and a wrong RTL fails the bench.

The set cycle of ``drained`` is the edge after the first edge at which the
model's ``STATUS.active`` is low. The cases that race a write against the set
place the write at that edge and at one edge on either side. The three
outcomes fix the RTL's set edge, so a set one edge early or late fails.

``irq`` is checked at the serving edge of the write or at the set, where it
must still hold its old level, and three edges later, where it must hold the
new one.

.. table:: Cases and specified values

   ==========================================  ==========  ===================================================  ===========
   Case                                        Run         Check                                                Specified
   ==========================================  ==========  ===================================================  ===========
   end of a burst                              workload    ``STATUS`` after the sixth sweep                     1
                                               bist        after two and after three sweeps                     1
                                               registers   after the rotation sweeps                            1
   back-to-back sweeps                         workload    in sweeps 3 and 6                                    0
                                               bist        in the second of two sweeps                          0
   ``sweep_sync`` seen before ``active``       meeting     in sweep F, whose edge comes 123 cycles after        0
   falls                                                   the last sample of E
   partial load                                partial     in each of four gaps of 2,048 cycles: read, write    1, then 0
                                                           1, read
   BIST end                                    bist        after each of the two BIST runs                      0
   ``sweep_sync`` during BIST                  bist        20 cycles after the dropped edge and 330 cycles      0
                                                           before the end
   ``sweep_sync`` during a soft reset, soft    resets      in the sweep after the release                       0
   reset in mid-sweep
   ``rst_n``                                   resets      after the random start, after ``rst_n`` in           0
                                                           mid-sweep and after ``rst_n`` over a soft reset
   no sweep                                    idle        ``STATUS`` after reset                               0
   write of 1 to ``drained``                   registers   served one edge before, at and one edge after        1, 1, 0
                                                           the set
   soft reset after the stop                   registers   served one edge before, at and one edge after        0, 1, 0
                                                           the set
   ``IRQ_MASK`` value                          registers   reset, after 0xFFFFFFFF, 0x15, 0x3F, 0x40, 0,        as written,
                                                           0x7F                                                 bits [6:0]
   ``irq`` with ``drained`` set                registers   ``IRQ_MASK`` 0x3F, 0x40, 0, 0x7F, then a write of    0 to 0, 0 to
                                                           1 to ``drained``                                     1, 1 to 0, 0
                                                                                                                to 1, 1 to 0
   ``irq`` at the set                          registers   mask 0x40, in a sweep, at the set, three edges       0, 0, 1, 0
                                                           later, after a write of 1
   ``ID``                                      idle        four reads, one after a write                        0x0FD20002
                                               registers
   ``no_step`` after BIST                      bist        after a sweep cut at 128 samples and a sweep with    ``no_step``
                                                           W = 128, from cleared banks                          1, drained 1
   ==========================================  ==========  ===================================================  ===========

The last case checks an earlier bit and is described under Mutants.

Runs
----

Run ``rev2_bench_base`` is ``make rev2-copy rev2-bench`` on commit 90d73a1,
before the change, and run ``rev2_bench_drained`` the same on commit 97407d2.
The generator of run ``rev2_bench_drained`` reported no difference from the
model:

::

   registers  19 specified reads and 14 specified irq levels, 0 differ from the model
   bist       10 specified reads and 0 specified irq levels, 0 differ from the model
   PASS  bench        16 of 16 items passed, 7 s

The wall times below come from the runs' own command lines
(``run.*.log.cmd`` beside the logs), run one after another on the same
Verilator build, and are the shortest of three. The machine was shared, so
they vary by about 0.2 s.

.. table:: Bench size before and after

   ===================================  ===================  ======================
   Figure                               ``rev2_bench_base``  ``rev2_bench_drained``
   ===================================  ===================  ======================
   runs                                 12                   12
   cycles, all runs                     191,522              201,260
   cycles of run ``registers``          23,365               31,489
   cycles of run ``bist``               29,576               31,190
   wall time of the runs                0.78 s               0.85 s
   signoff bench check with build       8 s                  7 s
   ===================================  ===================  ======================

Checks seen to fail
-------------------

Run ``drained_model_rev1`` ran the generator of commit 97407d2 on a scratch
copy of the frozen model of layout revision 1. It exited with 1 after 24
differences in five runs, for example:

::

   registers  SPEC MISS ID at reset: read 0x00 served at 68, model 0x0fd20001, specified 0x0fd20002 under mask 0xffffffff
   registers  SPEC MISS STATUS write at the set +0: read 0x02 served at 25447, model 0x00000000, specified 0x00000040 under mask 0x00000040
   registers  SPEC MISS irq after the set of drained: irq at edge 31297, model 0, specified 1
   ERROR: the model differs from the specification in 24 checks; the vectors hold the specified values

Each of the following runs changed one line of ``build/rev2/rtl/reg_file.sv``
after ``make rev2-copy`` on commit 97407d2 and ran
``signoff run signoff/ofdr_chip_rev2.toml --only lock,design,bench`` with the
run's name as its output folder under ``build``. The late set of run
``bad_late_set`` put the set term through one more flip-flop on that line.
Every run ended in SIGNOFF FAIL.

.. table:: Wrong register files

   ==================  ==================================================  ==============  =====================================================
   Run                 Change                                              Runs failed     First failing new check
   ==================  ==================================================  ==============  =====================================================
   ``bad_never_set``   ``drained`` never set                               9 of 12         partial, gap after sweep 1 reads 0x00000000
   ``bad_soft_reset``  set also while ``CTRL.soft_reset`` is 1             2 of 12         registers, soft reset at the set -1 reads 0x40;
                                                                                           resets, soft reset in mid-sweep reads 0x142
   ``bad_bist_busy``   set also while BIST runs                            1 of 12         bist, ``sweep_sync`` dropped in BIST reads 0x242
   ``bad_no_edge``     set whenever ``active`` is low                      8 of 12         idle, ``STATUS`` after reset reads 0x40
   ``bad_clear_wins``  a write of 1 wins over the set                      1 of 12         registers, an earlier ``irq`` check, then write at
                                                                                           the set +0 and soft reset at the set +0 read 0
   ``bad_late_set``    set one edge late                                   1 of 12         registers, write at the set +1 and soft reset at the
                                                                                           set +1 read 0x40, ``irq`` 0 three edges after the set
   ``bad_mask6``       ``IRQ_MASK[6]`` not stored                          1 of 12         registers, ``IRQ_MASK`` reads 0x3F after 0xFFFFFFFF
   ``bad_id``          ``ID`` left at 0x0FD20001                           2 of 12         idle and registers, ``ID`` reads 0x0FD20001
   ==================  ==================================================  ==============  =====================================================

Mutants
-------

Run ``rev2_mut`` is
``signoff run signoff/ofdr_chip_rev2.toml --only lock,design,bench,coverage,mutants -j 4``
on commit 97407d2. Mutants passed with 26 of 30 and 14 of 20, with the ten
survivors of run ``mutants_16d``, none of them in ``reg_file``. Coverage
reached 99.5% of lines and 99.0% of branches. The default draw holds only two
mutants of ``reg_file``, so runs ``rev2_mut_seed2`` and ``rev2_mut_seed3``
drew others with ``--seed 2`` and ``--seed 3``, on the patch before the
``no_step`` case. Seed 3 left no survivor in ``reg_file``. Seed 2 left two:

.. table:: Survivors in ``reg_file``

   ======  ======================  =====================================================  ============================================
   Number  Place                   Change                                                 Outcome
   ======  ======================  =====================================================  ============================================
   3       ``reg_file.sv:240``     ``status_clear[5]`` inverted, so ``no_step`` is        caught by the new ``no_step`` case
                                   cleared in every cycle without a ``STATUS`` write
   101     ``reg_file.sv:134``     ``bank_wait_count`` starts at 2, so an unanswered      survivor, changes no pin
                                   ``BANK_DATA`` read ends two cycles early
   ======  ======================  =====================================================  ============================================

Mutant 3 survived because no run set ``no_step`` at all, which the model
confirms for every run. The new case in run ``bist`` cuts the first sweep
after BIST at 128 samples and starts the next with W = 128. Samples 0 to 128
of that sweep have no valid estimate, and sample 128 has no prior, so
``no_step`` is set. With seed 2's mutant build and the vectors of commit
97407d2, run ``test=bist`` with ``+signoff_mutant=3`` ended in BENCH FAIL and
without a mutant in BENCH PASS:

::

   ERROR at edge 20782: read 0x02 gave 0x00000044, expected 0x00000064 (mask 0xffffffff)

Mutant 101 moves the time-out of a ``BANK_DATA`` read from edge r + 14 to
r + 12, in the terms of the control units document (Register file, Requests).
The corrector's answer is seen at edge r + 8, or never while a soft reset
holds it, and the register file takes no other request while it waits, so no
SPI write can release the soft reset in that time. The mutant therefore
changes no pin, and runs ``test=bist``, ``test=registers`` and
``test=crossing`` still passed with it.

Both other draws failed the bars. Seed 2 caught 24 of 30 mutants over all
modules, and seed 3 caught 24 of 30 and 11 of 20 in control logic. Their
survivors outside ``reg_file`` were not judged here.

Open points
-----------

The set edge is placed from the model's ``active``, whose exact fall the
interface document does not give. The race cases show that the RTL sets the
bit exactly one edge after the model's fall, but if the RTL and model differ
there, they cannot tell which one is wrong.

No case covers the special case in which BIST ends, or ``CTRL.soft_reset`` is
cleared, in the two cycles before the fall of a dropped edge's ``active``,
which sets the bit although no sweep ran. The model places the end of BIST at
the bench's wait for ``irq``, so the BIST end is only checked by reads well
after it.

Mutant 101 of seed 2 stays a survivor, and the bars are met by the default
draw only.

The generator stops ``make rev2-copy`` on a difference from the model, but the
vectors are already written with the specified values, so you can still run
the bench by hand on them.
