Final netlist against the RTL
=============================

The full sign-off run on ``eco_nets`` failed the ``rtl`` check, which
compares the final netlist with the RTL register by register:

::

   FAIL  rtl          5 of 6 items passed, 577 s
         fail registers: 272 of 5435 registers' next states differ from the RTL:
              u_core.u_afe_cordic.direction[1][0], u_core.u_afe_cordic.x[1][10], ...
         note: 279 registers of the RTL have no partner: ...
         note: 193 registers of the final netlist have no partner:
              u_core.u_afe_cordic.angle[0][101], ...

Cause
-----

The pairs were wrong, not the logic. Yosys's memory passes (``memory_share``
and ``opt_mem_widen`` inside ``synth -run :fine``) widen the CORDIC's
``x``, ``y`` and ``angle`` arrays, whose stages are all written at constant
indices, into wide words: ``x`` and ``y`` into two words of four stages,
``angle`` into one word of all seven. ``memory_map`` then names each
flip-flop after its wide word, so netlist ``x[1][10]`` holds RTL
``x[4][10]``, and the check paired it with RTL ``x[1][10]``. That gives all
20 differing registers, and the CORDIC stages, ``last_phase`` and
``phase_step`` that depend on them.

This was established by repeating the flow's coarse synthesis in a scratch
folder (the memory cells come out as ``x`` with WIDTH 80 and SIZE 2, and
``angle`` with WIDTH 160 and SIZE 1) and by following the Q nets of 158
wide-named flip-flops to the RTL's stage expressions: 150 agree and the
other 8 are merged copies of ``y``'s sign bits.

The other 40 RTL registers without a partner are registers with no reset
that load a constant, or bits that only such constants leave unread
(``lsq_estimator.freq_operand[0]``, the low bits of the product sums,
``afe_hilbert.total[0]``, the low bits of ``sweep_corrector.sum_2`` and
``resample_gen.sum_3``, and a few more). Synthesis ties them off. The
synthesis log shows "Setting constant" for part of this list. The rest were
placed in it by reading the RTL, not from the log.

Fix
---

Both groups are listed as moved registers under ``[[retimed]]`` in the
sign-off configuration, with the reason. The registers that they feed then
rest on the check's random runs where the proof cannot pair them. No RTL or
layout was changed. With both entries, on the database of run ``eco_nets``:

::

   registers: 5165 of 5540 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 375 of 17829 compare points rest on 20000 random cycles

With the CORDIC entry alone, 120 points in ``lsq_estimator``,
``sweep_corrector`` and ``resample_gen`` were not reached and failed. The
second list names exact bits, because a pattern such as ``sum[4*]`` would
also keep the real ``sum[4]`` and ``sum[40]`` from pairing.

What stays open
---------------

The 375 points that rest on random cycles are 152 unpaired points
(``afe_cordic.last_phase`` and ``phase_step``, 96 in ``lsq_estimator``, 23
in ``sweep_corrector.step``, one in ``resample_gen``) and 223 undecided ones
(187 CORDIC stage registers, 29 in the interpolators, 4 in
``lsq_estimator``, 3 in ``out_framer``). A full proof needs synthesis to
keep the stage names (``memory -nowiden`` after ``proc``, ahead of
``synth -run :fine``). A scratch synthesis with that change gave the same
5,380 flip-flops under their stage names. It changes the netlist, so it
needs a new layout and was not made on the frozen design.
