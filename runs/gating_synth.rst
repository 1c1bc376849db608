Synthesis of the unit windows
=============================

Run ``gating_synth`` synthesized the RTL of the unit windows (commit 9fc1beb)
with the flow's synthesis, ``make synth NUM_CORES=3``. The same command on an
export of the frozen RTL (commit 95cdb47) into a scratch folder gave the
figures before the change. Both counts come from ``synth_stat.txt``, and the
logic cells are the total less every ``sg13g2_buf_*`` cell (taken as the ABC
buffers that the floorplan removes), the 79 pads and the 7 SRAMs.

.. table:: Cell counts before and after

   =================  ===========  ===========
   Count              Frozen RTL   Unit windows
   =================  ===========  ===========
   all cells          97,700       97,510
   buffers            50,158       50,081
   logic cells        47,456       47,343
   flip-flops         5,380        5,407
   clock gates        108          111
   =================  ===========  ===========

The windows add 27 flip-flops in ``sweep_ctrl`` (six enables, two drain
copies and the count since sample 0) and three inferred clock gates, while
the logic count falls by 113 cells. The frozen RTL counts 47,456 here against
47,375 in the first cell count (Core size from the first synthesis). This run
did not establish why, so the comparison uses its own two columns only.

The run stopped after synthesis. Placement, timing and power of the change
were not run.

Bench, coverage and mutants
---------------------------

On the same branch, ``signoff run --only lock,design,bench,coverage,mutants``
(commit 7498806) passed the bench with pairs unchanged (latency 115, 500 pairs
per 1,000 cycles), coverage at 99.6% of lines and 99.2% of branches, and 27
of 30 mutants. The control mutants fell to 13 of 20 against the bar of 14:

- survivors 96 and 98 widen the alignment and channel B windows, which clocks
  those units longer with the same pairs, so the bench, which sees only the
  pins, cannot catch them (``tests/unit/control`` fails on each, written
  into the RTL by hand, but sign-off does not count unit tests);
- 90, 93, 104 and 107 survive as before (runs/mutants.rst).

The change is therefore kept in the history (merge d57e7e3, branch head
aab6b7c) and not applied. Partial load with the frozen gating reads 53.2% of
full load with the shared sweep (run ``power_frozen``), within the limit of
55%. Placement, timing and workload power of the unit windows were not run.

Merged onto the current flow
----------------------------

The unit-window commits were later applied again, on top of the flow with
the repair after global route (branch head 0fe487a, kept in the history by
a merge that does not apply it), to measure what the earlier runs left out.
Cherry-picking them needed only document and bench-generator merges; the
vectors that ``tb/gen_cases.py`` writes from the merged generator equal the
committed ones, and ``make unit`` passed every unit suite (control 51 of 51,
run ``unit_windows``).

Run ``mutants_windows`` repeated the check (``--only
lock,design,bench,coverage,mutants -j 3``) on commit 0c1d44c, the branch
before its last, document-only commit, with ``patience = 16`` in a scratch
copy of the configuration, to see whether a
longer proof would set the window survivors aside as changing no output.
It did not: the check gives each proof the same 20 s of processor time
whatever the patience, and the result was that of the first run, 27 of 30
and 13 of 20, with the control survivors 90, 93, 96, 98, 99, 104 and 107.
Survivor 99, which the list above left out, loads channel B's drain count
with 124 instead of 126 at a soft reset, so channel B's window after a soft
reset ends two edges early, when no sample is in flight; no pin sees it
either.

Runs ``power_cts_frozen`` and ``power_cts_windows`` measured the three
workloads with ``scripts/power_workloads.py --parasitics placement`` (4
threads, typical corner) on two clock tree databases: that of run
``make_release3`` (frozen gating) and that of the unit windows (``make cts
NUM_CORES=4`` in the same clone of 0c1d44c). Both are before routing, so
the figures compare the two designs with each other and not with the routed
figures of the release.

.. table:: Workload power at the clock tree, placement estimates

   ==============================  ===================  ===================
   Figure                          Frozen gating        Unit windows
   ==============================  ===================  ===================
   full load, standard cells       58.695 mW            60.368 mW
   of it, clock tree               25.048 mW            26.752 mW
   idle / full                     4.3%                 4.4%
   partial load                    31.277 mW            31.552 mW
   partial / full                  53.3%                52.3%
   front-end clock in partial      55.3% of the window  54.9% of the window
   ==============================  ===================  ===================

The unit windows take 1.0 point off the partial ratio, to about the 52%
aimed at, but their own clock tree and synthesis raise full-load power by
1.7 mW, all of it in the clock tree (25.048 to 26.752 mW), and partial-load power rises
too, from 31.277 to 31.552 mW. The ratio falls only because full load
rises more than partial load: at the partial load that the ratio stands
for, the windows save no power. Partial load is within its limit of 55% with either design. Since
the windows cost the control-mutant bar (13 of 20 against 14) and the
release counts only the pin-level bench, which cannot see a window that
is too wide, the release keeps the frozen gating.
