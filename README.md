# SDIGW

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave, locked to the chip's PTP-derived video reference. It is one flat sky130hd
block, `sdigw`, with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros as a 512-row slice buffer, on four functional
clocks (clk_net 78.125 MHz, clk_vid 74.25 MHz, and clk_vid2 and clk_vid4 divided from it) and scan_clk.

![Detailed route of route 4, cells and macros](runs/route-4.png)

**The design is not signed off.** Route 4 (runs/route-4.rst) took the RTL changed after freeze from a clean build through synthesis, the revised
floorplan, the own clock trees, global routing without overflow and repair on its parasitics, to a detailed route
with zero router violations after 18 rounds and five antenna rounds. Its ECO stage stopped in detailed routing, so
route 4 has no final database, GDS or sign-off run yet. The last whole sign-off run was made on route 2, on the
three-row floorplan that was replaced, and ended with SIGNOFF FAIL. Its misses stand in signoff/pending with their
route 2 figures until a sign-off run on route 4 judges them.

## Targets and results

Figures come from route 4, built at commits 3786b1d (to placement) and 3687ade (from the clock trees on), and
from the bench and mutant runs of `make test` at commit e371a3f. The clock figures were taken on the global routes
with estimated wires, not on the routed design, and none of them has been judged by the sign-off command. SRAM arcs
come from a typical-only view and carry the 10% derate, so every SRAM timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput | 1000 beats per 1000 offered | 1000 | bench run `workload` |
| Play-out throughput | 16000 pixels per 1000 active clk_vid4 cycles | 16000 | bench run `workload` |
| Play-out latency | at most 8 clk_vid4 cycles | 5 clk_vid4 cycles from read issue to pins (23 clk_vid cycles from sync) | bench run `workload` |
| Standard cells | about 38,000 | 41,923 after synthesis, 10.3% over; corrected plan about 42,000 (specification, Planned size) | synthesis of route 4, `make unit-sizes` |
| Die and starting utilization | at most 7.4 mm2, 46% at 1.6:1 | 7.389 mm2, 46.2%, core aspect 1.601 | `scripts/check_floorplan.py` |
| Setup at ss, placed, ideal clocks | 5% of each period | clk_net +0.209 ns (10 endpoints under +0.640), video clocks +2.290 to +3.658 ns | `make timing`, route 4 |
| Setup and hold on the global routes, flow SDC | positive | setup -0.102 ns (one endpoint), hold +0.051 ns | route 4 global route |
| Setup and hold on the detailed route, own extraction, flow SDC | positive | setup -0.522 ns (10 endpoints, TNS -3.406 ns), hold -0.006 ns at ff (one endpoint), before the ECO | route 4 ECO, first lines |
| Slew, capacitance and fanout on the detailed route | Liberty and SDC limits | 220 slew, 5 capacitance and 4 fanout misses at ss, before the ECO (scan clock port net 3.10 ns) | route 4 ECO, first lines |
| clk_net insertion delay at ss | 3.5 ns within 5% | 3.585 ns | `scripts/clock_report.tcl`, global routes |
| Video clocks' insertion delay at ss | 3.8 ns within 5% | clk_vid 4.033, clk_vid2 3.912, clk_vid4 3.890 ns | `scripts/clock_report.tcl`, global routes |
| Skew within each clock, SRAM clock pins included | 0.6 ns at ss, tt, ff | at most 0.599 ns (clk_net at ss) | `scripts/clock_report.tcl`, global routes |
| Skew between video clocks at crossing flops | 0.6 ns at ss, tt, ff | 0.493, 0.276 and 0.180 ns over 1,659 flop pairs | `scripts/clock_report.tcl`, global routes |
| clk_net port registers from the mean | 0.3 ns at ss, tt, ff | 0.165, 0.093 and 0.069 ns | `scripts/clock_report.tcl`, global routes |
| Scan chains | 8, balanced, shift through all | 6 x 1,929 or 1,930 and 2 x 712 flops; the shift simulation needs the final netlist and has not run on route 4 | `scripts/check_floorplan.py` in CI |
| Global routing | no overflow at the platform's layer adjustment | none, after 17 rounds, 24.9% of the derated tracks | route 4 |
| Detailed routing | clean | 0 router violations after 18 rounds and after each of five antenna rounds | route 4 |
| Antennas | clean | 2 nets over the ratio after five rounds of diodes (173 before the first) | route 4 |
| Static IR drop, DRC, LVS, sign-off timing | sign-off bars | not yet run on route 4; route 2 figures in signoff/pending | |
| Slack per video clock pair, routed | all positive | not yet run on route 4 | `scripts/video_pairs.tcl` |

