# SDIGW

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave, locked to the chip's PTP-derived video reference. It is one flat sky130hd
block, `sdigw`, with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros as a 512-row slice buffer, on four functional
clocks (clk_net 78.125 MHz, clk_vid 74.25 MHz, and clk_vid2 and clk_vid4 divided from it) and scan_clk.

![Final database of route 17: cells and macros](runs/route-17-final.png)

**The design is signed off on route 17** (runs/route-17.rst): `make signoff SIGNOFF_FLAGS=--record` at commit
06695b9 gives SIGNOFF PASS, and every own check passes, the clock report at ss, tt and ff included. Commit
81ed8c0 corrected three RTL faults found at the ports: every frame-start message now keeps the play-out black
until the clearing pointer has caught up, the EAV, line number and SAV after line L carry line L + 1, and a
write to `REORDER_DEPTH` clears it in time for a later read of the same packet (design review C6 to C8). Route 17
takes route 15's routed database of that RTL through the ECO and the new ECO fix stage. Release 1.2 marks it.

## Targets and results

Figures come from route 17 (runs/route-17.rst): route 15's stages up to the detailed route, then the ECO, the ECO
fix stage, the final stage, the sign-off command (`--record`) and the own checks of commit 06695b9, in one folder
at eight threads. The sign-off ran the bench, coverage and mutants of the current RTL. The integration notes, the
hand-off views, the crossing report (doc/crossings.rst) and the pin orders come from route 17's final database.
SRAM arcs come from a typical-only view and carry the 10% derate, so every SRAM timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput | 1000 beats per 1000 offered | 1000 | bench run `workload` |
| Play-out throughput | 16000 pixels per 1000 active clk_vid4 cycles | 16000 | bench run `workload` |
| Play-out latency | at most 8 clk_vid4 cycles | 5 clk_vid4 cycles from read issue to pins (23 clk_vid cycles from sync) | bench run `workload` |
| Standard cells | about 38,000 | 42,003 after synthesis (39,398 without buffers and ties), 10.5% over; corrected plan about 42,000 (specification, Planned size) | sign-off `size`, `make unit-sizes` |
| Die and starting utilization | at most 7.4 mm2, 46% at 1.6:1 | 7.389 mm2, 46.2%, core aspect 1.601 | `scripts/check_floorplan.py` |
| Setup, every mode and corner | positive | +0.501 ns worst (`func` at ss, `u_config.u_reply_queue.st_data[24]`) | sign-off `slack` |
| Hold, every mode and corner | positive | +0.060 ns worst (`func` and `shift` at ff) | sign-off `slack` |
| Slew, capacitance and fanout | Liberty and SDC limits | pass; worst slew 0.701 ns at ss (`u_bank2.u_sram/addr0[4]`) | sign-off `electrical` |
| Port budgets and port register skew | sign-off bars | pass; clk_net port registers 0.252 ns and clk_vid port registers 0.118 ns from their means at ss, against 0.5 ns | sign-off `clocks` |
| clk_net insertion delay at ss | 3.5 ns within 5% | 3.574 ns | `scripts/clock_report.tcl`, sign-off parasitics |
| Video clocks' insertion delay at ss | 3.8 ns within 5% | clk_vid 3.758, clk_vid2 3.864 and clk_vid4 3.756 ns | `scripts/clock_report.tcl` |
| Skew within each clock, SRAM clock pins included | 0.6 ns at ss, tt, ff | clk_net 0.492, clk_vid 0.432, clk_vid2 0.321, clk_vid4 0.512 ns at ss; at most 0.292 ns at tt and 0.190 ns at ff | `scripts/clock_report.tcl` |
| Skew between video clocks at crossing flops | 0.6 ns at ss, tt, ff | 0.515 ns at ss on the one scan-chain pair from clk_vid2 to clk_vid4 (functional pairs at most 0.246 ns), 0.218 ns at tt and 0.109 ns at ff, over 1,659 flop pairs | `scripts/clock_report.tcl` |
| clk_net port registers from the mean | 0.3 ns at ss, tt, ff | 0.252, 0.151 and 0.101 ns | `scripts/clock_report.tcl` |
| Slack per video clock pair | all positive at ss and ff | least setup +1.927 ns, least hold +0.082 ns | `scripts/video_pairs.tcl` |
| Scan chains | 8, balanced, shift through all | 6 x 1,929 or 1,930 and 2 x 712 flops, each shifts exactly its length; SRAM selects held off | `scripts/scan_shift.py` |
| Reset X | no control output unknown after reset | pass | `scripts/reset_x.py` |
| Gate-level simulation and RTL match | every run, registers by name | every run on the synthesized and final netlists; rtl pass | sign-off `gatesim`, `rtl` |
| Routing, antennas, DRC, LVS | clean | clean | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Static IR drop | 0.5% of the 3% budget in the block | 0.04% (ideal supplies at every met5 pin) | sign-off `ir` |
| Power on the workload run at tt | none set | 177.5 mW, SRAMs from their typical view | sign-off `power` |

