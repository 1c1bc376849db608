# ofdr_chip: chirp-rate tracker and resampler

`ofdr_chip` replaces the optical k-clock of a fiber OFDR interrogator. It takes
three 100 MS/s ADC channels, tracks the laser sweep on the auxiliary
interferometer with a sliding least-squares fit and a predictive sweep
corrector, and resamples both measurement channels onto a uniform
optical-frequency grid with Farrow interpolators. Resampled pairs leave on a
16-bit bus with a forwarded clock. The chip is built flat in IHP SG13G2 with
79 pads and seven SRAM macros, on a die of 2,240 x 2,840 um.

**Sign-off: SIGNOFF PASS. Release 1.1: design and flow of commit 2cd1899;
tag `v1.1` marks the commit that adds this run's records to it.**
Run `make_converge` (runs/make_converge.rst) is `make signoff` from a clean
checkout of commit 2cd1899 with an empty `HOME`, on 8 threads, run once from
start to end: it printed `SIGNOFF PASS ofdr_chip: 28 passed; not applicable:
lock, frozen, rebuilt, levels, faults, record`, and every one of the
project's own scripts passed on its database. In the same clone,
`signoff run --release` printed `SIGNOFF PASS ofdr_chip: 29 passed`, and the
hand-off views were written and read back. Against release 1.0 (run `make_release3`, commit
0987851, tag `v1.0`), the flow repairs after global route on layer values
fitted to the extraction, and its ECO has a ninth round (runs/make_converge.rst,
runs/flow_convergence.rst). The commits after 2cd1899 change documents and
records, the hand-off script `flow/handoff.tcl` and its read-back
`scripts/check_views.py`, which `make signoff` does not run, and add trials
in `flow/trials/` that it does not run either. So `make signoff` of the
final commit is run `make_converge`. The hand-off script now takes out the
`out_clk` tables that the inverted forwarding does not give; run
`handoff_outclk` wrote the release's views again from run `make_converge`'s
database with it (runs/handoff_views.rst).

<img src="runs/routed.png" width="360" alt="routed ofdr_chip">

The routed core (run `make_converge`): `hist_ram` on the north edge, the four
corrector banks in the middle with the root clock gates between the pairs,
`align_ram` at the west and `obuf_ram` at the south-east, inside the pad
ring. The pads themselves are left out of the picture; `runs/pad_map.png`
shows them.

## Targets and results

Figures come from run `make_converge` (commit 2cd1899, runs/make_converge.rst),
from its sign-off run and from the project's scripts on its database, unless
the row says otherwise.

| Target | Limit | Measured | Run or script | State |
| --- | --- | --- | --- | --- |
| Throughput | at least 499 pairs per 1,000 cycles | 500 | bench `test=workload` | met |
| Latency, ADC pin to interpolator | at most 128 cycles, equal in every run | 115 in every run | bench, 12 runs | met |
| Testbench on RTL and both netlists | 12 runs pass | 16 of 16 bench items; gatesim 24 of 24 | sign-off bench and gatesim | met |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20, exactly at the bars (runs/mutants.rst) | sign-off mutants | met |
| Setup in every mode at slow, typical and fast | no negative slack | worst +0.249 ns (func and bist, fast); +0.255 ns at slow, +0.370 ns at typical | sign-off slack | met |
| Hold in every mode at slow, typical and fast | no negative slack | worst +0.053 ns (shift, func and bist, fast) | sign-off slack | met |
| Port registers, clock pin slew | within 0.5 ns (1.2 ns in shift); 150 ps at the typical corner | 0.434 ns (`bus_data[13]`, slow); 1.101 ns in shift; 66.1 ps; 21 of 21 items | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | sign-off electrical | met |
| Static IR drop | 1.6% at full load (2% per rail at 1.25 times full load) | VDD 4.67 mV (0.389%), VSS 3.70 mV (0.308%) at full load (119.6 mW), so 0.49% and 0.39% at 1.25 times; `scripts/ir_map.py` reads VDD 0.50% and VSS 0.61% (0.62% and 0.76% at 1.25 times) at 74.6 mW, but its session reads 3.29% on VDD with the load given per instance (Open items) | sign-off ir; `scripts/ir_map.py` | met at sign-off |
| DRC with density, LVS | clean | DRC clean (3 of 3 items), LVS clean (26 of 26 items) | sign-off drc, lvs | met |
| Routing, antennas, equivalence, RTL check | clean, proved | every item passed | sign-off routing, antenna, equiv, rtl | met |
| Idle and partial standard-cell power | at most 15% and 55% of full load | idle 4.7%, partial 53.3% of 59.15 mW with the shared 2,048-sample sweep (58.6% with 1,024-sample sweeps in run `make_signoff2`) | `scripts/power_workloads.py` | met |
| Clock gating | at least 90% of flops | 97.0% of 5,381 | `scripts/gating_share.py` | met |
| Scan shift through every chain | all chains | 8 chains of 672 to 673 flops shift, load, capture and unload exactly | `scripts/scan_shift.py` | met |
| Memory BIST on the final netlist | all seven macros pass; a planted fault is reported | BIST_RESULT 0x100 clean, exactly bit 5 with a stuck bit in `bank_ram2` | `scripts/bist_netlist.py` | met |
| No control output unknown after reset | four-state simulation | every control output 0 or 1 from cycle 3 | `scripts/four_state.py` | met |
| `irq` two-cycle path | proved | proved by k-induction (run `irq_proof`) | `make irq-proof` | met |
| Hand-off views | written and read back | 12 views (307 MB) written by `make handoff` from run `make_converge`'s database and read back by `make check-views` (PASS), run `handoff_outclk` (commit f300839): GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, three SDC; `out_clk` arcs of the inverted edges only | `make handoff`, `make check-views` | met |
| Planned size | first synthesis at TAPS = 3, about 47,400 logic cells (first estimate about 32,000) | 47,375 logic cells after synthesis (doc/plan.rst, Sizing) | synthesis | met |

