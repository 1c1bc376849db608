# ofdr_chip: chirp-rate tracker and resampler

`ofdr_chip` replaces the optical k-clock of a fiber OFDR interrogator. It takes
three 100 MS/s ADC channels, tracks the laser sweep on the auxiliary
interferometer with a sliding least-squares fit and a predictive sweep
corrector, and resamples both measurement channels onto a uniform
optical-frequency grid with Farrow interpolators. Resampled pairs leave on a
16-bit bus with a forwarded clock. The chip is built flat in IHP SG13G2 with
79 pads and seven SRAM macros, on a die of 2,240 x 2,840 um.

**Sign-off: release 1.5 (layout revision 2), design and flow of commit
4a21352, SIGNOFF PASS at both levels.** Run `make_r16` (runs/make_r16.rst) rebuilt
release 1.3 in a clean clone of commit 40dde33 with an empty `HOME`, on 8
threads, with the stages of `make signoff` (`make gds`, `make eco`, `make
finish-gds`). Its `6_final.v` equals runs `make_r13d` and `make_r15` byte
for byte (SHA-256 e3d51303...). The clone was then moved to commit 4a21352,
which changes none of those stages' inputs, and ran `make rev2` and
`scripts/signoff_all.py` for each level, one level at a time:
`SIGNOFF PASS ofdr_chip_rev2: 29 passed; not applicable: lock, rebuilt,
levels, faults, record` and `SIGNOFF PASS ofdr_chip: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`. Every one of the
project's own scripts passed on both databases (`signoff_all: PASS` for
each level). This is not one `make signoff` from a clean checkout of
commit 4a21352, and the release bars of release 1.5 were not run.

Release 1.5 keeps release 1.4's sticky bit `STATUS.drained`, its mask bit
and the ID 0x0FD20002, and adds to the same metal-only change the output
framer's copies of the channel B enables, taken when a sweep's sample 0
reaches the resampling generator (doc/units/framer.rst, Channel B). Word 1
of every pair then follows the `chan_b_en` that its sweep was accepted with.
Releases 1.3 and 1.4 read the enable from `sweep_ctrl`'s configuration entry
when a sweep's first pair arrived, so a sweep whose first instant came 44 or
more samples after its sample 0 (at `TAPS` = 4) could take the setting of
the sweep after next. Release 1.5 replaces release 1.4, which was not
fabricated, and keeps its ID. The RTL, model and testbench changes are
patches under `eco/`, and the change is the flow stage `flow/rev2_eco.tcl`
on release 1.3's final database (doc/plan.rst, Layout revision 2). The
commits after 4a21352 change records and documents, and one comment of
`scripts/rev2_patch.py`, which leaves its output as it was.
`[frozen]` keeps the base layers, the ports, pins and outline and the clock
tree but for the five spare flip-flops; no cell is added, removed, moved or
resized, and 39 of the 1,430 spare cells are used.

Release 1.3, the base of revision 2, is the design and flow of commit
327a2d7, signed off by run `make_r13d` (runs/make_r13d.rst) with its release
bars (`SIGNOFF PASS ofdr_chip: 29 passed`, record 20 of 20), and rebuilt
byte for byte and signed off again, unchanged, in runs `make_r15` and
`make_r16`.

Release 1.3 adds spare cells, decaps and a check of the grid's current
density to the layout of release 1.2 (doc/plan.rst, Spare cells, decoupling
capacitance and grid current). Commit 327a2d7 turns `TAPEOUT_FLOW` on, which
also scales the layer values of the repair after global route to each
corner and ends the repair rounds on a final read of every mode at every
corner, with whole extra iterations for any miss. The first candidate
(commit 2137500, run `make_r13c`) failed sign-off on three SRAM pins; the
final read, proven on that candidate's database, finds and repairs them
(runs/final_read.rst). On the main line `TAPEOUT_FLOW` is now 1 as well,
so `make signoff` builds the layout of release 1.3, and `make signoff
TAPEOUT_FLOW=0` builds that of release 1.2.

