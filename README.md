# SDIGW

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave, locked to the chip's PTP-derived video reference. It is one flat sky130hd
block, `sdigw`, with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros as a 512-row slice buffer, on four functional
clocks (clk_net 78.125 MHz, clk_vid 74.25 MHz, and clk_vid2 and clk_vid4 divided from it) and scan_clk.

![Routed database of route 2](runs/route-2.png)

**The design is not signed off, and its detailed route is not clean.** Route 2 (runs/route-2.rst) took the full
design through a new floorplan, clock tree synthesis, global routing without overflow and four rounds of
detailed routing, which left 23,789 violations. The GDS and the first whole sign-off run come from that database. The sign-off command ended with SIGNOFF FAIL: it passed lock, design, size, bench, coverage, mutants,
structure, equiv, crossings, placement, macros, grid, parasitics, corners, power, ir, sdc, constrained,
exceptions and goals, and failed gatesim, rtl, routing, antenna, drc, lvs, slack, clocks and electrical. Every
miss stands in signoff/pending with its figure, and the run's main figures in runs/signoff.csv.

## Targets and results

Figures come from route 2, built from commit 0236b21, and from `make signoff` on its routed database, with
parasitics extracted from it (runs/route-2.rst). SRAM arcs come from a typical-only view
and carry the 10% derate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput | 1000 beats per 1000 offered | 1000 | bench run `workload` |
| Play-out throughput | 16000 pixels per 1000 active clk_vid4 cycles | 16000 | bench run `workload` |
| Play-out latency | at most 8 clk_vid4 cycles | 23 clk_vid cycles from sync to pins, under 4 clk_vid4 cycles from read issue | bench run `workload`, specification (Latency) |
| Standard cells | about 38,000 (ceiling 76,000) | 50,834 after synthesis (SRAMs included), 65,786 after the tree | runs/synthesis-1.rst, runs/route-2.rst |
| Starting utilization | 46% at 1.6:1 | 46.0%, core 3,427 x 2,141 um | floorplan log, `IFP-0104` |
| Setup at ss, `func` | positive | -1.870 ns, 21 endpoints | sign-off slack |
| Hold at ss and ff, `func` and `shift` | positive | -0.630 and -0.270 ns, 4 to 7 endpoints | sign-off slack |
| Output hold in `shift` | positive | -0.344 ns at ss, 52 of 123 SDI outputs | sign-off slack |
| clk_net insertion delay at ss | 3.5 ns | 5.346 ns | `scripts/clock_report.tcl` |
| Video clocks' insertion delay at ss | 3.8 ns | 4.889 to 5.081 ns | `scripts/clock_report.tcl` |
| Skew within a clock at ss | 0.6 ns | clk_vid2 0.303 ns; clk_net 3.651, clk_vid4 2.017 (SRAM clock pins early), clk_vid 5.793 (one sink) | `scripts/clock_report.tcl` |
| Skew between video clocks at crossings | 0.6 ns | 1.202 ns at ss, 0.832 at tt, 0.543 at ff, over 1,650 flop pairs | `scripts/clock_report.tcl` |
| clk_net port registers from the mean | 0.3 ns at ss, tt, ff | 0.778, 0.440 and 0.287 ns | `scripts/clock_report.tcl` |
| clk_vid port registers from the mean | 0.5 ns (sign-off) | 0.986 ns at ss | sign-off clocks |
| Scan chains | 8, balanced, shift through all | 6 x 1,918 or 1,919 and 706, 707 flops, all shift correctly on the final netlist | `scripts/check_floorplan.py`, `scripts/scan_shift.py` |
| Global routing | no overflow | none (route 2) | runs/route-2.rst |
| Detailed routing | clean | 23,789 violations after four rounds | runs/route-2.rst |
| Antennas | clean | 419 nets over the ratio | sign-off antenna |
| Static IR drop | 3% per rail | 0.05% (VDD), 0.04% (VSS), with the grid fed over every met5 pin | sign-off ir |
| Slew and capacitance | Liberty and SDC limits | 8,483 slew and 73 capacitance misses at ss | sign-off electrical |
| Slack per video clock pair, routed | all positive | all positive but clk_vid to clk_vid hold, -0.630 ns at ss and -0.270 ns at ff | `scripts/video_pairs.tcl` |
| DRC, LVS | clean | 4,716 DRC markers over 15 rules, 815 LVS shorts | sign-off drc, lvs |

The die is 3,436.045 x 2,150.530 um (7.389 mm2) and the core 3,427.460 x 2,140.640 um (7.337 mm2), with a margin
of 4 um. By the plan's definition (standard-cell area after synthesis plus macro area, over the core) the
starting utilization is 46.0%, at a core aspect of 1.6:1.

