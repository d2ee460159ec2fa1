# SDIGW

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave, locked to the chip's PTP-derived video reference. It is one flat sky130hd
block, `sdigw`, with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros as a 512-row slice buffer, on four functional
clocks (clk_net 78.125 MHz, clk_vid 74.25 MHz, and clk_vid2 and clk_vid4 divided from it) and scan_clk.

![Final database of route 4, ECO c: cells and macros](runs/route-4-final.png)

**The design is not signed off.** Route 4 (runs/route-4.rst) is the first run of the revised floorplan to a final
database and a whole sign-off run. Its sign-off run on the ECO c database ended with SIGNOFF FAIL on two real
misses: setup at ss on one reply queue cone (-0.649 ns) and 211 pins over the slew limit at ss. Routing, DRC, LVS,
antennas, hold in both modes, gate-level simulation of the final netlist, RTL against netlist, IR drop and every
other group passed. Of the own checks, the clock report fails on skew at ss, and the scan shift, reset X, video
pair and floorplan checks pass. The misses stand in signoff/pending.

## Targets and results

Figures come from route 4: synthesis to the route at commits 3786b1d and 3687ade, the ECO, the final stage and
`make signoff` at commit ae04b34 (ECO c), whose sign-off run also ran the bench, coverage and mutants. SRAM arcs come from a
typical-only view and carry the 10% derate, so every SRAM timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput | 1000 beats per 1000 offered | 1000 | bench run `workload` |
| Play-out throughput | 16000 pixels per 1000 active clk_vid4 cycles | 16000 | bench run `workload` |
| Play-out latency | at most 8 clk_vid4 cycles | 5 clk_vid4 cycles from read issue to pins (23 clk_vid cycles from sync) | bench run `workload` |
| Standard cells | about 38,000 | 41,923 after synthesis, 10.3% over; corrected plan about 42,000 (specification, Planned size) | sign-off `size`, `make unit-sizes` |
| Die and starting utilization | at most 7.4 mm2, 46% at 1.6:1 | 7.389 mm2, 46.2%, core aspect 1.601 | `scripts/check_floorplan.py` |
| Setup, every mode and corner | positive | -0.649 ns at ss in `func`, 20 endpoints, all `u_config.u_reply_queue.st_data`; every other mode and corner positive | sign-off `slack`, ECO c |
| Hold, every mode and corner | positive | +0.050 ns worst | sign-off `slack`, ECO c |
| Slew, capacitance and fanout | Liberty and SDC limits | 211 pins over 0.75 ns at ss (worst 1.142 ns); capacitance and fanout pass; tt and ff pass | sign-off `electrical`, ECO c |
| Port budgets and port register skew | sign-off bars | pass; clk_net port registers 0.288 ns and SDI output registers 0.080 ns from their means at ss | sign-off `clocks`, ECO c |
| clk_net insertion delay at ss | 3.5 ns within 5% | 3.630 ns | `scripts/clock_report.tcl`, sign-off parasitics |
| Video clocks' insertion delay at ss | 3.8 ns within 5% | clk_vid 3.779, clk_vid2 3.887, clk_vid4 3.935 ns | `scripts/clock_report.tcl` |
| Skew within each clock, SRAM clock pins included | 0.6 ns at ss, tt, ff | clk_net 0.852 and clk_vid4 0.658 ns at ss (missed); all others at most 0.557 ns | `scripts/clock_report.tcl` |
| Skew between video clocks at crossing flops | 0.6 ns at ss, tt, ff | 0.399, 0.197 and 0.129 ns over 1,659 flop pairs | `scripts/clock_report.tcl` |
| clk_net port registers from the mean | 0.3 ns at ss, tt, ff | 0.288, 0.175 and 0.127 ns | `scripts/clock_report.tcl` |
| Slack per video clock pair | all positive at ss and ff | least setup +2.110 ns, least hold +0.095 ns | `scripts/video_pairs.tcl` |
| Scan chains | 8, balanced, shift through all | 6 x 1,929 or 1,930 and 2 x 712 flops, each shifts exactly its length; SRAM selects held off | `scripts/scan_shift.py` |
| Reset X | no control output unknown after reset | pass | `scripts/reset_x.py` |
| Gate-level simulation and RTL match | every run, registers by name | every run on the synthesized and final netlists; rtl pass | sign-off `gatesim`, `rtl` |
| Routing, antennas, DRC, LVS | clean | clean | sign-off `routing`, `antenna`, `drc`, `lvs` |
| Static IR drop | 0.5% of the 3% budget in the block | 0.04% (ideal supplies at every met5 pin) | sign-off `ir` |
| Power on the workload run at tt | none set | 176.7 mW, SRAMs from their typical view | sign-off `power` |