| Release | Design and flow | Run | Sign-off | What changed |
| --- | --- | --- | --- | --- |
| 1.0 | commit 0987851 | `make_release3` | SIGNOFF PASS, 28 passed; release bars 29 passed | first release |
| 1.1 | commit 2cd1899 | `make_converge` | SIGNOFF PASS; release bars 29 passed | repair after global route on layer values fitted to the extraction |
| 1.2 | commit b0f753a | `make_adopt2` | SIGNOFF PASS, 28 passed; release bars 29 passed | wire channel east of the bank block, firm root gates, clock fanout cap |
| 1.3 first candidate | commit 2137500 (decaps before detailed routing, no final read) | `make_r13c` | SIGNOFF FAIL, 27 passed; electrical: three SRAM pins at the slow corner | spare cells, locked decaps, grid current check |
| 1.3 | commit 327a2d7, in the main line's history through merge 70c2fe8, which changes no file; the main line's flow files equal its own | `make_r13d` | SIGNOFF PASS, 28 passed; release bars 29 passed | spare cells, decaps after the repair rounds, final read with extra iterations, corner-scaled layer values |
| 1.4 candidate (layout revision 2) | frozen design 327a2d7; change of commit a291ac9 | `rev2_kept` on run `make_r13d`'s kept database; clean run `make_r14` | `ofdr_chip_rev2`: SIGNOFF PASS, 30 passed, on the kept database only; clean run `make_r14`: `ofdr_chip` PASS, `ofdr_chip_rev2` killed out of memory after 14 checks passed, not released | `STATUS.drained`, `IRQ_MASK[6]`, ID 0x0FD20002, made in metal with 19 spare cells |
| 1.4 (layout revision 2) | commit 9b75772: frozen design and flow of 327a2d7 with the change made in commit a291ac9 | `make_r15` | `ofdr_chip` SIGNOFF PASS, 28 passed; `ofdr_chip_rev2` SIGNOFF PASS, 29 passed; release bars of `ofdr_chip_rev2` 30 passed | `STATUS.drained`, `IRQ_MASK[6]`, ID 0x0FD20002, made in metal with 19 spare cells; replaced by release 1.5, not fabricated |
| 1.5 (layout revision 2) | commit 4a21352: frozen design and flow of 327a2d7 with the change of release 1.4 and the framer's copies | `make_r16` | `ofdr_chip_rev2` SIGNOFF PASS, 29 passed; `ofdr_chip` SIGNOFF PASS, 28 passed; release bars not run | release 1.4's change and the framer's copies of the channel B enables, in metal with 39 spare cells |

The records of each release follow its design commit on the main line.
`make signoff` on a later commit builds the layout of release 1.3 and its
revision 2, release 1.4, the newest signed-off release in the table.

<img src="runs/make_r13d_routed.png" width="360" alt="routed ofdr_chip">

The routed core (run `make_r13d`): `hist_ram` on the north edge, the four
corrector banks in the middle, 60 um clear of the core's east edge, with the
root clock gates between the pairs,
`align_ram` at the west and `obuf_ram` at the south-east, inside the pad
ring. The pads themselves are left out of the picture; `runs/pad_map.png`
shows them.

## Targets and results

Figures come from run `make_r13d` (commit 327a2d7, runs/make_r13d.rst),
from its sign-off run and from the project's scripts on its database, unless
the row says otherwise. Run `make_r15` rebuilt that database byte for byte
and its sign-off read the same figures. The second table gives the figures
that layout revision 2 (release 1.4) changes.