## Status

The RTL is frozen (specification, RTL freeze). A later RTL change needs a reason from a report, a review finding
or a failing test.

Closed:

- Specification, interface description and design review table (doc/).
- RTL of every unit at full size, one module per file.
- Python reference model, case generator and self-checking testbench: all 11 runs pass, both throughput goals
  are met, and each Murphi counterexample is a directed case in some run.
- Mutants: 29 of 30 caught over all modules and 17 of 20 in control logic, in CI (runs/mutants-1.rst).
- Coverage: the runs reach the sign-off's bar of 90% of lines and branches, in CI.
- Murphi models of the tracker and buffer windows (`make model`, 23 checks, outside CI).
- Constraints for `func` and `shift`, the early sign-off run and the floorplan and scan check on the placed
  database, in CI.
- Eight scan chains stitched by location, with lockup latches between trees.
- Clock roots at their pins, padding towards the insertion targets, and the scan clock balanced between trees.
- Floorplan with bank pairs facing one strip and the video domain fenced during global placement. Global
  routing ends without overflow.

Open:

- Detailed routing is not clean: 23,789 violations after four rounds, most of them shorts on met1 to met3. The
  route was stopped by the flow's limit while its last round still removed two thirds of what was left. Global
  routing ends without overflow only with the full capacity of met2 to met4 and 80% of met1, and every margin
  that would leave detailed routing more room overflowed in the middle row's channels, the write strip or the
  east region (runs/route-2.rst). The floorplan needs more room there.
- Gate-level simulation: 20 of 22 bench runs fail on the synthesized and the final netlist with one wrong link 1
  word each, and the sign-off's RTL comparison finds 1,525 registers whose next state differs from the RTL. The
  RTL passes every run and the final netlist is proved equal to the synthesized one, so the difference lies
  between the RTL and synthesis. The netlist plays black where the reference expects a row that was never
  written or cleared (runs/route-2.rst). It has not been diagnosed further.
- Slew, capacitance, antennas and the last hold misses wait for a clean route and the repair after it.
- Hold repair after the tree: `flow/post_cts.tcl` read the flow's SDC again without `::clock_tree_built`, which
  left clk_vid2 and clk_vid4 ideal, so the repair saw 3,067 hold endpoints and inserted 3,585 buffers. With the
  flag set it sees 307 and inserts 341 (runs/route-2.rst). The fix is committed after the route 2 databases
  were built, and has run through clock tree synthesis and global routing only (route 2f).
- Insertion delay: 5.35 ns on clk_net and 4.89 to 5.08 ns on the video clocks at ss on the routed design, against
  3.5 and 3.8 ns. The trees have eight to nine levels of `clkbuf_16` at about 0.4 ns each.
- Skew: the SRAM clock pins sit on their own subtree and arrive about 3 ns before the clk_net registers and
  1.4 ns before the clk_vid4 registers, and one clk_vid sink arrives at 0.30 ns. The status registers on the south
  edge arrive 0.78 ns before the clk_net mean, and one clk_vid leaf buffer takes 1.9 ns on the unfinished route.
- The global routing step skips the repair after routing, which found 1,165 slew and 112 capacitance violations
  on global-route parasitics in an earlier run.
- Scan shifting writes the SRAMs, whose chip selects are not gated in shift mode.
- The Murphi buffer-window model keeps a ring-order clearing pointer, while the RTL clears in window order and
  passes over rows past their upper edge. The bench covers the RTL's rule, and the model has not been updated.
- After a frame-start message in active video, the clearing pointer catches up at about 2.2 cycles per step, and
  the reader plays uncleared slots meanwhile (specification, Slot clearing).
- The cell count is about 31% over the plan (runs/synthesis-1.rst).
- Murphi findings not yet taken into the design (doc/model_checking.rst): lost numbers in a burst longer than
  the window are not counted, a missing sync loses the position for a frame, and a re-lock over-counts lost rows.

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
| scripts/ | SRAM run-time views, timing report, floorplan check, layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface description, design review, model checking |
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
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | flow stages, each saved as a database under build/flow/ and rerun when its inputs' content changes; `make final` also streams the GDS |
| `make signoff` | the flow to GDS, then `signoff run signoff/sdigw.toml` over every group, mode and corner, and the own checks below, with their output in build/checks/; with `SIGNOFF_FLAGS=--record` the sign-off command renews runs/signoff.csv |
| `make views` | after `make signoff`: abstract LEF, Liberty per corner, netlist, GDS, SPEF per corner and both SDCs in build/views/ |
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