Worst slack in ns of each ordered pair of video clocks on route 17's final database, with the sign-off's
parasitics (`scripts/video_pairs.tcl`, `make video-pairs`). The pairs clk_vid2 to clk_vid4 and clk_vid4 to
clk_vid have one path each, through a scan chain.

| Launch | Capture | Setup at ss | Hold at ss | Setup at ff | Hold at ff |
|---|---|---|---|---|---|
| clk_vid | clk_vid | 2.096 | 0.540 | 5.688 | 0.109 |
| clk_vid | clk_vid2 | 1.927 | 1.759 | 5.097 | 0.539 |
| clk_vid | clk_vid4 | 3.138 | 1.237 | 9.106 | 0.360 |
| clk_vid2 | clk_vid | 3.397 | 0.669 | 6.227 | 0.082 |
| clk_vid2 | clk_vid2 | 12.182 | 0.762 | 12.475 | 0.182 |
| clk_vid2 | clk_vid4 | 8.378 | 15.453 | 10.764 | 14.092 |
| clk_vid4 | clk_vid | 3.441 | 3.191 | 6.314 | 1.031 |
| clk_vid4 | clk_vid2 | 20.502 | 0.734 | 24.353 | 0.162 |
| clk_vid4 | clk_vid4 | 16.942 | 0.731 | 22.221 | 0.181 |

## Status

Latest runs, each by `make signoff SIGNOFF_FLAGS=--record` unless a trial:

- Route 17 (runs/route-17.rst), the corrected RTL: route 15's routed database, the ECO and the new ECO fix
  stage (commit 06695b9). The ECO's second round now gives the clk_vid4 scan clock mux a `clkbuf_16` for its
  loads with a `clkdlybuf4s15_2` ahead of it, in place of the larger mux of route 16, and the fix stage gives
  each signal net still over the slew limit after the ECO's last route a buffer beside its driver. SIGNOFF
  PASS, setup +0.501 ns at ss, hold +0.060 ns at ff, worst slew 0.701 ns. Every own check passes, the clock
  report at every corner included (clk_vid4 mean 3.756 ns, crossing skew 0.515 ns at ss). Trial 17a, without
  the fix stage, failed the sign-off on two pins of one net at 0.752 ns.
