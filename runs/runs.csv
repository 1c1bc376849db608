run,design,stage reached,setup WNS adc_clk (ns),setup TNS adc_clk (ns),hold,placement overflow,DRC,core (um2),placed cell area (um2),record
early_grid,early RTL with placeholder estimator,2_4 power grid (failed),not timed,not timed,not timed,not placed,not routed,2751211,not placed,pdn_metal5.rst
early_stitch,early RTL with placeholder estimator,3_3 global placement (failed in scan stitch),not timed,not timed,not timed,0.10,not routed,2751211,not placed,flow_checks.rst
early_setup,early RTL with placeholder estimator,3_5 detailed placement (failed in setup check),not timed,not timed,not timed,0.10,not routed,2751211,not measured,flow_checks.rst
plan_core,full RTL TAPS 3,3_5 detailed placement,+1.065,0.00,not timed (ideal clocks),0.10,not routed,2751211,801509,core_size.rst
miscounted_core,full RTL TAPS 3,3_5 detailed placement,+1.313,0.00,not timed (ideal clocks),0.10,not routed,3896515,800763,core_size.rst
placed,full RTL TAPS 3,3_5 detailed placement,+1.219,0.00,not timed (ideal clocks),0.10,not routed,3166275,800719,placed_timing.rst
route_cts,full RTL TAPS 3,4 clock tree,+1.037,0.00,+0.022 slow / +0.031 fast (one corner a session),0.10,not routed,3166275,886842,first_route.rst
route_grt_pin_diodes,full RTL TAPS 3,5_1 global route (failed in hold repair with GRT-0232),not timed,not timed,not timed,0.10,not routed (global route 1 over in the bank_ram0 to bank_ram1 channel),3166275,not measured,first_route.rst
route_grt,full RTL TAPS 3,5_1 global route (failed with GRT-0116),not timed,not timed,not timed,0.10,not routed (global route 1 over on Metal4 in the bank_ram0 to bank_ram1 channel),3166275,not measured,first_route.rst
keep_chain,full RTL TAPS 3,3_5 detailed placement (out_clk delay chain kept),see placed,,not timed (ideal clocks),,not routed,3166275,,first_route.rst
channels,full RTL TAPS 3,5_1 global route (no overflow; soft blockages in the bank channels),not timed one corner at a time,,RSZ-0064 hold not all repaired,0.10,not routed (global route overflow 0),3166275,,first_route.rst
grt_repair,full RTL TAPS 3 six out_clk delay cells,5_1 global route (failed with GRT-0116 in the incremental route after repair),+0.777 slow / +5.912 fast (clock tree database one corner a session),0.00,-0.955 slow (ADC inputs) / -0.149 fast,0.10,not routed (first global route overflow 0),3166275,not measured,grt_repair.rst
route_base,full RTL TAPS 3 six out_clk delay cells,6 final and a trial of two hold rounds (slow and fast),-0.634 (signoff slow),-5.56,-1.520 (signoff shift slow),0.10,0,3166275,897665,routed.rst
root_gates,full RTL TAPS 3 root gates at the core centre,6 final,-3.457 (signoff slow),-101,-0.453 func slow / -1.310 shift slow (signoff),0.10,0,3166275,not measured,routed.rst
eco_four,full RTL TAPS 3 root gates at the core centre,6 final after four ECO rounds; sealed and filled; full sign-off (FAIL),-1.117 (signoff func slow),-6.316,+0.067 (signoff all modes and corners),0.10,0 (router); sign-off DRC and LVS clean,3166275,904404,eco.rst
eco_nets,full RTL TAPS 3 root gates at the core centre,6 final after six ECO rounds; sealed and filled; full sign-off (FAIL),-0.250 (signoff func slow),-0.528,+0.049 (signoff all modes and corners),0.10,0 (router); sign-off DRC and LVS clean,3166275,905309,eco.rst
bal,full RTL TAPS 3 root gates at the core centre,ECO trial rounds on the root_gates database (slow round with placement estimates; then global-route estimates; fast shift round stopped with DRT-0352),-1.188 / -0.37 (one-corner session after the slow round),not measured,not measured,0.10,0 (router),3166275,not measured,eco_balance.rst
make_signoff,full RTL TAPS 3 root gates at the core centre,make signoff from a clean checkout of c345f3b: flow; six ECO rounds with clock balance; sealed and filled; full sign-off (FAIL on stale pending rows and 5 clock pins at 191.87 ps),+0.347 (signoff func slow),0.000,+0.019 (signoff all modes and corners),0.10,0 (router); sign-off DRC and LVS clean,3166275,908818,make_signoff.rst
fix_nets,full RTL TAPS 3 root gates at the core centre,make_signoff's first four ECO rounds then slow nets and fast nets again at 3c4afa0; sealed and filled; full sign-off (FAIL: 1 SRAM enable 11 ps over slew; clock slew open),+0.358 (signoff func slow),0.000,+0.017 (signoff all modes and corners),0.10,0 (router); sign-off DRC and LVS clean,3166275,908728,eco_balance.rst
fix2,full RTL TAPS 3 root gates at the core centre,slow nets round with a margin repair (failed twice with RSZ-0074 on a global route of net _030141_),not timed,not timed,not timed,0.10,not routed,3166275,not measured,eco_balance.rst
eco_t1,full RTL TAPS 3 root gates at the core centre,six ECO rounds of 9077880 on a copy of make_signoff's flow database; sealed and filled; signoff --only slack clocks electrical (hold -0.048 shift fast; 2 SRAM inputs over slew; clock slew closed),+0.302 (signoff func slow),0.000,-0.048 (signoff shift fast),0.10,not run,3166275,909666,make_signoff2.rst
make_signoff2,full RTL TAPS 3 root gates at the core centre,make signoff from a clean checkout of 9077880: flow; six ECO rounds; sealed and filled; full sign-off (FAIL: hold -0.048 ns shift fast; 2 SRAM inputs over slew; stale clock slew row),+0.302 (signoff func slow),0.000,-0.048 (signoff shift fast),0.10,0 (router); sign-off DRC and LVS clean,3166275,909666,make_signoff2.rst
handoff_make_signoff2,full RTL TAPS 3 root gates at the core centre,make handoff and make check-views on run make_signoff2's database and sealed GDS: 12 views (301.8 MB) written and read back (PASS); SPEF equal to sign-off's extraction; broken copies fail the read-back,not timed,not timed,not timed,not measured,not run (GDS a copy of make_signoff2's),3166275,not measured,handoff_views.rst
power_frozen,full RTL TAPS 3 root gates at the core centre (database of make_signoff2),workload power with the shared 2048-sample sweep: idle 4.5% and partial 53.2% of full-load standard-cell power (58.6% with 1024-sample sweeps in make_signoff2); power by unit,not timed,not timed,not timed,not run,not run,3166275,909666,power_frozen.rst
irq_proof,full RTL TAPS 3 irq loaded on every second edge,RTL only: make irq-proof; control unit tests; signoff lock design bench coverage mutants (PARTIAL with every check run passing),not timed,not timed,not timed,not placed,not routed,not placed,not placed,irq_proof.rst
mutants_before,full RTL TAPS 3 root gates at the core centre,"signoff --only lock,design,bench,coverage,mutants on 95cdb47 (PARTIAL; mutants 26 of 30 and 14 of 20, 553 s)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,mutants.rst
mutants,full RTL TAPS 3 root gates at the core centre,"signoff --only lock,design,bench,coverage,mutants with run bist_reset as an extra bench (PARTIAL; mutants 26 of 30 and 14 of 20, 598 s)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,mutants.rst
ci_fail,no design (stub make targets),scripts/ci.py on a scratch Makefile of stubs: 1 of 7 steps passed and 6 failed as planted,not timed,not timed,not timed,not placed,not routed,not placed,not placed,ci_steps.rst
gating_synth,unit-window gating branch (aab6b7c; not applied),synthesis only: 47343 logic cells 5407 flops 111 clock gates against 47456 5380 108 for the frozen RTL; bench pass; control mutants 13 of 20 (bar 14),not timed,not timed,not timed,not placed,not routed,not placed,not placed,gating_synth.rst
pdn_metal5_straps,full RTL TAPS 3 root gates at the core centre,"5_1 global route from make_signoff2 synthesis and floorplan with Metal5 core straps over same-net rails; no PDN warning, no GRT overflow; CTS hold repair left -2.802 ns (RSZ-0064)",not timed,not timed,-2.802 (flow CTS repair),0.10,not routed,3166275,not measured,pdn_metal5_straps.rst
cts_macro_diameter,full RTL TAPS 3 root gates at the core centre,4 clock tree alone on the placement of make_signoff2 (macro clusters of 100 um; longest leaf 1054 um; 67 clock pins over 0.15 ns slow),not timed,not timed,not timed,0.10,not routed,3166275,not measured,clock_tree.rst
cts_held_gates,full RTL TAPS 3 root gates at the core centre,4 clock tree on the placement of make_signoff2 (root gates held firm; long leaves split; global route stopped),+0.575 slow (tree database one corner a session),0.000,not timed,0.10,not routed,3166275,not measured,clock_tree.rst
cts_leaves,full RTL TAPS 3 root gates at the core centre,5_1 global route on the placement of make_signoff2 (long leaves split; hold repair stopped with RSZ-0064),+0.738 slow / +5.905 fast (tree database one corner a session),0.000,-1.072 slow (ADC inputs) / -0.185 fast,0.10,not routed (global route overflow 0),3166275,not measured,clock_tree.rst
cts_base3,full RTL TAPS 3 root gates at the core centre,4 clock tree of make_signoff2 repeated on 3 threads,not timed (441 hold buffers and +0.031 hold in the flow as in make_signoff2),,not timed,0.10,not routed,3166275,not measured,clock_tree.rst
cts_leaves2,full RTL TAPS 3 root gates at the core centre,5_1 global route on the placement of make_signoff2 (long leaves split; hold repaired twice; longest leaf 149 um; 0 clock pins over 0.15 ns slow),+0.738 slow / +5.905 fast (tree database one corner a session); -2.892 at global route (flow both corners),0.000,+0.008 slow / +0.022 fast (outputs -0.232 slow as in make_signoff2 -0.199),0.10,not routed (global route overflow 0),3166275,not measured,clock_tree.rst
eco_t2,full RTL TAPS 3 root gates at the core centre (database of make_signoff2),ECO rounds reordered (slow_nets ahead of the hold rounds; per-pin SRAM buffers) on a copy from slow_func; signoff --only parasitics slack clocks electrical: setup -0.339 (spi_cs_n hold cells); 2 hist_ram pins at 0.707 ns,-0.339 (signoff func slow),-0.339,+0.015 (signoff),0.10,not run,3166275,not measured,eco_t2.rst
f1,full RTL TAPS 3 with the two-edge irq (04a76b4),make signoff from a clean clone; stopped by hand in detailed routing once run eco_t2 showed its ECO order fails (clock tree hold repair had stalled at -2.37 ns on the ADC inputs with the old tree step),not timed,not timed,not timed,0.10,not routed,3166275,not measured,make_release.rst
f3,full RTL TAPS 3 with the two-edge irq (52f9dc3),make signoff from a clean clone; flow and rounds slow_func and slow_shift byte-identical to run make_release; stopped before slow_nets,not timed,not timed,not timed,0.10,0 (router),3166275,not measured,make_release.rst
make_release,full RTL TAPS 3 with the two-edge irq; Metal5 core straps; split clock leaves,make signoff restarted at the ECO rounds (c13b927 flow; 52f9dc3 and 21c851a rounds); sealed and filled; signoff --release FAIL (setup -1.238 ns; out_data[9] -0.015; 1 SRAM slew; 2 capacitance); DRC and LVS clean; own scripts pass,-1.238 (signoff func slow),-5.128,+0.048 (signoff),0.10,0 (router); sign-off DRC and LVS clean,3166275,921100,make_release.rst
t3,full RTL TAPS 3 (database of make_release at fast_nets; scripts of 6d65e50 to ae03c5e),rounds slow_fix and fast_fix tried seven ways (t3a to t3g); t3c t3f and t3g completed with 0 routing violations; t3b stopped with GRT-0013,not timed,not timed,not timed,0.10,0 (router),3166275,not measured,eco_fix.rst
t4,full RTL TAPS 3 (database of trial t3c),final report GDS seal ring fill and scripts/signoff_all.py; SIGNOFF FAIL on capacitance (align_ram B_DOUT[14] 65.57 fF) and port skew (0.50005 ns); setup and hold met; DRC and LVS clean; own scripts pass,+0.172 (signoff worst; func slow +0.297),0,+0.095 (signoff),0.10,0 (router); sign-off DRC and LVS clean,3166275,920859,eco_fix.rst
t5,full RTL TAPS 3 (database of trial t3f),final report and signoff --only timing: clocks pass; capacitance accumulator[11] 304.8 fF,+0.191 (signoff),0,+0.095 (signoff),0.10,0 (router),3166275,not measured,eco_fix.rst
t6,full RTL TAPS 3 (database of trial t3g),final report and signoff --only timing: every timing check met (only the emptied pending rows failed),+0.275 (signoff),0,+0.095 (signoff),0.10,0 (router),3166275,not measured,eco_fix.rst
ir_bad,full RTL TAPS 3 (database of make_release),scripts/ir_map.py on full-load activity with DURATION cut 8 and 40 times: FAIL as it must,not timed,not timed,not timed,0.10,not run,3166275,not measured,ir_map_fail.rst
make_release2,full RTL TAPS 3 with the two-edge irq; Metal5 core straps; split clock leaves; eight ECO rounds,make signoff in a clone of f61612b moved to 3f987f3 before round slow_fix (paused 16 min); sealed and filled; SIGNOFF PASS (28 passed) and signoff --release PASS (29 passed); own scripts and hand-off views pass; DRC and LVS clean,+0.353 (signoff func slow; worst +0.275 func fast),0,+0.095 (signoff),0.10,0 (router); sign-off DRC and LVS clean,3166275,922357,make_release2.rst
make_release3,full RTL TAPS 3 with the two-edge irq; Metal5 core straps; split clock leaves; eight ECO rounds (commit 0987851),make signoff from a clean clone run once from start to end; every database byte-identical to make_release2's; SIGNOFF PASS (28 passed) and signoff --release PASS (29 passed); own scripts and hand-off views pass; DRC and LVS clean,+0.353 (signoff func slow; worst +0.275 func fast),0,+0.095 (signoff),0.10,0 (router); sign-off DRC and LVS clean,3166275,922357,make_release3.rst
c7_gap,full RTL TAPS 3 (databases of make_release2),routed flow database timed on its slow SPEF and on placement estimates; 5_1_grt.odb on global-route estimates; detours and layer fit from its DEF and SPEF,-5.242 (extracted; -0.020 placement estimates; -2.187 global-route estimates),-97.72 (extracted),-0.071 (extracted),0.10,0 (router),3166275,not measured,flow_convergence.rst
c7a,full RTL TAPS 3 (make_release2's clock tree database); global route with fitted layer values and setup-only repair after it,final report of the routed flow database (6 threads),-0.383 (extracted; 4 endpoints),-0.59 (extracted),-0.020 (extracted),0.10,0 (router),3166275,not measured,flow_convergence.rst
c7b,c7a's routed database,first four ECO rounds; signoff --only timing: setup met; output hold -0.236; slew 9 and capacitance 13 pins; port skew 0.596,+0.085 (signoff),0,-0.236 output hold (signoff),0.10,0 (router),3166275,not measured,flow_convergence.rst
base4,make_release2's fast_shift database (four ECO rounds),signoff --only timing for comparison with c7b: setup -1.147; output hold -0.403; slew 17 and capacitance 19 pins; port skew 0.514,-1.147 (signoff),-3.625 (signoff),-0.403 output hold (signoff),0.10,0 (router),3166275,not measured,flow_convergence.rst
c7c,c7b's database,rounds slow_nets and fast_nets; signoff --only timing: shift hold -0.209; output hold -0.005; B_DOUT[19] 68.0 fF; port skew 0.550,+0.032 (signoff),0,-0.209 shift hold (signoff),0.10,0 (router),3166275,not measured,flow_convergence.rst
c7d,c7c's database,rounds slow_fix and fast_fix; signoff --only timing: shift hold -0.207 (scan_en to spi_reset_sync); slew 6 pins at 2.569 ns; clocks pass,+0.170 (signoff),0,-0.207 shift hold (signoff),0.10,0 (router),3166275,not measured,flow_convergence.rst
c7e,c7c's database,rounds slow_fix (slew margin 2.25 ns) fast_fix and fast_shift_last; signoff --only timing: every timing check passed; hold in shift +0.053,+0.249 (signoff),0,+0.053 (signoff),0.10,0 (router),3166275,not measured,flow_convergence.rst
mutants_windows,unit windows on the current flow (0c1d44c),signoff --only lock to mutants with patience 16: bench 16 of 16; coverage 99.5 and 99.0%; mutants 27 of 30 and 13 of 20 (bar 14),not run,not run,not run,not run,not run,3166275,not measured,gating_synth.rst
power_cts_frozen,full RTL TAPS 3 (make_release3's clock tree database),workload power on placement estimates: idle 4.3% and partial 53.3% of 58.695 mW,not run,not run,not run,not run,not run,3166275,not measured,gating_synth.rst
power_cts_windows,unit windows (0c1d44c; make cts on 4 threads),workload power on placement estimates: idle 4.4% and partial 52.3% of 60.368 mW,not run,not run,not run,not run,not run,3166275,not measured,gating_synth.rst
ir_trace,make_release3's final database,IR grid with the script's feed (VDD 0.46% VSS 0.61%) and with the sign-off command's feed at the TopMetal2 pins (VDD 0.64% VSS 0.73%) at 74.5 mW; sign-off's IR load 64.29 mW: VDD agrees per mW and VSS differs 1.7 times,not run,not run,not run,not run,not run,3166275,not measured,ir_trace.rst
make_converge,full RTL TAPS 3 (commit 2cd1899),make signoff from a clean checkout on 8 threads: repair after global route on fitted layer values and nine ECO rounds; SIGNOFF PASS 28 passed; every own script passed,+0.249 (signoff),0,+0.053 (signoff),0.10,0 (router),3166275,924125 (signoff cell area),make_converge.rst
mutants_16d,full RTL TAPS 3 (commit 6321280),lock design bench coverage mutants with signoff 1.6d: 26 of 30 and 14 of 20 with the same ten survivors,not run,not run,not run,not run,not run,3166275,not measured,mutants.rst
handoff_outclk,make_converge's database (commit f300839 hand-off script),make handoff and make check-views: 12 views read back (PASS); out_clk arcs cut to the edges of the inverted forwarding; other views equal make_converge's but for SPEF dates,not run,not run,not run,not run,not run,3166275,not measured,handoff_views.rst
cts_diff,the clock tree databases of make_release3 and make_converge,text dumps compared: only the stored Metal2 to Metal5 resistance and capacitance differ,not run,not run,not run,not run,not run,3166275,not measured,make_converge.rst
eco_margins,make_converge's fast_nets slow_fix and final databases,pins near the slew and load limits in the round's session against sign-off: up to 1.26 (slew) and 1.48 (load) low; the rounds' SPEF equals sign-off's,not run,not run,not run,not run,not run,3166275,not measured,eco_margins.rst
ir_load,make_converge's final database,IR grid with each instance's power given directly: VDD 3.29% and VSS 2.16% against 0.50% and 0.61% with the activity; loads spread alike,not run,not run,not run,not run,not run,3166275,not measured,ir_trace.rst
ch60,full RTL TAPS 3 with the bank block 60 um west of the east edge (make_converge's synthesis; 8 threads),routed flow database before ECO: nets over 1000 um longer than half-perimeter 6 (32),-0.025 (extracted slow),-0.02,+0.068 (slow),not measured,0 (router),3166275,not measured,flow_convergence.rst
hm10,full RTL TAPS 3 with HOLD_SLACK_MARGIN 0.1 (make_converge's placement; 6 threads),three ECO rounds (stopped in fast_func's reroute): slow_func hold endpoints 342 (1440); fast_func 349 (330) and 669 cells changed (815),+0.229 (global route estimate),not measured,-0.08 (fast; fast_func start),not measured,not routed at stop,3166275,not measured,flow_convergence.rst
ci9,channel commit 1c6734e (clean clone; make ci),ci: 6 of 7 steps passed; floorplan check MISS (framer root gate 65.5 um from the core centre),not timed,not timed,not timed,not measured,not routed,3166275,not measured,flow_convergence.rst
chf,channel with root gates snapped and held FIRM (make_converge's synthesis; 6 threads),routed flow database before ECO: floorplan check PASS; nets over 1000 um longer than half-perimeter 3,-0.258 (extracted slow),-0.26,-0.368 (slow; 34 scan data pins),not measured,0 (router),3166275,not measured,flow_convergence.rst
make_chan,full RTL TAPS 3 with the 60 um channel east of the banks (commit 1c6734e),make signoff from a clean checkout on 8 threads: SIGNOFF FAIL 27 passed; electrical failed (clkbuf_0__091516_ fanout 16 against 8); floorplan check failed (root gate 65.5 um from the centre); other own scripts passed,+0.266 (signoff),0,+0.012 (signoff),not measured,0 (router),3166275,920630 (signoff cell area),make_chan.rst
model_compare,handoff_outclk views (release 1.1; commit 93bfc1c script),scripts/compare_models.py: Liberty models against flat netlist and SPEF at three corners without derates; FAIL at slow (out_data[5] hold 0.051 ns optimistic against 0.05 tolerance); typ and fast within 0.034 ns; derates left out of models (up to 0.47 ns input setup at slow); rst_n not judged,not run,not run,not run,not run,not run,3166275,not measured,model_compare.rst
cf,channel with firm root gates (chf's placement) through the clock tree step with flow/clock_fanout.tcl (8 threads),clock tree database: clknet_0__091516_ split from 16 loads into 2 buffers of 8; no clock net over 8 loads (chf without the step: 1 net at 16),not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_adopt.rst
ci12,commit 28288b3 (channel and firm root gates; clean clone; make ci),ci: 7 of 7 steps passed in 11 min 33 s; floorplan check PASS,not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_adopt.rst
make_adopt,channel; root gates held FIRM through the clock tree; clock fanout cap (commit 28288b3),make signoff from a clean checkout on 8 threads beside make_adopt2; stopped on purpose in its last ECO round once make_adopt2 passed; no sign-off result,-0.25 (first round's start),not measured,-1.49 (first round's start),not measured,not routed,3166275,not measured,make_adopt.rst
make_adopt2,full RTL TAPS 3 with the channel; root gates FIRM through placement and freed for the tree; clock fanout cap (commit b0f753a),make signoff from a clean checkout on 8 threads: SIGNOFF PASS 28 passed; every own script passed; release 1.2,+0.130 (signoff),0,+0.026 (signoff),not measured,0 (router),3166275,920271 (signoff cell area),make_adopt.rst
model_compare_adopt2,make_adopt2's hand-off views (release 1.2; commit 93bfc1c script),scripts/compare_models.py: PASS; every port but rst_n within 0.045 ns (slow) 0.031 (typ) 0.021 (fast) of flat timing without derates; derates left out of models (up to 0.449 ns input setup at slow),not run,not run,not run,not run,not run,3166275,not measured,model_compare.rst
trace_interp_b,make_adopt2's routed flow database before the repair rounds (base/6_final.odb) with round slow_func's SPEF; scripts/trace_path.tcl (3 threads),worst path sub[2][3] to part_low[22]: -1.164 ns extracted against +3.878 ns on placement estimates; five nets routed 3.3 to 4.1 times their half-perimeter round u_align_ram,-1.164 (slow func; part_low[*] only),not measured,not timed,not measured,not measured,3166275,not measured,trace_interp_b.rst
compare_self_adopt2,make_adopt2's signed-off database and sign-off SPEF on both sides; scripts/compare_paths.py (3 sessions at once),every difference +0.000 in 3 modes and 3 corners; func slow setup +0.130 and fast hold +0.026 as at sign-off,+0.130 (func slow),not measured,+0.026 (func fast),not measured,not measured,3166275,not measured,compare_paths.rst
compare_base_adopt2,make_adopt2's routed flow database (base/6_final.odb; flow SPEF) against its signed-off database (sign-off SPEF); scripts/compare_paths.py (3 sessions at once),func slow setup -1.164 to +0.130 ns; shift slow hold -1.436 to +0.251 ns,-1.164 (base) +0.130 (signed off),not measured,-1.436 (base shift slow) +0.026 (signed off),not measured,not measured,3166275,not measured,compare_paths.rst
rc_corner,make_r13c's clock tree database (release 1.3 candidate) with layer values scaled to the corner (slow 1.12; fast 0.88; flow/trials/rc_corner); global and detailed route on 4 threads,routed flow database: adc_clk worst +0.73 ns (part_low[22] +1.00) against -0.009 in make_r13c; out_clk -0.22; not in release 1.3,+0.73 (routed; slow extraction),not measured,not timed,not measured,0 (router),3166275,not measured,rc_corner.rst
trace_interp_b_r13,make_r13c's routed flow database (base/6_final.odb) with its own slow extraction; scripts/trace_path.tcl (3 threads),worst path sub[2][7] to part_low[22]: -0.009 ns extracted against +2.739 on placement estimates and +0.432 on the routes at the layer values; five nets routed round u_align_ram again,-0.009 (slow func; part_low[*] only),not measured,not timed,not measured,not measured,3166275,not measured,trace_interp_b.rst
make_r13,release 1.3 candidate: spares and decaps on (commit 7620568),make signoff from a clean checkout on 8 threads: stopped by the placement check (2640 spare supply pins on no net as global_connect skips dont_touch cells),not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_r13.rst
make_r13b,release 1.3 candidate with the spares' supplies joined (commit e89dbf7),make signoff from a clean checkout on 8 threads: stopped on purpose in the clock tree step once a placement of the same commit read the spare spread at 110.0 um,not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_r13.rst
spare_checks,CI placement of commit 2a38696 (spares FIRM); tests/spare_checks.sh,floorplan check passes as placed (108.1 um); seven bad inputs each fail their check (stray flop in floorplan; gating; scan shift and placement checks; short cluster; gate without dont_touch; a column of clusters removed),not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_r13.rst
grid_current_adopt2,make_adopt2's signed-off database and sign-off grid analysis (release 1.2); scripts/grid_current.py at 105 C,PASS: worst Metal1 0.177 mA/um of 1 (VDD); Metal5 0.201 of 2; vias at most 0.047 of their limit; 125 C and pad ratings unchecked (none in the kit),not timed,not timed,not timed,not measured,not measured,3166275,not measured,make_r13.rst
ci14,CI of commit 4ecf371 (clean clone; empty HOME; spares and decaps on in placement),ci: 7 of 7 steps passed (floorplan check and gating share 95.0% with the spares),not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_r13.rst
early13,make_r13c's routed flow database before the repair rounds (base/6_final.odb) and its finished GDS; signoff run --only on 4 threads,structure; equiv; rtl; placement; grid; antenna; drc and lvs passed with the spares and decaps; routing failed top_layer on the port pins that the repair rounds move to Metal5 (as in every flow database),-0.19 (routed; out_clk group),not measured,not timed,not measured,0 (signoff drc),3166275,933100 (signoff cell area),make_r13.rst
make_r13c,release 1.3 candidate: spares (110 clusters) and locked decaps (63396) on; commit 2137500,make signoff from a clean checkout on 8 threads: SIGNOFF FAIL 27 passed; failed electrical (bank_ram2 A_ADDR[6] slew 0.623 ns and bank_ram3 A_DIN[13] 0.609 ns against 0.595; hist_ram B_DOUT[10] 66.0 fF against 64); repair rounds 3 h 55 min and 5230 cells,+0.178 (signoff),0,+0.031 (signoff),not measured,0 (signoff drc),3166275,944970 (signoff cell area),make_r13.rst
grid_current_r13,make_r13c's final database and sign-off grid analysis; scripts/grid_current.py at 105 C,PASS: worst Metal1 0.320 mA/um of 1.385 (0.26 um segment; 23%); every other layer and via under 10%; 125 C and pad ratings unchecked (none in the kit),not timed,not timed,not timed,not measured,not measured,3166275,not measured,make_r13.rst
compare_r13,make_adopt2 (release 1.2) against make_r13c (1.3 candidate) on their sign-off SPEF; scripts/compare_paths.py (3 sessions at once),func slow setup +0.130 to +0.178 ns; typ -0.088; fast -0.033; hold fast +0.026 to +0.031; bank_ram0/1 and mbist groups lose 0.87 to 1.54 ns at slow,+0.178 (func slow),not measured,+0.031 (func fast),not measured,not measured,3166275,not measured,make_r13.rst
model_compare_r13,make_r13c's hand-off views (12 views; 309 MB; check_views PASS); scripts/compare_models.py,PASS: every port but rst_n within 0.046 ns (slow) 0.032 (typ) 0.021 (fast) of flat timing without derates,not run,not run,not run,not run,not run,3166275,not measured,make_r13.rst
ci15,CI of commit 26fe1a7 (clean clone; empty HOME; spares and decaps on in placement; code as in the final commit),ci: 7 of 7 steps passed in 13.5 min (floorplan check; gating share 95.0% with the spares),not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_r13.rst
ir_trace_adopt2,make_adopt2's final database with its full-load activity and extraction; scripts/ir_map.py as in da0e230 on 2 threads,VDD 5.80 mV (0.48%) VSS 6.00 mV (0.50%) at 74.3 mW; repeats make_adopt2's map,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_r13c,make_r13c's final database with its full-load activity and extraction; scripts/ir_map.py as in da0e230 on 2 threads,VDD 11.20 mV (0.93%) VSS 4.45 mV (0.37%) at 75.7 mW; repeats make_r13c's map; worst pin on the Metal1 rail at y 1829.5 um ending at u_bank_ram0,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_r13c_nodecap,make_r13c's final database without its 63396 decaps (flow/trials/ir_map_trace/drop_cells.tcl); map as in da0e230,VDD 11.30 mV (0.94%) VSS 4.45 mV at 75.7 mW; rail at y 854.3 um from 10.6 to 2.1 mV without the decaps' pins,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_r13c_nospare,make_r13c's final database without its 1430 spare cells and their 110 tie nets; map as in da0e230,VDD 11.20 mV (0.93%) VSS 5.27 mV (0.44%) at 75.7 mW; spares not the cause,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_load,make_adopt2's and make_r13c's final databases; flow/trials/ir_feed/load_map.tcl (each instance's power as the map charges it),74.260 and 75.723 mW; decaps 0.047 mW and spares 0.3 uW in all; rail at y 1829.5 um carries 63.8 uW (1.2) and 48.3 uW (candidate),not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_layers,make_adopt2's and make_r13c's final databases; flow/trials/ir_map_trace/layer_values.tcl,solver's layer values in the map's session: Metal1 1.367 ohm/sq (kit 0.135) and Via1-Via4 2.0 ohm (kit 20); same on both databases,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_adopt2_kit,make_adopt2's final database; fixed scripts/ir_map.py (kit's layer resistances) on 2 threads,VDD 2.95 mV (0.25%) VSS 2.79 mV (0.23%) at 74.3 mW,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_r13c_kit,make_r13c's final database; fixed scripts/ir_map.py (kit's layer resistances) on 2 threads,VDD 3.43 mV (0.29%) VSS 2.73 mV (0.23%) at 75.7 mW,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_adopt2_pin,make_adopt2's final database; fixed map fed at the bond pads (flow/trials/ir_map_trace/pin_feed.tcl),VDD 5.28 mV VSS 4.19 mV at 74.3 mW; 4.55 and 3.61 mV at sign-off's 64.0 mW against its 4.60 and 3.63,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_r13c_pin,make_r13c's final database; fixed map fed at the bond pads (flow/trials/ir_map_trace/pin_feed.tcl),VDD 5.81 mV VSS 4.07 mV at 75.7 mW; 5.01 and 3.51 mV at sign-off's 65.3 mW against its 5.01 and 3.52,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
ir_trace_bad,ir_trace_adopt2_kit's grid log and the platform's technology LEF; tests/ir_map_bad.py,5 of 5 cases as expected: LEF without Metal1's value and solver lists with Metal1 at 1.3673216 or with no lists FAIL as they must,not run,not run,not run,not run,not run,3166275,not measured,ir_map_trace.rst
decap_adopt2,make_adopt2 final repair round database (release 1.2) with flow/final_decaps.tcl: 95111 decaps placed and LOCKED (84699 decap_8 and 10412 decap_4; 1151311 um2; 3.518 nF estimated); none removed by the Metal1 check,do-6_report do-gds and finish-gds on 4 threads; signoff --only drc: PASS (0 markers; 2475 s),not timed,not timed,not timed,not measured,0 (signoff drc),3166275,not measured,decap_final_fill.rst
read_zero,make_r13c's last repair round database (eco/6_1_fill.odb as eco/rounds.odb); flow/final_read.sh with ECO_ITERATIONS=0 on 4 threads,final read: 9 misses (bank_ram2 A_ADDR[6] 0.623 ns and bank_ram3 A_DIN[13] 0.609 ns slew; hist_ram B_DOUT[10] 66.04 fF; slow corner; func bist shift) printed and repaired.odb written in 71 s,not timed,not timed,not timed,not measured,not run,not measured,not measured,final_read.rst
iter_r13c,make_r13c's last repair round database; final read and ECO_ITERATIONS=2 on 4 threads,iteration 1: slow round buffered the 3 pins (77 cells; 92 nets); fast func and shift rounds 0 cells; read iter1 and iter2 no miss; 70 min,+0.18 (slow func read),not timed,+0.03 (fast func read),not measured,not run,not measured,not measured,final_read.rst
iter_r13c_signoff,iter_r13c's repaired.odb as eco/6_final.odb; signoff run --only electrical and slack -j 4,PASS slack 57 of 57 and electrical 28 of 28 (544 s),+0.177 (signoff),not timed,+0.030 (signoff),not measured,not run,not measured,not measured,final_read.rst
fast_fix_limits,make_r13c's slow_fix.odb; fast_fix round with flow/macro_limits.tcl on 4 threads (stopped after the repair step),132 cells changed and no SRAM pin buffered (no SRAM net changed its pins),not timed,not timed,not timed,not measured,not run,not measured,not measured,final_read.rst
macro_limits_bad,make_r13c's slow_fix.odb with a delay cell 200 um from bank_ram2 A_ADDR[6]; tests/macro_limits_bad.tcl,PASS: the pin (0.531 ns at fast) buffered and no other SRAM pin,not timed,not timed,not timed,not measured,not run,not measured,not measured,final_read.rst
ci16,CI of commit 20e7766 (clean clone; empty HOME; TAPEOUT_FLOW on in placement with the corner-scaled layer values),ci: 7 of 7 steps passed in 13.1 min (floorplan check; gating share 95.0% with the spares),not timed,not timed,not timed,not measured,not routed,3166275,not measured,make_r13d.rst
make_r13d,release 1.3: TAPEOUT_FLOW on (spares; corner-scaled layer values; final read and iterations; decaps of the final fill); commit 327a2d7,make signoff from a clean checkout on 8 threads: SIGNOFF PASS 28 passed; every own script passed; final read no miss (no iteration); 93284 decaps; repair rounds 2 h 34 min and 2344 cells,+0.262 (signoff; +0.594 at slow),0,+0.027 (signoff),not measured,0 (signoff drc),3166275,943501 (signoff cell area),make_r13d.rst
reads_base,routed flow databases (base/6_final.odb) of make_adopt2; make_r13c and make_r13d; flow/final_read.sh before any repair round,setup slow -1.16 / -0.19 / -0.22 ns; hold fast +0.01 / -0.03 / -0.02 ns; slew and load misses 194 / 70 / 47,-0.22 (make_r13d slow),not timed,-0.02 (make_r13d fast),not measured,not run,3166275,not measured,make_r13d.rst
trace_interp_b_r13d,make_r13d's routed flow database with its slow extraction; scripts/trace_path.tcl on 2 threads,u_interp_b worst end point part_low[22] +0.997 ns (placement estimates +4.067; routes at the nominal layer values +1.248); five detoured nets 0.84 to 1.33 times the scaled layer values,+0.997 (u_interp_b),not timed,not timed,not measured,not run,3166275,not measured,make_r13d.rst
compare_r13d,make_adopt2's and make_r13d's signed-off databases on their sign-off SPEF; scripts/compare_paths.py on 3 threads,slow setup +0.464 ns (u_interp_b +0.691; u_resample_gen +0.873); typical -0.112 and fast -0.056 ns; bank groups within 0.1 ns; shift hold at slow -0.058 ns,+0.594 (slow),not timed,+0.027 (fast),not measured,not run,3166275,not measured,compare_paths_r13d.rst
grid_current_r13d,make_r13d's sign-off grid analysis and final database; scripts/grid_current.py --temperature 105 (step of signoff_all),PASS: 26 items within their limits; 10 unchecked (pads); worst VSS Metal1 0.677 of 1.385 mA/um (49%),not timed,not timed,not timed,not measured,not run,3166275,not measured,grid_current_r13d.rst
model_compare_r13d,make_r13d's hand-off views (12 views; 291 MB; check_views PASS) written into build/flow/handoff_early beside the release bars; scripts/compare_models.py,PASS: every port within 0.050 ns of flat timing at slow; typ and fast; largest +0.0445 ns (out_data[7] hold; slow),not timed,not timed,not timed,not measured,not run,3166275,not measured,make_r13d.rst
release_r13d,make_r13d's clone after its recorded sign-off; signoff run --release -j 6,SIGNOFF PASS 29 passed (record 20 of 20) in 42 min,+0.262 (signoff),0,+0.027 (signoff),not measured,0 (signoff drc),3166275,943501,make_r13d.rst
grid_current_trace,make_adopt2's and make_r13d's final databases and sign-off VSS currents; flow/trials/grid_current_trace (VSS solved at the kit's layer values with 54 mW by area; 1 to 3 threads),grid identical (116766 shapes); worst VSS Metal1 segment is hold16002's VSS finger between decaps; segment 0.1759 mA at sign-off (0.1553 plain load) against 0.0100 with the decap pins off and 0.0005 with their metal kept as wires; cause the solver's pin nodes; no patch,not timed,not timed,not timed,not measured,not run,3166275,not measured,grid_current_trace.rst
spares_used_final,make_r13d's eco/6_final.odb and 6_final.v without a list of used spares; tests/spares_used.sh (NUM_CORES=3),check_floorplan PASS on the routed database (root gate positions and gate dont_touch skipped; 12 misses before); scan_shift PASS (8 chains of 672 to 673); gating_share PASS (95.0% of 5491),not timed,not timed,not timed,not measured,not run,3166275,not measured,spares_used_checks.rst
spares_used_checks,copy of make_r13d's eco/6_final.odb with spare_c3_r5_dff stitched into chain 1 (new nets unrouted); tests/spares_used.sh (NUM_CORES=3),with the list all three PASS (chains 672 to 674; 5382 flops); without it check_floorplan FAIL 3 misses (flop count; chain balance; ties) and scan_shift FAIL; still-tied; wrong-master and missing-cell lists fail all three,not timed,not timed,not timed,not measured,not run,3166275,not measured,spares_used_checks.rst
rev2_bench_base,layout revision 2 patched copy (build/rev2) on commit 90d73a1,make rev2-copy rev2-bench: bench PASS 16 of 16; 191522 cycles in 12 runs,not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
rev2_bench_drained,layout revision 2 patched copy (build/rev2) with the drained cases (commit 97407d2),make rev2-copy rev2-bench: bench PASS 16 of 16; 201260 cycles in 12 runs; generator 0 differences from the specified values,not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
drained_model_rev1,frozen model of layout revision 1 with the generator of commit 97407d2 (scratch copy),tb/gen_cases.py: exit 1 with 24 differences from the specified values (expected failure),not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_never_set,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: drained never set,"signoff --only lock,design,bench: FAIL with 9 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_soft_reset,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: drained set during soft reset,"signoff --only lock,design,bench: FAIL with 2 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_bist_busy,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: drained set during BIST,"signoff --only lock,design,bench: FAIL with 1 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_no_edge,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: drained set whenever active is low,"signoff --only lock,design,bench: FAIL with 8 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_clear_wins,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: write of 1 wins over the set,"signoff --only lock,design,bench: FAIL with 1 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_late_set,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: drained set one edge late,"signoff --only lock,design,bench: FAIL with 1 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_mask6,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: IRQ_MASK[6] not stored,"signoff --only lock,design,bench: FAIL with 1 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
bad_id,layout revision 2 patched copy (build/rev2) of commit 97407d2 with one wrong line in reg_file: ID left at 0x0FD20001,"signoff --only lock,design,bench: FAIL with 2 of 12 runs failing (expected failure)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
rev2_mut,layout revision 2 patched copy (build/rev2) of commit 97407d2,"signoff --only lock,design,bench,coverage,mutants -j 4 (PARTIAL with every check run passing; mutants 26 of 30 and 14 of 20, 266 s; coverage 99.5 and 99.0%)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
rev2_mut_seed2,layout revision 2 patched copy (build/rev2) before the no_step case,signoff --only lock to mutants --seed 2: mutants FAIL 24 of 30 (bar 85%) and 14 of 20; reg_file survivors 3 (caught by the no_step case) and 101,not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
rev2_mut_seed3,layout revision 2 patched copy (build/rev2) before the no_step case,signoff --only lock to mutants --seed 3: mutants FAIL 24 of 30 and 11 of 20; no reg_file survivor,not timed,not timed,not timed,not placed,not routed,not placed,not placed,bench_drained.rst
rev2_patch,layout revision 2: make_r13d's eco/6_final.v against the patched copy's synthesis,scripts/rev2_patch.py: nets found by function and cone; 19-cell patch; 141 registers of the register file equal over 4096 patterns (PASS),not timed,not timed,not timed,not placed,not routed,not placed,not placed,rev2_kept.rst
rev2_patch_bad,"same netlists, four spoilt patches","tests/rev2_patch_bad.py: read address of bit 6, soft-reset block, ID bit 0 and irq term each caught; patch as written passes (PASS)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,rev2_kept.rst
rev2_irq_proof,layout revision 2 patched reg_file.sv,"make rev2-irq-proof: bmc, prove and cover PASS",not timed,not timed,not timed,not placed,not routed,not placed,not placed,rev2_kept.rst
rev2_dev,"layout revision 2 stage on make_r13d's kept eco/6_final.odb, first version (soft reset taken at its flip-flop)","make rev2-change, 4 threads: 19 spares, 47 nets rerouted, router 408 to 0 violations in 4 iterations; final read no miss; setup slow fell to +0.38 on the estimator's hist_b_addr paths","+0.38 (final read, slow)",not measured,"+0.03 (final read, fast)",not placed,0 (router),3166275,943501,rev2_kept.rst
rev2_kept,"layout revision 2 stage on make_r13d's kept eco/6_final.odb, copies nearest each spare (commit 313cc7f)",make rev2-change then scripts/signoff_all.py --levels ofdr_chip_rev2: SIGNOFF PASS ofdr_chip_rev2 30 passed (46 min); frozen 7 of 7; cells added/removed/resized/moved 0; nets_rerouted 118; own scripts PASS after the bench fix of a291ac9,"+0.262 (signoff, fast); +0.578 at slow",not measured,+0.0266 (signoff),not placed,0 (signoff drc),3166275,943501,rev2_kept.rst
rev2_mut2,"layout revision 2 patched copy (build/rev2) of commit a291ac9, bench without frames in the power windows","signoff --only lock,design,bench,coverage,mutants -j 3: every check run passes; mutants 26 of 30 and 14 of 20; coverage 99.5 and 99.0%",not timed,not timed,not timed,not placed,not routed,not placed,not placed,rev2_kept.rst
rev2_handoff_kept,run rev2_kept's database and sealed GDS,"make rev2-handoff: 12 views (291 MB), check_views PASS, compare_models PASS, largest difference 0.0445 ns (out_data[7] hold, slow)",not timed,not timed,not timed,not placed,not routed,not placed,not placed,rev2_kept.rst
make_r14,"clean clone of c2aac6d, moved to a291ac9 before the change (only revision 2 files differ); make signoff SIGNOFF_CORES=8","release 1.3 rebuilt byte for byte and SIGNOFF PASS ofdr_chip 28 passed; revision 2 change applied (19 spares, no read miss); ofdr_chip_rev2 sign-off killed by the kernel out of memory after 14 checks passed; rev2 own scripts pass but grid_current (no ir folder); release bars stopped",+0.262 (ofdr_chip signoff),not measured,+0.027 (ofdr_chip signoff),not placed,0 (ofdr_chip signoff drc),3166275,943501,make_r14.rst
ci18,"clean clone of commit 40ea6a0, empty HOME",".ci/run (make ci): 9 of 9 steps passed, revision 2 bench and irq proof included",not timed,not timed,not timed,placed (CI),not routed,3166275,not measured,ci_steps.rst
make_r15,"clean clone of commit 9b75772, empty HOME; make signoff SIGNOFF_CORES=8","release 1.3 rebuilt byte for byte and SIGNOFF PASS ofdr_chip 28 passed; revision 2 change applied (netlist equal to rev2_kept) and SIGNOFF PASS ofdr_chip_rev2 29 passed; every own script passes at both levels (signoff_all: PASS, 7 h 8 min); ofdr_chip_rev2 --release -j 8: SIGNOFF PASS 30 passed, record 20 of 20",+0.262 (ofdr_chip signoff),not measured,+0.027 (ofdr_chip signoff),not placed,0 (ofdr_chip signoff drc),3166275,943501,make_r15.rst
rev2_dry7,"release 1.3's routed flow database (before the repair rounds) of run make_r16, framer copies of commit a7c32d1","revision 2 stage dry run: equiv 6 of 6, frozen 7 of 7, gatesim 24 of 24; hold at the copies +0.099 ns (fast)",not timed,not timed,+0.099 (spare paths),not placed,0 (router),3166275,not measured,rev2_framer_dry.rst
ci_local_a7c32d1,"clean clone of commit a7c32d1, empty HOME",".ci/run (make ci): 10 of 10 steps passed, revision 2 framer tests included",not timed,not timed,not timed,placed (CI),not routed,3166275,not measured,ci_steps.rst
make_r16,"clean clone of commit 40dde33 (release 1.3 stages), moved to commit 4a21352 for make rev2 and signoff_all.py","release 1.3 rebuilt byte for byte; revision 2 with the framer copies: SIGNOFF PASS ofdr_chip_rev2 29 passed; SIGNOFF PASS ofdr_chip 28 passed; every own script passes at both levels (signoff_all: PASS); rev2-handoff 12 views read back; release bars not run",+0.262 (ofdr_chip_rev2 signoff),not measured,+0.027 (ofdr_chip_rev2 signoff),not placed,0 (ofdr_chip_rev2 signoff drc),3166275,943501,make_r16.rst