## Status

Closed:

- Specification, interface description, integration notes and design review table (doc/), with the revised
  floorplan, the clock trees as built and the planned size per unit.
- RTL of every unit at full size, one module per file, with the changes after RTL freeze (specification, Changes
  after RTL freeze): pipelined clk_net cones, SRAM chip selects held off in shift mode, the counter rules and the
  play-out's black frames while the clearing pointer catches up.
- Python reference model, case generator and self-checking testbench: all 11 runs pass, both throughput goals
  are met, and each Murphi counterexample is a directed case in some run.
- Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic, in CI (runs/mutants-2.rst). The one
  survivor, a second synchronizer stage left without reset, is not observable at the ports (run record).
- Coverage: the runs reach the sign-off's bar of 90% of lines and branches, in CI.
- Gate-level simulation of the synthesized netlist: every bench run passes (sign-off gatesim, 11 of 11 runs on
  the synthesized netlist of route 4).
- Murphi models of the tracker and buffer windows, with the buffer model in the RTL's clearing order (`make
  model`, outside CI).
- Constraints for `func` and `shift`, the early sign-off run and the floorplan and scan check on the placed
  database, in CI.
- Revised floorplan: two macro rows facing a central region, read strips and an east column. Global routing ends
  without overflow at the platform's layer adjustment (runs/route-4.rst).
- Own clock trees from the scan muxes, padded to the insertion targets (specification, Clock trees).
- Global routing with repair on its parasitics: no overflow, setup -0.102 ns and hold +0.051 ns in the flow's
  view (runs/route-4.rst).
- Detailed routing of the revised floorplan to zero router violations, with antenna repair on the clean route.
- The SDI outputs are timed against scan_clk in the flow's SDC, so hold repair sees `shift` as well.

Open:

- The ECO's detailed route stops on `DRT-1231` (a pin without an access point, `u_slice_write.current_timestamp[25]`
  RESET_B, on a flop that the ECO neither moved nor touched), after an earlier stop on `DRT-1010` that came from
  running extraction in the router's session and is fixed. `DRT-1231` recurs with no ECO edit at all whenever the routed database is routed again in a new session (runs/route-4.rst). The ECO is a make stage
  (`flow/eco.tcl`), and until it routes, `make final` stops and there is no GDS, final netlist or sign-off run of route 4.
- Sign-off on route 4: every group that needs the final database (gatesim on the final netlist, rtl, equiv,
  timing, clocks, electrical, routing, antenna, power, IR, DRC, LVS and the rest) has not run. signoff/pending
  keeps the route 2 figures.
- On the routed database, before the ECO: setup -0.522 ns on `u_config.u_reply_queue.st_data[23]` and nine other
  endpoints, hold -0.006 ns at ff, 220 slew misses at ss, SRAM `dout1` loads up to 0.11 pF against 0.03 pF.
- clk_vid mean insertion delay at ss: 4.033 ns on the global routes against 3.8 ns within 5%, because the padding
  plan's last cell overshoots on placement parasitics. The ECO's own view read 3.699 ns on the routed extraction,
  so it took no padding off. The report has not been run on the routed design.
- Two clk_net cones sit under the placement goal of 5% of the period: `u_slice_write.partial` into `pair`
  (+0.209 ns) and the reply queue's `send_slot` into `st_data` (+0.425 ns).
- The tree builder places the scan clock's root buffer among its four muxes, 2.6 mm from the pin, so the port
  drives that wire alone. The ECO inserts three buffers on it. The lasting fix belongs in the tree stage.
- The cell count is 10.3% over the statement of work's 38,000. The specification gives a corrected planned size
  derived unit by unit (Planned size), with `TRACKER_ENTRIES` at its smallest allowed value of 8.
- Mutant 13 (second synchronizer stage of the settings request without reset) survives, because it is not
  observable at the ports (runs/mutants-2.rst).

Every sign-off miss stands in signoff/pending with its figure and cause.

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
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages, each saved as a database under build/flow/ and rerun when its inputs' content changes; `make eco` repairs the routed database (`flow/eco.tcl`), and `make final` fills it and streams the GDS |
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