| Target | Limit | Measured | Run or script | State |
| --- | --- | --- | --- | --- |
| Throughput | at least 499 pairs per 1,000 cycles | 500 | bench `test=workload` | met |
| Latency, ADC pin to interpolator | at most 128 cycles, equal in every run | 115 in every run | bench, 12 runs | met |
| Testbench on RTL and both netlists | 12 runs pass | 16 of 16 bench items; gatesim 24 of 24 | sign-off bench and gatesim | met |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20, exactly at the bars (runs/mutants.rst) | sign-off mutants | met |
| Setup in every mode at slow, typical and fast | no negative slack | +0.594 ns at slow, +0.394 ns at typical, worst +0.262 ns at fast (func and bist; release 1.2: +0.130, +0.505 and +0.318 ns) | sign-off slack | met |
| Hold in every mode at slow, typical and fast | no negative slack | worst +0.027 ns (func, bist and shift, fast; release 1.2: +0.026 ns) | sign-off slack | met |
| Port registers, clock pin slew | within 0.5 ns (1.2 ns in shift); 150 ps at the typical corner | 1.168 ns in shift; 53.3 ps; 21 of 21 items | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | sign-off electrical | met |
| Static IR drop | 1.6% at full load (2% per rail at 1.25 times full load) | VDD 4.93 mV (0.411%) at full load (120.6 mW), so 0.51% at 1.25 times; `scripts/ir_map.py` at the kit's layer values reads VDD 0.29% and VSS 0.23% (0.36% and 0.29% at 1.25 times) at 75.7 mW (Open items) | sign-off ir; `scripts/ir_map.py` | met at sign-off |
| Grid current density | the kit's limits | worst part 49% (VSS Metal1, 0.677 of 1.385 mA/um) of the 105 C limit; 125 C and the supply pads unchecked, since the kit gives no limit there (Open items) | `make grid-current` | met at 105 C |
| Spares and decaps | spares within about 110 um of every point; decaps derived from the switched charge | 110 clusters of 1,430 cells, every point within 108.1 um; 93,284 decaps (1,129,027 um2, all LOCKED), estimated 3.45 nF, 7.73 times the 0.447 nF switched in one cycle | floorplan check, `make decap-amount` | met |
| DRC with density, LVS | clean | DRC clean (3 of 3 items), LVS clean (26 of 26 items) | sign-off drc, lvs | met |
| Routing, antennas, equivalence, RTL check | clean, proved | every item passed | sign-off routing, antenna, equiv, rtl | met |
| Idle and partial standard-cell power | at most 15% and 55% of full load | idle 4.8%, partial 53.4% of full load with the shared 2,048-sample sweep | `scripts/power_workloads.py` | met |
| Clock gating | at least 90% of flops | 95.0% of 5,491 (the 110 spare flip-flops count as ungated; release 1.2: 97.0% without spares) | `scripts/gating_share.py` | met |
| Scan shift through every chain | all chains | 8 chains of 672 to 673 flops shift, load, capture and unload exactly | `scripts/scan_shift.py` | met |
| Memory BIST on the final netlist | all seven macros pass; a planted fault is reported | BIST_RESULT 0x100 clean, exactly bit 5 with a stuck bit in `bank_ram2` | `scripts/bist_netlist.py` | met |
| No control output unknown after reset | four-state simulation | every control output 0 or 1 from cycle 3 | `scripts/four_state.py` | met |
| `irq` two-cycle path | proved | proved by k-induction (run `irq_proof`) | `make irq-proof` | met |
| Hand-off views | written and read back | 12 views (291 MB) written by `make handoff` from run `make_r13d`'s database and read back by `make check-views` (PASS): GDS, LEF, netlist without the decaps, Liberty and SPEF at slow, typical and fast, three SDC; `out_clk` arcs of the inverted edges only. Liberty models within 0.045 ns of flat timing at every port but `rst_n`, without the derates, which the models leave out (run `model_compare_r13d`) | `make handoff`, `make check-views`, `make compare-models` | met |
| Planned size | first synthesis at TAPS = 3, about 47,400 logic cells (first estimate about 32,000) | 47,375 logic cells after synthesis (doc/plan.rst, Sizing) | synthesis | met |

Layout revision 2 (release 1.5), from run `make_r16`'s sign-off of
`ofdr_chip_rev2` and the project's scripts on its database; every target
not listed here reads as in release 1.3.