- Route 16 (runs/route-16.rst), the corrected RTL: route 15's routed database and a new ECO (commit 0755844).
  Its first round splits a tree driver whose loads lie on both sides of it into two, sizes up slow mid
  inverters and moves a load to a repeater only when it lies nearer to it than to the driver. Its second round
  delays the earliest clk_net branch, reads long nets against 0.72 ns and sizes up a clock driver over the slew
  limit. SIGNOFF PASS, setup +0.498 ns at ss, hold +0.060 ns at ff. Scan shift, reset X, video pairs and the
  floorplan check pass. The clock report passes at tt and ff and fails at ss on the clk_vid4 mean (3.538 ns)
  and the scan-chain crossing from clk_vid2 to clk_vid4 (0.729 ns), both from the larger clk_vid4 scan clock
  mux. Trial 16c, with the mux as it was, met every clock figure (clk_net skew 0.492 ns, clk_vid4 0.276 ns,
  port registers 0.252 ns) and failed the sign-off on that mux's net (0.807 ns of slew). Trial 16e, a clock
  buffer beside the mux, read a clk_vid4 mean of 3.438 ns on its own extraction and was not kept.
- Route 15 (runs/route-15.rst), the corrected RTL: route 14's stages up to the global route, then the detailed
  route, ECO and final stage of commit 8c52e65 at eight threads, and the sign-off command and own checks at commit
  2efba4f (same flow inputs). SIGNOFF FAIL on `electrical` alone: five pins of the ECO's repeater net on the
  clk_vid4 root over the slew limit at ss, 0.877 ns against 0.75 ns. Setup +0.416 ns at ss, hold +0.049 ns at ff. The clock report fails on skew
  (clk_net 0.847 ns and clk_vid4 1.362 ns at ss); scan shift, reset X, video pairs and the floorplan check pass.
- Route 14 (runs/route-14.rst), `make final` in a clean clone of commit 81ed8c0, the corrected RTL: global route
  without overflow at +0.340 ns setup and +0.051 ns hold, detailed route clean. It was stopped in its fourth
  antenna round, which met the same 6 nets as the third, so the antenna loop now stops when a round gains nothing.
- Route 13 (runs/route-13.rst), one call in a clean clone of commit f6550b6 with an empty build folder, 4 h 23
  min at eight threads (trial 4 ran beside it for its first two hours): SIGNOFF PASS, setup +0.037 ns at ss
  on `st_data[28]`, hold +0.055 ns. The clock report passes at every corner for the first time on a run that
  passes the sign-off (clk_net skew 0.596 ns at ss, clk_vid4 0.437 ns, port registers 0.229 ns), and scan
  shift, reset X, video pairs and the floorplan check pass. The flow is route 11's with the ECO's second round
  sizing cells up on the routed extraction before its other repairs. Its route database is byte for byte route
  11's, and its ECO result trial 4's. Sizing after the hold repair instead (trial 3) read +0.084 ns on estimates
  and -0.105 ns on the route.
- Route 9 (runs/route-9.rst), one call in a clean clone of commit 045e561 with an empty build folder, 3 h 21 min
  at eight threads: SIGNOFF PASS, with route 8's final netlist and DEF byte for byte. Scan shift, reset X,
  video pairs and the floorplan check pass. The clock report fails as on route 8.
- Route 11 (runs/route-11.rst), one call in a clean clone of commit 281ed05 on branch `resistance-aware`, not
  on main: resistance-aware global routing with a route from the start between `repair_design` and the timing
  repair. The clock report passes at every corner for the first time (clk_net skew 0.597 ns at ss, clk_vid4
  0.437 ns, port registers 0.228 ns), and so do scan shift, reset X, video pairs and the floorplan check. The
  sign-off fails on one setup endpoint, -0.200 ns at ss on the reply queue (`st_data[28]`). A larger ECO
  setup margin on the same route (route 11b) ended at -0.182 ns and left two slew pins over the limit, and a
  pessimistic wire estimate in the ECO (route 11c) read -0.372 ns after its first round and was stopped.
- Route 12 (runs/route-12.rst), a trial of clock strip repeaters in the tree stage on route 11's flow, not kept:
  setup +0.178 ns, but clk_vid2's mean rose to 3.998 ns and clk_net's skew to 0.632 ns, and one antenna net was
  left at a ratio of 413 against 400.
