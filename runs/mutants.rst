Surviving mutants
=================

The mutants check of the sign-off mutates the RTL and runs the bench on each
mutant. It needs 26 of 30 mutants drawn over all modules and 14 of 20 drawn
from control logic to be caught. This record judges each survivor against the
interface document and the unit pages, and describes a bench run added while
judging them.

Runs
----

Run ``mutants_before`` repeated the check on commit 95cdb47, and run
``mutants`` on the branch with the new bench run. Both were started from the
repository root with the same command and their own output folder:

::

   signoff run signoff/ofdr_chip.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff_mutants_before
   signoff run signoff/ofdr_chip.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff_mutants

Run ``mutants_before`` found the same ten survivors as the last full sign-off,
so the design sits exactly at both bars:

::

   PASS  mutants      2 of 2 items passed, 553 s
         note: survivor 15 (all): rtl/clk_rst.sv:97: u_core.u_clk_rst.bist_clock stuck at 1 in 'datapath_run | bist_clock', ...
         note: survivor 90 (control): rtl/mbist.sv:75: u_core.u_mbist.done is never reset

Survivors
---------

Every survivor was read against the RTL. None of them changes a pin while
the pins follow the interface document, so none can be caught by a bench run.
The signoff proof left them undecided after its time limit, so the reasons
below rest on reading, not on a proof.

.. table:: Survivors of run ``mutants_before``

   ======  ========================  ====================================  ==============================================================
   Number  Place                     Change                                Why no pin sees it
   ======  ========================  ====================================  ==============================================================
   15      ``clk_rst.sv:97``         ``hist_ram`` gate always open         Power only. The stopped estimator holds its port commands, and
                                                                           its cold restart reads no word written before the stop.
   20      ``root_gate.sv:17``       estimator gate enable not reset       It loads ``datapath_run``, which the reset holds low, at the
                                                                           first edge of ``rst_n``, which lasts at least 16 edges.
   23      ``clk_gate.sv:11``        clock of the align gate inverted      The align pointer moves half a cycle early, so write and read
                                                                           addresses of ``align_ram`` move together and the delay holds.
   25      ``ofdr_core.sv:450``      ``bank_ren[1]`` stuck at 1            Writes to ``bank_ram[1]`` also read through. That data reaches
                                                                           the wrapper output no earlier than the edge that captures a
                                                                           word or SPI data, and a real read replaces it before the next.
   90      ``mbist.sv:75``           ``done`` not reset                    ``mbist`` runs on the ungated trunk, so ``done`` loads 0 at the
                                                                           first edge of ``rst_n``. Run ``bist_reset`` confirms this.
   93      ``resample_gen.sv:160``   distance advances outside sweeps      The first sample of every sweep sets the distance to 0 and the
                                                                           instant pending, and no instant is flagged outside a sweep.
   97      ``sweep_ctrl.sv:224``     ``drain_b`` loads 124, not 126        Channel B stops at e + 125 instead of e + 127, still after its
                                                                           last pair left the interpolator at e + 118.
   102     ``lsq_estimator.sv:189``  ``history`` kept through ``srst``     ``reset_pending`` makes the first edge after ``srst`` cold, which
                                                                           loads ``history``. The stale cycle only feeds sums that the
                                                                           restart clears on the next edge, with the markers still 0.
   104     ``mbist.sv:75``           ``hold`` stuck at 0                   The datapath is already off the macros during BIST, and the
                                                                           lost compares only matter for a faulty macro.
   110     ``sweep_ctrl.sv:248``     ``age <= AGE_START`` inverted         Channel B stops during the lead and runs while idle. Its first
                                                                           needed sample arrives over 100 edges after it restarts, and
                                                                           idle inputs carry no instant.
   ======  ========================  ====================================  ==============================================================

In the table, e is the edge that captures the last sample of a sweep.

Mutant 104 is caught by the infrastructure unit test, which plants a stuck-at
fault in each macro and checks the ``BIST_EN`` switching rule of the kit's
macros. With ``hold`` held low in a scratch copy of the RTL,
``python3 tests/unit/infra/run.py`` gave 50 passed and 9 failed: the seven
fault checks, the switching rule and ``stopped_datapath_reaches_no_macro``.
The signoff check does not count unit tests, and the chip bench cannot plant
a fault or check the switching rule, since the kit model does not report it.

New bench run
-------------

Run ``bist_reset`` (``run_bist_reset`` in ``tb/gen_cases.py``) starts BIST
three times from an idle chain and lowers ``rst_n`` after the edge before the
``done`` pulse, after the edge that raises it, and after the edge at which
the register file takes it. After each reset, ``STATUS``, ``BIST_RESULT`` and
``irq`` must read their reset values, also once ``IRQ_MASK`` is written
again. The model now accepts a BIST that ``rst_n`` cuts up to two edges
after its ``done`` pulse. The edges were checked with a probe in a scratch copy of
``mbist``, which showed ``done`` 10,257 edges after the start pulse.

The bench already has the twelve runs that ``design.json`` allows, so
``bist_reset`` is added as an extra bench in ``signoff/ofdr_chip.toml``. It
counts for coverage and mutants, but not at a release. It takes 33,247
cycles and about 0.1 s.

Run on the mutant binary of run ``mutants``, ``bist_reset`` passes on
mutants 20 and 90 and catches only mutant 1 (``bus_valid`` stuck at 1) of
the 52 drawn. It therefore answers no survivor, and shows that ``done`` is
cleared even when ``rst_n`` falls inside its pulse.

Results
-------

.. table:: Mutants caught

   ====================  ==================  ==================  =========  ===============
   Run                   All modules         Control logic       Bars       Check time (s)
   ====================  ==================  ==================  =========  ===============
   ``mutants_before``    26 of 30            14 of 20            26 and 14  553
   ``mutants``           26 of 30            14 of 20            26 and 14  598
   ====================  ==================  ==================  =========  ===============

Every mutant got the same verdict in both runs. Run ``mutants`` reports the
design's own bench alone at 86.7% and 70.0%, which is what a release counts.
The checks took longer, the bench check 96 s instead of 48 s, coverage 99 s
instead of 50 s and mutants 598 s instead of 553 s. Coverage and mutants
build the extra bench on its own. The cause of the longer bench check was not
looked into.

Run ``mutants_16d`` repeated the check on commit 6321280 with signoff
1.6d (``--only lock,design,bench,coverage,mutants -j 4``, 295 s for the
mutants): 26 of 30 and 14 of 20 (2 others proved equivalent), with the
same ten survivors. Each undecided proof still ran under a processor limit
of 20 s (``prlimit --cpu=20`` in each proof's command file).

What stays open
---------------

Both bars are met with no margin. The draw follows each expression's own
text, so RTL edits elsewhere seldom move it, but every edit in a module can
draw a new mutant there, and a new survivor then fails the check.
``sweep_ctrl``, ``clk_rst`` and ``reg_file`` are being changed, and mutants
15, 97 and 110 must be judged again on the merged RTL.

The reasons for mutants 23 and 25 depend on cycle timing inside the
corrector and the align delay, and were not proved. The registers run reads
the idle bank from two edges before to two after each rotation and does not
catch mutant 25.

The extra bench adds about 140 s to the three checks for a run of 0.1 s. If
a run of ``design.json`` is ever freed, ``bist_reset`` can move there.

The chip bench has no check for the macros' ``BIST_EN`` switching rule and
no way to fail a macro, so only the unit test covers the BIST compares.
