# ofdr_chip: chirp-rate tracker and resampler

`ofdr_chip` replaces the optical k-clock of a fiber OFDR interrogator. It takes
three 100 MS/s ADC channels, tracks the laser sweep on the auxiliary
interferometer with a sliding least-squares fit and a predictive sweep
corrector, and resamples both measurement channels onto a uniform
optical-frequency grid with Farrow interpolators. Resampled pairs leave on a
16-bit bus with a forwarded clock. The chip is built flat in IHP SG13G2 with
79 pads and seven SRAM macros, on a die of 2,240 x 2,840 um.

**Sign-off: SIGNOFF PASS. Release 1.2: design and flow of commit b0f753a.**
Run `make_adopt2` (runs/make_adopt.rst) is `make signoff` from a clean
checkout of commit b0f753a with an empty `HOME`, on 8 threads, run once from
start to end: it printed `SIGNOFF PASS ofdr_chip: 28 passed; not applicable:
lock, frozen, rebuilt, levels, faults, record`, and every one of the
project's own scripts passed on its database. In the same clone,
`signoff run --release` printed `SIGNOFF PASS ofdr_chip: 29 passed`, and the
hand-off views were written and read back; run `model_compare_adopt2` then
compared their timing models with flat timing.

**Release 1.3 is not signed off.** It adds spare cells, locked decaps and a
check of the grid's current density to the layout of release 1.2 (doc/plan.rst,
Spare cells, decoupling capacitance and grid current). Its candidate run,
`make_r13c` (`make signoff` from a clean checkout of commit 2137500, which
turns `TAPEOUT_CELLS` on), printed `SIGNOFF FAIL ofdr_chip (not signed off):
27 passed; failed: electrical`: two SRAM inputs over their slew limit
(0.623 and 0.609 ns against 0.595) and one SRAM output over its load limit
(66.0 against 64 fF) at the slow corner. Everything else passed, setup and
hold with more room than release 1.2 at the slow corner (runs/make_r13.rst).
So `TAPEOUT_CELLS` stays 0 on the main line, and `make signoff` still builds
the layout of release 1.2. With it at 0, the flow of the final commit runs
the same tool commands as commit b0f753a, but `make signoff` of the final
commit was not run again: it adds the prerequisites check first and the grid
current step last, which were run on their own on the databases of runs
`make_adopt2` and `make_r13c`. The spare, decap and grid-current steps, and the
checks that know the spares, run in CI's placement and with
`make signoff TAPEOUT_CELLS=1`.

| Release | Design and flow | Run | Sign-off | What changed |
| --- | --- | --- | --- | --- |
| 1.0 | commit 0987851 | `make_release3` | SIGNOFF PASS, 28 passed; release bars 29 passed | first release |
| 1.1 | commit 2cd1899 | `make_converge` | SIGNOFF PASS; release bars 29 passed | repair after global route on layer values fitted to the extraction |
| 1.2 | commit b0f753a | `make_adopt2` | SIGNOFF PASS, 28 passed; release bars 29 passed | wire channel east of the bank block, firm root gates, clock fanout cap |
| 1.3 candidate | commit 2137500, in the main line's history through merge 43ce149; its flow is the main line's with `TAPEOUT_CELLS=1` | `make_r13c` | SIGNOFF FAIL, 27 passed; electrical: three SRAM pins at the slow corner | spare cells, locked decaps, grid current check |

The records of each release follow its design commit on the main line.
`make signoff` on a later commit builds the layout of release 1.2, the newest
signed-off release in the table.

<img src="runs/routed.png" width="360" alt="routed ofdr_chip">

The routed core (run `make_adopt2`): `hist_ram` on the north edge, the four
corrector banks in the middle, 60 um clear of the core's east edge, with the
root clock gates between the pairs,
`align_ram` at the west and `obuf_ram` at the south-east, inside the pad
ring. The pads themselves are left out of the picture; `runs/pad_map.png`
shows them.

## Targets and results

Figures come from run `make_adopt2` (commit b0f753a, runs/make_adopt.rst),
from its sign-off run and from the project's scripts on its database, unless
the row says otherwise.