- Route 10 (runs/route-10.rst), a trial on branch `resistance-aware`, not on main: global routing with
  `-resistance_aware`, and the repaired design routed again from the start. It keeps the clock nets above the
  leaves on met3 and met4, and gives the best clk_net skew yet (0.689 ns at ss, 0.419 ns at tt) with the port
  registers at 0.230 ns, but the reroute costs setup, and the sign-off fails at -0.201 ns on the reply queue.
- Route 8 (runs/route-8.rst), from an empty build folder: the ECO puts a clock buffer halfway along the clk_net
  root net, whose far trunk input was the last sign-off miss (0.761 ns of slew at ss on route 7c, 0.360 ns
  now). SIGNOFF PASS. Setup +0.025 ns, hold +0.052 ns. runs/signoff.csv comes from this run. The repeater took
  about half the root net off the root inverter, so the near trunk's branch came 0.19 ns earlier, and the clk_net
  skew at ss went from 1.002 ns to 1.195 ns and the port registers from 0.373 ns to 0.464 ns.
- Route 7c (runs/route-7.rst), the ECO stage rerun on route 7's routed database with the ECO's setup margin:
  SIGNOFF OPEN on that one slew pin. It holds the best clock report figures so far: clk_net skew 1.002 ns at ss
  and 0.655 ns at tt, clk_vid4 0.628 ns at ss, port registers 0.373 ns at ss.
- Route 7, commit 6bbdb66, from an empty build folder, with clock nets held to met3 and met4: detailed routing
  converged in 14 iterations. Route 8's stages up to detailed routing reproduced it byte for byte.

Closed:

- Specification, interface description, integration notes and design review table (doc/), with the revised
  floorplan, the clock trees as built, the planned size per unit and the flow's wire RC.
- RTL of every unit at full size, one module per file, with the changes after RTL freeze (specification, Changes
  after RTL freeze).
- Python reference model, case generator and self-checking testbench: all 12 runs pass on the current RTL, both
  throughput goals are met, and each Murphi counterexample is a directed case in some run. Each RTL correction has
  a check that fails on the RTL before it (design review C6 to C8). A counter that the model knows only within a
  range is checked against that range. The `late_start` run reads `COUNT_ROW_LOST` this way after its catch-up in
  active video, because the model cannot tell whether the pointer clears or passes over the slots whose rows reach
  their upper edge meanwhile. The other runs with a catch-up in active video do not check it across the catch-up.
- The arrival window, derived per row from the packet's span and the latency to the window decision
  (specification, Arrival window; design review V1): 1200-byte packets may arrive between -1278.45 and -1242.40
  steps. Bench run `window_edges` sends them half a step inside and outside each edge.
- Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic on the current RTL, in CI
  (runs/mutants-2.rst). The last survivor, the settings request synchronizer's second stage without reset, is
  caught by a scan capture phase of the `video_reset` run.
- Coverage: the runs reach the sign-off's bar of 90% of lines and branches, in CI.
- Gate-level simulation of the synthesized and the final netlist, and the RTL-to-netlist register match.
- Murphi models of the tracker and buffer windows, with the buffer model in the RTL's clearing order and row
  writes that hold the pointer back during a catch-up: 29 checks, each with its expected result (`make model`,
  outside CI; model checking document, Results).
- Constraints for `func` and `shift`, the early sign-off run and the floorplan and scan check on the placed
  database, in CI.
- Revised floorplan: global routing without overflow at the platform's layer adjustment, and the sign-off's
  routing, antenna, DRC and LVS checks clean on the final database.
- Every stage estimates wires with per-layer RC fitted to the sign-off's extraction at ss and ff
  (`flow/layer_rc.tcl`, specification, Wire RC).