Worst slack in ns of each ordered pair of video clocks on the final database of ECO c, with the sign-off's
parasitics (`scripts/video_pairs.tcl`, `make video-pairs`). The pairs clk_vid2 to clk_vid4 and clk_vid4 to
clk_vid have one path each, through a scan chain.

| Launch | Capture | Setup at ss | Hold at ss | Setup at ff | Hold at ff |
|---|---|---|---|---|---|
| clk_vid | clk_vid | 2.436 | 0.634 | 5.829 | 0.144 |
| clk_vid | clk_vid2 | 2.110 | 0.896 | 5.036 | 0.308 |
| clk_vid | clk_vid4 | 3.214 | 0.676 | 9.248 | 0.200 |
| clk_vid2 | clk_vid | 3.382 | 0.702 | 6.199 | 0.095 |
| clk_vid2 | clk_vid2 | 12.190 | 0.767 | 12.475 | 0.180 |
| clk_vid2 | clk_vid4 | 8.351 | 15.394 | 10.783 | 14.074 |
| clk_vid4 | clk_vid | 3.593 | 3.099 | 6.366 | 1.002 |
| clk_vid4 | clk_vid2 | 20.228 | 0.896 | 24.212 | 0.236 |
| clk_vid4 | clk_vid4 | 17.533 | 0.539 | 22.465 | 0.106 |

## Status

Closed:

- Specification, interface description, integration notes and design review table (doc/), with the revised
  floorplan, the clock trees as built and the planned size per unit.
- RTL of every unit at full size, one module per file, with the changes after RTL freeze (specification, Changes
  after RTL freeze).
- Python reference model, case generator and self-checking testbench: all 11 runs pass, both throughput goals
  are met, and each Murphi counterexample is a directed case in some run.
- Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic, in CI (runs/mutants-2.rst). The one
  survivor, a second synchronizer stage left without reset, is not observable at the ports (run record).
- Coverage: the runs reach the sign-off's bar of 90% of lines and branches, in CI.
- Gate-level simulation of the synthesized and the final netlist, and the RTL-to-netlist register match.
- Murphi models of the tracker and buffer windows, with the buffer model in the RTL's clearing order (`make
  model`, outside CI).
- Constraints for `func` and `shift`, the early sign-off run and the floorplan and scan check on the placed
  database, in CI.
- Revised floorplan: global routing without overflow at the platform's layer adjustment, detailed routing to zero
  violations, and the sign-off's routing, antenna, DRC and LVS checks clean on the final database.
- The ECO stage (`make eco`): repair on the sign-off's RC rules, buffers at SRAM pins for capacitance and
  antennas, and a route session that make restarts when the router finds a pin without an access point.
- Hold in every mode and corner, port budgets and port register skew, the clock insertion targets, video
  crossing skew, the video pair slacks, scan shift, reset X and IR drop.

Open:

- Setup at ss: -0.649 ns on 20 `st_data` endpoints of the reply queue, a cone that crosses the central region
  twice. No ECO repair reaches it. Registering the bank of the next reply word takes the bank sum out of the
  cone and passes the bench, but in a trial placement it moved the slice write side's clear cones to
  -2.058 ns, so it is not yet in the RTL (runs/route-4.rst).
- Slew at ss: 211 pins over 0.75 ns on the sign-off's maximum RC, on nets that the ECO rebuilt on placement
  estimates or that took diodes after its repair. ECO d, with 30% repair margins, made it worse (1,270 misses)
  and was not kept (runs/route-4.rst).
- Clock skew at ss on the sign-off's maximum RC: clk_net 0.852 ns and clk_vid4 0.658 ns against 0.6 ns. The trees
  are built and padded on the platform's wire RC. The fix belongs in the tree stage, with a repeater on the SRAM
  strip trunks, and the scan clock's root buffer placed near its pin.
- No clean-checkout `make signoff` has run. Route 4 was built stage by stage in one build folder by make.
- The cell count is 10.3% over the statement of work's 38,000. The specification gives a corrected planned size
  derived unit by unit (Planned size), with `TRACKER_ENTRIES` at its smallest allowed value of 8.
- Mutant 13 (second synchronizer stage of the settings request without reset) survives, because it is not
  observable at the ports (runs/mutants-2.rst).

Every sign-off miss stands in signoff/pending with its figure and cause. Release 1.0 has not been made, since
the block is not signed off and no clean-checkout run exists.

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
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages, each saved as a database under build/flow/ and rerun when its inputs' content changes; `make eco` repairs the routed database (`flow/eco.tcl`) and routes the repair in a session of its own (`flow/eco_route.tcl`), and `make final` fills it and streams the GDS |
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