| Target | Limit | Measured on revision 2 | Run or script | State |
| --- | --- | --- | --- | --- |
| Metal-only change | base layers, ports, pins, outline and clock tree kept but for the spare flip-flops; no cell added, removed, moved or resized | `[frozen]` 7 of 7 items; cells added, removed, resized, moved 0; 39 of 1,430 spare cells used; 158 nets rerouted | sign-off frozen, goals | met |
| Testbench on the patched RTL and both netlists | 12 runs pass | 16 of 16 bench items; gatesim 24 of 24; the `meeting` run's channel B check fails on release 1.4's RTL with 20 errors (word 1 of two late sweeps) | sign-off bench and gatesim | met |
| Framer unit tests | all pass | 12 of 12 on the patched RTL and model; the rewritten-entry test fails on the old framer | `make rev2-unit` | met |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 in control | 99.5% of lines, 99.0% of branches; 26 of 30, 14 of 20, exactly at the bars | sign-off coverage, mutants | met |
| Setup in every mode | no negative slack | +0.555 ns at slow, +0.394 ns at typical, worst +0.262 ns at fast (func and bist; release 1.4: +0.578, +0.394 and +0.262 ns) | sign-off slack | met |
| Hold in every mode | no negative slack | worst +0.027 ns (func, bist and shift, fast); shift hold at slow +0.193 ns; through the spare cells +0.099 ns at fast | sign-off slack; `flow/rev2_paths.tcl` | met |
| Port registers, clock pin slew | as release 1.3 | 1.167 ns in shift; clock pin slew 57.2 ps (release 1.3: 53.3 ps); 21 of 21 items | sign-off clocks | met |
| Static IR drop, power | 1.6% at full load | VDD 4.93 mV (0.411%) at full load (120.67 mW) | sign-off ir, power | met |
| Own scripts | all pass | scan shift through 8 chains of 672 to 675 flops (5,386 in all); BIST on the final netlist; four-state; idle 4.8% and partial 53.4% of full load; gating 95.1% of 5,491; IR map (VDD 0.29%, VSS 0.23%); pad map; floorplan check; grid current (worst part 48.9%); decap amount (93,284, all locked) | `scripts/signoff_all.py` | met |
| `irq` over `STATUS[6:0]` two-cycle path | proved | proved (`make rev2-irq-proof`, run `rev2_irq_proof`) | `make rev2-irq-proof` | met |
| Hand-off views | written and read back | 12 views (291 MB) of revision 2 read back (`check_views` PASS); Liberty models within 0.0445 ns of flat timing at every port but `rst_n` | `make rev2-handoff` | met |

The IR map at full load is `runs/ir_map.png`, the pad map `runs/pad_map.png`
and the workload power table `runs/power_workloads.rst`, all from run
`make_r13d`. The package and board view of the chip is
doc/integration.rst.

## Open items

Nothing is open at sign-off of release 1.5's layout revision 2 or of
release 1.3. `signoff/pending` is empty. A clean `make signoff` took 7 h 8 min
on 8 threads before the release bars (run `make_r15`), since the two levels'
sign-off runs must take turns on a 47 GB machine (run `make_r14`).
Run `make_r16` took 3 h 51 min through both sealed GDS and 2 h 9 min for
the two levels' sign-off and own scripts. These weaknesses stand:

- Release 1.5 was not signed off by one `make signoff` from a clean
  checkout of its commit, and its release bars were not run (run
  `make_r16`).
- Layout revision 2: the register file's nets that the change reads are
  found by function in random simulation of the frozen netlist and checked
  against the patched synthesis over 4,096 patterns; sign-off's equivalence
  check is what proves them. Random patterns cannot tell a net from one that
  a rare wide term gates: a dry run took such a near-copy of `m_first`,
  which failed equivalence (runs/rev2_framer_dry.rst). The framer's inputs
  and pins are therefore found in the buffer trees of their flip-flops.
- The detailed router's first pass rerouted 75 nets beyond the 83 whose
  pins changed (158 in all). Setup at the slow corner is +0.555 ns against
  release 1.4's +0.578 ns, on the soft reset's path into the estimator's
  `hist_b_addr`, whose wires the change does not touch by name; the cause
  of the 0.023 ns was not traced (run `make_r16`).
- The framer's copies meet hold through chains of six and seven spare cells
  on the entries, sized on release 1.3's routed flow database, where the
  entries' clock came 0.8 ns before the copies'. On the repaired database it
  comes only 0.37 ns before, so the chains leave +0.768 and +0.817 ns, and
  one or two cells each would have done. The cause of the later clock after
  the repair rounds was not traced. The worst hold path through the spares
  is +0.099 ns at the fast corner, from `out_m_tag` (run `make_r16`).
- In a clone that already holds the release 1.3 database, `make signoff`
  starts the flow afresh after a change of `flow/rev2.mk` or
  `flow/rev2_eco.tcl`, because the flow's settings stamp counts every script
  under `flow/` but the listed post-route ones. Run `make rev2` and
  `scripts/signoff_all.py` there instead, as run `make_r16` did.
- The bench's channel B check (run `meeting`) reaches the late first
  instant by 9 and 10 edges, takes the instants from the model, and covers
  only the `meeting` run. It does not reach a write served between the
  decisions of the next two sweeps, a late sweep whose sweep after next has
  no pairs, a soft reset or BIST between the sweeps, or `TAPS` = 4.
- Of the framer's unit tests only the test with rewritten entries can tell
  a copy from the entry itself, and it runs in the free-running build only.
  A soft reset between a sweep's `m_first` and its first pair is not driven.