- The ECO stage (`make eco`): two rounds of repair on the sign-off's RC rules, sizing for setup on the routed
  extraction in the second, buffers at SRAM pins for capacitance and antennas, clock tree nets mended by
  split drivers, sized mids and repeaters, a delay cell and buffer at a scan clock mux over the slew limit,
  reroute of nets left with route violations, and a route session that make restarts when the router finds a
  pin without an access point. The ECO fix stage (`make eco-fix`) then buffers, at its driver, every signal
  net that the last route left over the slew limit.
- Sign-off of the corrected RTL on route 17: SIGNOFF PASS, every group in every mode and corner, and every own
  check: the clock report at ss, tt and ff, the video pair slacks, scan shift, reset X and the floorplan check.

Open:

- The `genlock` bench run loads GENLOCK lines past 41, which the interface no longer allows, to reach the frame
  end without a sync within the bench's time. The model predicts those frames, but they lie outside the
  specified range.
- The cell count is 10.5% over the statement of work's 38,000 (42,003 after synthesis). The specification gives
  a corrected planned size derived unit by unit (Planned size), with `TRACKER_ENTRIES` at its smallest allowed
  value of 8.
- The hold repair put a `dlygate4sd3_1` between the two stages of bit 2 of the position synchronizer
  (`u_position_crossing.u_sync`), so that bit has about 1.3 ns less settling time at ss than the other three
  (setup slack +9.685 ns against +10.834 to +11.012 ns on route 17, read in OpenSTA with the sign-off's
  parasitics). No MTBF figure is specified, and the flow does not keep the hold repair off synchronizer nets.
- Each ECO routing session writes a stray congestion report into the checkout (files named `\004` and
  `global_route -start_incremental`, untracked); the cause was not looked into.

signoff/pending has no row, since the sign-off command passes on route 17.

## Release 1.2

Release 1.2 is commit 5fb0963, whose flow is that of route 17 (commit 06695b9). Later commits change documents, the
generated crossing report, the Makefile's default run name for it, and the bench, whose `late_start` run now also
checks `COUNT_ROW_LOST`. The RTL and the flow are those of the release, and `make function` passes with the new
check. **It is signed off.** In route 17's build folder, `signoff run signoff/sdigw.toml --release` gave `SIGNOFF
PASS sdigw: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the record of runs/signoff.csv included,
and every own check of `make signoff` passes. The hand-off views (`make views`, `make check-views`), the crossing
report and pin orders in doc/ (`make crossing-report`, `make pin-orders`) and the figures of the integration notes
come from route 17's final database, and every one of these commands passes.

## Release 1.1

Release 1.1 is commit 4421713, whose flow is that of route 8; later commits change only documents. **It is not
signed off**, because the project's clock report fails on skew (Status, Open). In route 8's build folder,
`signoff run signoff/sdigw.toml --release` gave `SIGNOFF PASS sdigw: 30 passed; not applicable: frozen,
rebuilt, levels, faults`, the record of runs/signoff.csv included. The hand-off views (`make views`, `make
check-views`), the crossing report and pin orders in doc/ (`make crossing-report`, `make pin-orders`) and the
figures of the integration notes come from route 8's final database, and every one of these commands passes.
Route 9, one `make signoff` in a clean clone of commit 045e561 (the same flow), rebuilt that final netlist and
DEF byte for byte.

## Release 1.0

Release 1.0 is commit 3d260e9. **It is not signed off.** A clean clone of that commit ran `make signoff` from an
empty build folder (runs/route-5.rst, Reproducibility), and its sign-off run gave SIGNOFF FAIL with the same
figures as route 5. `signoff run --release` was not run, since it is for a sign-off that passes. The misses, each
with its best figure and cause:

| Miss | Best figure | Cause |
|---|---|---|
| Slew | 45 pins over 0.75 ns at ss (worst 1.156 ns), 7 at tt (0.766 ns) | seven signal nets whose slew is over only on their routed wire, which `repair_design` does not see; one clock trunk input and one SRAM address pin |
| Capacitance | `u_bank5.u_sram/dout1[19]` 28.18 fF at ss against 27.56 fF | an SRAM read data net that the ECO did not buffer, since its `report_check_types` did not list it |
| Clock skew (own check) | clk_net 0.974 ns at ss and 0.718 ns at tt, clk_vid4 0.932 ns at ss, against 0.6 ns | the clk_vid4 strips reach the western banks' clock pins 2.2 mm from the east column; the clk_net branches run from the ingress port registers to `u_frame_crossing` |
| Record | runs/signoff.csv holds route 4's figures | not renewed by a `--record` run |

`make views` ran in the clean clone after its sign-off; its netlist, abstract, SDCs and ss model equal those
of route 5 apart from header and comment lines.

The design is flat, so there is no hierarchy to time flat.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `sdigw` |
| tb/ | the self-checking testbench `sdigw_tb` and the SRAM simulation model |
| model/ | the Python reference model and case generator, and model/murphi/ with the Murphi models |
| tests/cases/ | stimulus and expected results written by `python3 model/generate_cases.py` |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration and hook scripts |
| scripts/ | SRAM run-time views, timing and clock reports, floorplan check, hand-off views, crossing report, pin orders, layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface description, integration notes, crossing report, pin orders, design review, model checking |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A
PDK in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Commands

The test command is `make test`. It runs `signoff run signoff/sdigw.toml --only lock,design,bench,coverage,mutants`, then
the flow through global placement, `signoff run --early` on the placed database and the floorplan check.

| Command | What it does |
|---|---|
| `make test` | the test command above, as CI runs it |
| `make bench` | the lock, design and bench checks |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make eco-fix`, `make final` | flow stages, each saved as a database under build/flow/ and rerun when its inputs' content changes; `make eco` repairs the routed database (`flow/eco.tcl`, with the first round's edits in `flow/eco_edits.tcl`) and routes the repair in a session of its own (`flow/eco_route.tcl`), in two rounds, `make eco-fix` buffers the signal nets that are still over the slew limit (`flow/eco_fix.tcl`) and routes them the same way, and `make final` fills the result and streams the GDS |
| `make signoff` | the flow to GDS, then `signoff run signoff/sdigw.toml` over every group, mode and corner, and the own checks below, with their output in build/checks/; with `SIGNOFF_FLAGS=--record` the sign-off command renews runs/signoff.csv |
| `make views` | after `make signoff`: abstract LEF, Liberty per corner, netlist, GDS, SPEF per corner and both SDCs in build/views/ |
| `make check-views` | loads each view in OpenROAD, one session a part, and fails on any warning |
| `make crossing-report` | doc/crossings.rst from the final netlist and the sign-off SDC, with the worst arrival of each crossing at ss |
| `make pin-orders` | the pin orders for the MAC and the serializers in doc/, from the final database |
| `make unit-sizes` | cells and flops per unit from a synthesis of its own (specification, Planned size) |
| `make timing` | slack per clock at ss on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI) |

The own checks that `make signoff` runs beside the sign-off command:

| Check | Script | What it holds |
|---|---|---|
| scan shift | `scripts/scan_shift.py` | a pattern shifted through all eight chains of the final netlist in Icarus comes out of each `scan_out` after exactly the chain's length, with no X |
| reset X | `scripts/reset_x.py` | four-state Icarus run of the final netlist: `rx_ready`, `st_valid` and `st_last` are never X or Z from reset on, `st_data` from its release, and the SDI words stay 0 |
| clock report | `scripts/clock_report.tcl` | insertion delay, skew, port register offsets and video crossing skew at ss, tt and ff against the targets |
| video pairs | `scripts/video_pairs.tcl` | worst setup and hold slack for all nine ordered pairs of video clocks at ss and ff |
| final floorplan | `scripts/check_floorplan.py` | the floorplan, pin and scan chain targets on the final database |

Every result goes to build/, which a clean checkout rebuilds.
