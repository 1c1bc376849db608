Run make_r14: release 1.3 rebuilt and layout revision 2 applied, from a clean checkout
======================================================================================

Run ``make_r14`` is ``make signoff`` from a clean clone with an empty
``HOME``, on 8 threads. It rebuilds release 1.3 from the frozen files,
applies the change of layout revision 2 to its final database, and signs off
``ofdr_chip`` and ``ofdr_chip_rev2`` side by side with every own script. The
release bars of both levels then ran in the same clone.

The clone started at commit c2aac6d. While the repair rounds of release 1.3
ran, it was moved to commit a291ac9 ahead of the change, which it had not
reached yet. Between the two commits only these files differ:
``flow/rev2_eco.tcl``, ``flow/rev2_paths.tcl``, ``scripts/rev2_patch.py``
(the copy nearest each spare, runs/rev2_kept.rst), ``eco/tb.patch`` (no
frames in the power windows), and two documents. No file that the release
1.3 stages read differs, and the rebuilt release 1.3 netlist equals run
``make_r13d``'s byte for byte (``6_final.v``, SHA-256 e3d51303...). The
revision 2 netlist equals run ``rev2_kept``'s (ffb4dc6d...).

Stages
------

.. table:: Time of each stage (UTC, 26 December)

   ==========================================  ========  ========  =========
   Stage                                       Start     End       Time
   ==========================================  ========  ========  =========
   synthesis to GDS of the flow (release 1.3)  19:05     19:47     42 min
   nine repair rounds                          19:47     22:18     2 h 31 min
   final read, decaps, read, report, GDS       22:18     22:27     9 min
   seal ring and fill                          22:27     22:33     5 min
   revision 2: copy, synthesis, patch check    22:33     22:34     1 min
   revision 2: spares connected and rerouted   22:34     22:48     14 min
   revision 2: final read, report, GDS         22:48     22:53     5 min
   revision 2: seal ring and fill              22:53     22:59     5 min
   sign-off of ``ofdr_chip``                   22:59     23:53     54 min
   sign-off of ``ofdr_chip_rev2``              23:01     23:33     32 min,
                                                                   killed
   own scripts of ``ofdr_chip_rev2``           23:33     23:51     18 min
   own scripts of ``ofdr_chip``                23:53     00:00     stopped
   release bars of both levels                 23:53     00:00     stopped
   ==========================================  ========  ========  =========

The whole make through the sealed revision 2 GDS took 3 h 54 min, of which
the change itself took 26 min.

Results
-------

Release 1.3 passed its sign-off again on the rebuilt database::

   SIGNOFF PASS ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The change found the same nets and cells as run ``rev2_kept``: 19 spare
cells from ``spare_c3_r5``, ``spare_c3_r6`` and ``spare_c4_r6``, the router
at 388, 236, 227 and 0 violations, and no miss at the final read.

The sign-off of ``ofdr_chip_rev2`` did not finish. With both levels' runs
side by side, the machine (47 GB) ran out of memory, and the kernel ended
the second run's Python process after its LVS::

   Out of memory: Killed process 19298 (python3) total-vm:12901772kB, anon-rss:8333316kB
   signoff_all: ofdr_chip_rev2 signoff no verdict line, 32.2 min

Before that, 14 of its checks had passed on this database: design, size,
bench, structure, crossings, equiv, frozen, gatesim, coverage, power,
antenna, mutants, placement and lvs. ``[frozen]`` passed 7 of 7 items, with
the three spare flip-flops as the only changes to ``clock_tree``. The run
``rev2_kept`` signed off the same netlist in full (30 passed,
runs/rev2_kept.rst), but that is not a clean run.

The own scripts of revision 2 then ran on this database. Scan shift, BIST on
the final netlist, the four-state simulation, workload power, gating share,
IR map, pad map, floorplan check and decap amount passed. The grid current
check failed because it reads the sign-off run's grid analysis, which the
killed run never wrote::

   grid_current: FAIL, no solver log .../signoff_all/rev2/signoff/ir/VDD.log

Of release 1.3's own scripts, scan shift, BIST and the four-state simulation
passed before the run was stopped. The release bars of both levels had
started and were stopped too.

Fix
---

``scripts/signoff_all.py`` now lets the two levels' sign-off runs take
turns, and each level's own scripts still run beside the other level's
sign-off. That adds about 45 min to ``make signoff``, which then takes about
5 h before the release bars, so a clean run must start at the beginning of a
session to finish with room to land. Release 1.4 is not signed off until
such a run passes at both levels.