The IR map at full load is `runs/ir_map.png`, the pad map `runs/pad_map.png`
and the workload power table `runs/power_workloads.rst`, all from run
`make_converge`. The package and board view of the chip is
doc/integration.rst.

## Open items

Nothing is open at sign-off; `signoff/pending` is empty. These weaknesses
stand:

- The ECO still runs nine rounds (2 h 20 min on 8 threads in run
  `make_converge`). The flow repairs after global route on layer values
  fitted to the extraction, since nets between logic north and south of the
  corrector banks detour round them, which placement estimates cannot see;
  that took setup at the first round's start from -5.24 to -0.38 ns. The
  detours' cause is now tested: a 60 um wire channel between the bank block
  and the core's east edge (trial `ch60`) cut the nets over 1,000 um longer
  than their half-perimeter from 32 to 6 and the routed flow database's
  setup miss from -0.383 to -0.025 ns. Its clean `make signoff` (run
  `make_chan`, runs/make_chan.rst) passed every timing, clock, DRC, LVS and
  IR item with setup +0.266 ns and 2.45 m of wire, but failed one clock
  buffer's fanout (16 against 8) and the project's floorplan check (a root
  gate 65.5 um from the core centre), so it is not adopted; holding the
  root gates FIRM passes the floorplan check (trial `chf`). Even with the
  channel, the hold rounds, the port clocks and the SRAM inputs keep their
  rounds, and repairing hold to the rounds' margin at the clock tree (trial
  `hm10`) took the slow corner's hold work out of the rounds but not the
  fast corner's (runs/flow_convergence.rst).
- The margins of the last slow round (SRAM outputs over 56 of 64 fF, nets
  over 270 of 300 fF, pins over 2.25 of 2.507 ns, SRAM inputs over 0.45 of
  0.5 ns) were set from the misses of trial runs. Run `eco_margins`
  measured them: the rounds' extraction equals sign-off's byte for byte,
  and the rounds after `slow_fix` move slew by 1% and load by 7% at most,
  but the round's own session reads the nets it changes up to 1.26 times
  low on slew and 1.48 times low on load near the limits (a buffer read at
  194 fF drove 287 fF at sign-off). The margins held on release 1.1 because
  the largest errors fell on pins with room, not because they bound the
  error; a second extraction inside the round would fix it at the cause
  and was not built (runs/eco_margins.rst). The bus hold at the slow corner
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
- Mutants pass exactly at the bars; the ten survivors are judged one by one
  in runs/mutants.rst.
- `scripts/ir_map.py` and sign-off read the drop differently (VSS 0.61%
  against 0.308%). Run `ir_load` found the two loads spread alike, but the
  script's own grid session reads VDD 3.29% and VSS 2.16% at full load when
  each instance's power is given directly, as the sign-off command gives
  it, against 0.50% and 0.61% when the solver takes it from the activity.
  The per-instance drop is about four times the other at every node. A
  hand estimate of the grid gives a few millivolts, which sides with
  sign-off's 4.67 mV and the map's 5.97 mV, but why the solver's two ways
  of taking the load differ was not found, so the project's drop figures
  rest on the sign-off command's IR check, and the map is a picture of
  where the drop lies (runs/ir_trace.rst).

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
PASS counts as signed off. It also uses Verilator, Icarus Verilog, Yosys,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python
module (`$PYTHON_EXE`), Python 3 with matplotlib for the IR and pad maps, and
the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command, step by step with a summary: lock, design, bench, coverage and mutants; unit tests; the irq proof; the four-state simulation; synthesis and placement with the floorplan and clock-gating checks; the early sign-off run |
| `make signoff` | from a clean checkout: flow to GDS, the nine ECO rounds, seal ring and fill, the full sign-off run and the project's own scripts, with a summary in `build/flow/signoff_all/summary.txt` |
| `make gds`, `make eco`, `make finish-gds` | the stages of `make signoff` one at a time |
| `make handoff`, `make check-views` | GDS, LEF, Liberty and SPEF of each corner, netlist and SDC in `build/flow/handoff`, and their read-back in KLayout, OpenROAD and OpenSTA |
| `signoff run signoff/ofdr_chip.toml -D flow=build/flow --release` | the release bars on the database of `make signoff` |
| `make irq-proof` | the formal proof that `irq` holds every level for two cycles |
| `make clock-tree-report` | insertion delay, skew, leaf length and clock pin slew below each root gate (`CLOCK_ODB` names the database) |
| `make eco-timing` | worst paths of the repaired database one corner at a time |
| `make bench`, `make unit`, `make cases` | the testbench through `signoff`, the unit testbenches, the bench vectors |
| `make place`, `make placed-timing`, `make picture` | placement, its worst paths, the layout picture |

`build/` holds every generated file and is never committed.