| Target | Limit | Measured | Run or script | State |
| --- | --- | --- | --- | --- |
| Throughput | at least 499 pairs per 1,000 cycles | 500 | bench `test=workload` | met |
| Latency, ADC pin to interpolator | at most 128 cycles, equal in every run | 115 in every run | bench, 12 runs | met |
| Testbench on RTL and both netlists | 12 runs pass | 16 of 16 bench items; gatesim 24 of 24 | sign-off bench and gatesim | met |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20, exactly at the bars (runs/mutants.rst) | sign-off mutants | met |
| Setup in every mode at slow, typical and fast | no negative slack | worst +0.130 ns (func and bist, slow); +0.505 ns at typical, +0.318 ns at fast (release 1.1: +0.249 ns) | sign-off slack | met |
| Hold in every mode at slow, typical and fast | no negative slack | worst +0.026 ns (func, bist and shift, fast; release 1.1: +0.053 ns) | sign-off slack | met |
| Port registers, clock pin slew | within 0.5 ns (1.2 ns in shift); 150 ps at the typical corner | 0.322 ns (`bus_data[14]`, slow); 1.129 ns in shift; 64.1 ps; 21 of 21 items | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | sign-off electrical | met |
| Static IR drop | 1.6% at full load (2% per rail at 1.25 times full load) | VDD 4.60 mV (0.383%), VSS 3.63 mV (0.302%) at full load (119.3 mW), so 0.48% and 0.38% at 1.25 times; `scripts/ir_map.py` read VDD 0.48% and VSS 0.50% at 74.3 mW at the platform's signal-wire layer values, and reads 0.25% and 0.23% at the kit's (run `ir_trace_adopt2_kit`, Open items) | sign-off ir; `scripts/ir_map.py` | met at sign-off |
| DRC with density, LVS | clean | DRC clean (3 of 3 items), LVS clean (26 of 26 items) | sign-off drc, lvs | met |
| Routing, antennas, equivalence, RTL check | clean, proved | every item passed | sign-off routing, antenna, equiv, rtl | met |
| Idle and partial standard-cell power | at most 15% and 55% of full load | idle 4.8%, partial 53.3% of 58.84 mW with the shared 2,048-sample sweep (58.6% with 1,024-sample sweeps in run `make_signoff2`) | `scripts/power_workloads.py` | met |
| Clock gating | at least 90% of flops | 97.0% of 5,381 | `scripts/gating_share.py` | met |
| Scan shift through every chain | all chains | 8 chains of 672 to 673 flops shift, load, capture and unload exactly | `scripts/scan_shift.py` | met |
| Memory BIST on the final netlist | all seven macros pass; a planted fault is reported | BIST_RESULT 0x100 clean, exactly bit 5 with a stuck bit in `bank_ram2` | `scripts/bist_netlist.py` | met |
| No control output unknown after reset | four-state simulation | every control output 0 or 1 from cycle 3 | `scripts/four_state.py` | met |
| `irq` two-cycle path | proved | proved by k-induction (run `irq_proof`) | `make irq-proof` | met |
| Hand-off views | written and read back | 12 views (306 MB) written by `make handoff` from run `make_adopt2`'s database and read back by `make check-views` (PASS): GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, three SDC; `out_clk` arcs of the inverted edges only. Liberty models within 0.045 ns of flat timing at every port but `rst_n`, without the derates, which the models leave out (run `model_compare_adopt2`, runs/model_compare.rst) | `make handoff`, `make check-views`, `make compare-models` | met |
| Planned size | first synthesis at TAPS = 3, about 47,400 logic cells (first estimate about 32,000) | 47,375 logic cells after synthesis (doc/plan.rst, Sizing) | synthesis | met |

The IR map at full load is `runs/ir_map.png`, the pad map `runs/pad_map.png`
and the workload power table `runs/power_workloads.rst`, all from run
`make_adopt2`. The package and board view of the chip is
doc/integration.rst.

## Open items

Nothing is open at sign-off of release 1.2; `signoff/pending` is empty.
These weaknesses stand:

- Release 1.3 (spare cells, decaps, grid current) is not signed off. Its
  candidate run `make_r13c` failed the electrical check on two SRAM input
  slews (`bank_ram2` `A_ADDR[6]` 0.623 ns, `bank_ram3` `A_DIN[13]` 0.609 ns,
  limit 0.595) and one SRAM output load (`hist_ram` `B_DOUT[10]` 66.0 fF,
  limit 64) at the slow corner. The last slow round had read all three
  inside its margins, so the margins did not bound the round's estimate
  error, as the next item warns. A second extraction inside that round, or a
  round after `fast_fix` that checks the SRAM pins on a fresh extraction,
  would fix it at the cause. It needs a new clean run of about five hours,
  since the repair rounds took 3 h 55 min with the decaps in (1 h 53 min in
  release 1.2) and changed 5,230 cells against 2,718 (runs/make_r13.rst).
  Only this one attempt at release 1.3 was run.
