CI steps
========

``make ci`` runs ``scripts/ci.py``, which calls each CI target in turn,
reads its result and ends with a summary of what ran and passed. A step
passes only when its make target exits 0 and its own result says so: the
sign-off report of ``make mutants`` and ``make signoff-early`` with each
named check passed, an exit 0 from every unit runner, three passed tasks of
the irq proof, and the PASS lines of the four-state, floorplan and
clock-gating scripts. A missing make target, a missing report or a missing
result line fails the step, and any failed step fails CI.

The runner was seen to fail on a scratch Makefile whose targets were stubs
(run ``ci_fail``), with this summary:

::

   ci:   FAIL  bench, coverage, mutants        0 s  no build/signoff_mutants/report.json
   ci:   FAIL  unit tests                      0 s  units failed: estimator
   ci:   FAIL  irq proof                       0 s  1 proof tasks passed, 0 did not
   ci:   FAIL  four-state simulation           0 s  make four-state exited 2
   ci:   pass  floorplan check                 0 s  check_floorplan: PASS
   ci:   FAIL  clock-gating share              0 s  no make target gating-share
   ci:   FAIL  early sign-off                  0 s  no build/signoff_early/report.json
   ci: 1 of 7 steps passed, 6 failed

A full run on a clean clone is recorded with the release.

The step of the revision 2 framer tests reads the last tally line of
``make rev2-unit``. On four logs it judged ``12 passed, 0 failed`` a pass,
and ``11 passed, 1 failed``, ``0 passed, 0 failed`` and a log without a
tally line a failure (run ``ci_framer_judge``). A clean clone of commit
a7c32d1 with an empty ``HOME`` passed 10 of 10 steps of ``.ci/run``
(run ``ci_local_a7c32d1``, 798 s of steps):

::

   ci:   pass  bench, coverage, mutants      174 s  design, bench, coverage, mutants pass (verdict PARTIAL)
   ci:   pass  unit tests                    137 s  6 units exit 0
   ci:   pass  irq proof                       1 s  3 proof tasks (bmc, prove, cover) passed
   ci:   pass  revision 2 bench               17 s  design, bench pass (verdict PARTIAL)
   ci:   pass  revision 2 irq proof            1 s  3 proof tasks (bmc, prove, cover) passed
   ci:   pass  revision 2 framer tests        10 s  12 framer tests passed
   ci:   pass  four-state simulation           0 s  four_state: PASS, every control output is 0/1 from cycle 3 to cycle 400
   ci:   pass  floorplan check               426 s  check_floorplan: PASS
   ci:   pass  clock-gating share              1 s  gating_share: PASS, 95.0% of 5491 flip-flops are behind a clock gate (at least 90%)
   ci:   pass  early sign-off                 31 s  sdc, constrained, exceptions pass (verdict PARTIAL)
   ci: 10 of 10 steps passed, 0 failed

A clean clone of commit e583e6a, the last commit of run ``make_r16``'s
records that changes more than documents, passed 10 of 10 steps as well
(run ``ci_local_e583e6a``).