- The model self-tests of the CORDIC and the interpolator still assert the
  old accuracy figures (2 LSB, 0.6 LSB) on the inputs they draw, and pass
  (runs/accuracy_search.rst). They belong to the frozen release 1.3.
- Release 1.5 keeps release 1.4's ID 0x0FD20002, since release 1.4 was
  not fabricated.
- Round `slow_func` of the repair rounds spends about 52 of its 66 min in
  hold repair, whose last 200 of 310 iterations sit on `out_data[12]`, an
  output port that the command does not repair and the round's delay-cell
  loop after it does (runs/make_r15.rst). Release 1.3's flow is frozen, so
  the order was not changed.
- The repair rounds still run nine rounds, and the final read decides
  whether they are done. In run `make_r13d` it found no miss, so the extra
  iterations were never needed on a clean run. They were proven only on the
  first candidate's database (runs/final_read.rst), where one iteration
  repaired its three SRAM pins in 70 min on 4 threads. The rounds' own
  margins still do not bound their estimate error (runs/eco_margins.rst);
  the read is what bounds it now.
- The rounds of run `make_r13d` changed 2,344 cells, fewer than release
  1.2's 2,718, but took 2 h 34 min against 1 h 50 min. `slow_func` and
  `slow_fix` took about twice their time in release 1.2, which was not
  traced (runs/make_r13d.rst).
- With the corner-scaled layer values the routed flow database reaches the
  rounds with `u_interp_b` at +0.997 ns (release 1.2: -1.164 ns), but on the
  five traced nets round `u_align_ram` the extraction still reads 0.84 to
  1.33 times the scaled values (runs/make_r13d.rst).
- The fast rounds' SRAM pin limits and the decaps' Metal1 check acted on
  nothing in run `make_r13d`; each has been seen to act only on a spoilt
  database (`tests/macro_limits_bad.tcl`, `tests/final_decaps_bad.sh`). The
  limits look only at nets whose pins a round changed, not at nets whose
  cells it moved.
- The grid's current density is checked against the kit's limits at 105 C,
  the only limits the kit gives. At 125 C it is unchecked, and the supply
  pads' currents are unchecked, since the kit gives no pad rating.
- The decaps' capacitance is an estimate from their gate oxide area only.
- Release 1.3 meets setup at the slow corner with +0.594 ns against release
  1.2's +0.130, but loses 0.112 and 0.056 ns at the typical and fast corners
  and 0.058 ns of shift-mode hold at the slow one
  (runs/compare_paths_r13d.rst).
- The layer values of the repair after global route are a fit to the
  extraction of one routed database. Their resistance (0.431 to 0.442
  ohm/um) lies within 2% of the kit's 0.088 ohm per square at the least
  width of 0.2 um (runs/flow_convergence.rst).
- Per-unit gate windows were built and tested on a branch kept in the
  history (merges d57e7e3 and aa72ab7). At the clock tree they read partial
  load at 52.3% against 53.3% for the frozen gating, but only because full
  load rises by 1.7 mW in their clock tree: partial-load power itself rises
  from 31.277 to 31.552 mW. They also leave the control mutants at 13 of 20
  against 14, because a window that is too wide changes no pin. The release
  keeps the frozen gating, whose partial load is within the limit
  (runs/gating_synth.rst).
- The Liberty models leave out the 5% derates (up to 0.45 ns of input
  setup at the slow corner), read output hold from the latest path, and
  cannot express `rst_n`'s budget, which ignores clock latency. The
  integration notes give these margins (runs/model_compare.rst).
- Mutants pass exactly at the bars; the ten survivors are judged one by one
  in runs/mutants.rst.
- The IR map (`scripts/ir_map.py`) solved the grid at the platform's
  signal-wire layer values (Metal1 1.367 against the kit's 0.135 ohm per
  square, vias 2 against 20 ohm per cut), which made millivolt steps of
  small rail changes. So its VDD figure doubled from 0.48% on release 1.2 to
  0.93% on the first 1.3 candidate while sign-off's moved from 0.383% to
  0.417%; the decaps, the spares and the load were ruled out. Sign-off's
  figures are the right ones. The map now takes the kit's values from the
  technology LEF and fails unless the solver prints them back: it reads
  0.25% and 0.29% on the two databases, and fed at the bond pads as sign-off
  feeds, it matches sign-off within 1% per milliwatt (runs/ir_map_trace.rst,
  runs `ir_trace_adopt2_kit`, `ir_trace_r13c_kit`, `ir_trace_r13c_pin`). The
  earlier per-instance reading of run `ir_load` (VDD 3.29%) was not repeated
  at the kit's values, and the steps in the solver's rail model were not
  traced into its source.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the compile order |