- The ECO still runs nine rounds. Three changes went at the cause of the
  long-net misses: the repair after global route on layer values fitted to
  the extraction (release 1.1: setup at the first round's start from -5.24
  to -0.38 ns), the wire channel east of the bank block (release 1.2: nets
  over 1,000 um longer than their half-perimeter from 32 to 2, wire from
  2.57 to 2.44 m), and hold repaired to the rounds' margin at the clock tree
  (trial `hm10`, not adopted). The rounds still fix classes: the fast
  corner's hold, the port clocks and the SRAM inputs.
- Release 1.2's routed flow database started the rounds with a setup miss
  of -1.164 ns in `u_interp_b`. Run `trace_interp_b` traced it to five nets
  routed 3.3 to 4.1 times their half-perimeter round `u_align_ram`, which
  placement estimates cannot see, and to capacitance per micron that the
  repair after global route underestimates, since its layer values are
  nominal and the slow corner takes 1.12 times nominal. It recurs on the
  release 1.3 candidate at -0.009 ns. Trial `rc_corner` scales the layer
  values to the corner and routes the path at +1.00 ns (runs/rc_corner.rst,
  `flow/trials/rc_corner`); it is not in any release and has not been
  through the repair rounds.
- The grid's current density is checked against the kit's limits at 105 C
  (worst part 18% on release 1.2, 23% on the 1.3 candidate), the only limits
  the kit gives. At 125 C it is unchecked, and the supply pads' currents
  (up to 25 mA) are unchecked, since the kit gives no pad rating.
- Release 1.2 meets setup and hold with about half the room of release 1.1
  (+0.130 against +0.249 ns, +0.026 against +0.053 ns). The paths of
  release 1.1 cannot be compared, since its database was not kept. Against
  the release 1.3 candidate, `scripts/compare_paths.py` gives the worst slack
  of each unit in every mode and corner (runs/compare_paths_r13.rst): the
  candidate gains 0.048 ns of setup and 0.005 ns of hold at the worst
  corners, while the units beside the banks lose up to 1.5 ns of their room.
- The margins of the last slow round (SRAM outputs over 56 of 64 fF, nets
  over 270 of 300 fF, pins over 2.25 of 2.507 ns, SRAM inputs over 0.45 of
  0.5 ns) were set from the misses of trial runs. Run `eco_margins`
  measured them: the rounds' extraction equals sign-off's byte for byte,
  and the rounds after `slow_fix` move slew by 1% and load by 7% at most,
  but the round's own session reads the nets it changes up to 1.26 times
  low on slew and 1.48 times low on load near the limits (a buffer read at
  194 fF drove 287 fF at sign-off). The margins held on release 1.1 because
  the largest errors fell on pins with room, not because they bound the
  error (measured on release 1.1, not on release 1.2). On the release 1.3
  candidate they did not hold. A second extraction inside the round would
  fix it at the cause and was not built (runs/eco_margins.rst). The bus hold at the slow corner
  rests on delay cells placed by the rounds.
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
  setup at the slow corner), read output hold from the latest path (up to
  0.045 ns optimistic, 0.005 ns inside the comparison's tolerance; release
  1.1's views missed it by 0.001 ns), and cannot express `rst_n`'s budget,
  which ignores clock latency. The integration notes give these margins
  (runs/model_compare.rst).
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
| `make signoff` | from a clean checkout: flow to GDS, the nine ECO rounds, seal ring and fill, the full sign-off run and the project's own scripts, with a summary in `build/flow/signoff_all/summary.txt` |
| `make prerequisites` | the tools, Python modules, kit views and disk space that `make signoff` needs |
| `make gds`, `make eco`, `make finish-gds` | the stages of `make signoff` one at a time |
| `make grid-current`, `make decap-amount`, `make spare-table` | the grid's current density against the kit's limits, the decap count and capacitance, and the spare cell table, on the database of `make signoff` |
| `make handoff`, `make check-views` | GDS, LEF, Liberty and SPEF of each corner, netlist and SDC in `build/flow/handoff`, and their read-back in KLayout, OpenROAD and OpenSTA |
| `make compare-models` | each corner's Liberty model timed in a one-instance wrapper against the flat netlist and SPEF, port by port (within 0.05 ns, without the derates) |
| `signoff run signoff/ofdr_chip.toml -D flow=build/flow --release` | the release bars on the database of `make signoff` |
| `make irq-proof` | the formal proof that `irq` holds every level for two cycles |
| `make clock-tree-report` | insertion delay, skew, leaf length and clock pin slew below each root gate (`CLOCK_ODB` names the database) |
| `make eco-timing` | worst paths of the repaired database one corner at a time |
| `make bench`, `make unit`, `make cases` | the testbench through `signoff`, the unit testbenches, the bench vectors |
| `make place`, `make placed-timing`, `make picture` | placement, its worst paths, the layout picture |

`build/` holds every generated file and is never committed.