| `model/` | bit-exact Python model of every unit and of the chip |
| `tb/` | top-level testbench, the generator of its vectors, and the netlist benches for scan and BIST |
| `tests/cases/` | vectors written by `tb/gen_cases.py` |
| `tests/unit/` | unit testbenches against the unit models |
| `eco/` | patches of layout revision 2 to the RTL, model, testbench, design description and framer unit tests, which `make rev2-copy` applies to a copy |
| `constraints/` | SDC for `func`, `bist`, `shift` and scan capture |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks, the floorplan script and the ECO rounds; `flow/trials/` holds trials that `make signoff` does not run |
| `scripts/` | the project's own checks, pictures and the sign-off runner |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification (`plan.rst`), interface, unit sections, integration notes, design review |
| `runs/` | run table, records, pictures and `signoff.csv` |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. It also uses Verilator, Icarus Verilog, Yosys
with `read_slang`, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA,
Magic, Netgen, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
NumPy and matplotlib (`$PYTHON`, for the IR and pad maps), and the IHP SG13G2
kit in `$PDK_ROOT`.

`make signoff` checks all of these first (`make prerequisites`, a few
seconds), with 20 GB free under `build/`, and stops before the flow starts if
one is missing. The Python modules install with

    python3 -m pip install numpy matplotlib

where `python3` is the interpreter that `$PYTHON` names (default `python3`).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command, step by step with a summary: lock, design, bench, coverage and mutants; unit tests; the irq proof; the four-state simulation; synthesis and placement with the floorplan and clock-gating checks; the early sign-off run |
| `make signoff` | from a clean checkout: flow to GDS, the nine ECO rounds, and with `TAPEOUT_FLOW=1` the final read, up to `ECO_ITERATIONS` (2) extra iterations and the decaps; then seal ring and fill, the full sign-off run and the project's own scripts, with a summary in `build/flow/signoff_all/summary.txt` |
| `make prerequisites` | the tools, Python modules, kit views and disk space that `make signoff` needs |
| `make gds`, `make eco`, `make finish-gds` | the stages of `make signoff` one at a time |
| `make grid-current`, `make decap-amount`, `make spare-table` | the grid's current density against the kit's limits, the decap count and capacitance, and the spare cell table, on the database of `make signoff` |
| `make handoff`, `make check-views` | GDS, LEF, Liberty and SPEF of each corner, netlist and SDC in `build/flow/handoff`, and their read-back in KLayout, OpenROAD and OpenSTA |
| `make compare-models` | each corner's Liberty model timed in a one-instance wrapper against the flat netlist and SPEF, port by port (within 0.05 ns, without the derates) |
| `signoff run signoff/ofdr_chip.toml -D flow=build/flow --release` | the release bars on the database of `make signoff` |
| `make irq-proof` | the formal proof that `irq` holds every level for two cycles |
| `make rev2-copy`, `make rev2-bench`, `make rev2-unit`, `make rev2-irq-proof` | layout revision 2: the patched copy of the RTL, model, testbench and framer unit tests in `build/rev2`, its bench through `signoff`, the framer's unit tests, and the `irq` proof on its register file |
| `make rev2-synth`, `make rev2` | the patched copy's synthesis by the frozen script, and the metal-only change on release 1.3's final database through the sealed and filled GDS (`build/flow/finished_rev2`) |
| `make rev2-kept KEPT=FOLDER` | only the change, from a kept release 1.3 build's eco results folder |
| `make rev2-signoff`, `make rev2-handoff` | sign-off of `ofdr_chip_rev2` with the own scripts, and the hand-off views of revision 2 |
| `make clock-tree-report` | insertion delay, skew, leaf length and clock pin slew below each root gate (`CLOCK_ODB` names the database) |
| `make eco-timing` | worst paths of the repaired database one corner at a time |
| `make bench`, `make unit`, `make cases` | the testbench through `signoff`, the unit testbenches, the bench vectors |
| `make place`, `make placed-timing`, `make picture` | placement, its worst paths, the layout picture |

`build/` holds every generated file and is never committed.
