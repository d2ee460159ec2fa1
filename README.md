# SDIGW

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave, locked to the chip's PTP-derived video reference. It is one flat sky130hd
block, `sdigw`, with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros as a 512-row slice buffer, on four functional
clocks (clk_net 78.125 MHz, clk_vid 74.25 MHz, and clk_vid2 and clk_vid4 divided from it) and scan_clk.

![Design after clock tree synthesis, route 1](runs/route-1.png)

**The design is not signed off, and has not been routed in detail yet.** The first full pass (runs/route-1.rst)
has taken it through scan stitching, clock tree synthesis and global routing, which now ends without overflow.
Detailed routing, the GDS and a whole `make signoff` run have not completed, so signoff/pending holds no rows
yet and no sign-off figure stands below.

## Targets and results

Figures come from route 1b, built from commit 0dee047, and the global routing row from route 1e, built from
commit b4f22a6. Timing and clock figures are estimates on the database after clock tree
synthesis (route 1b), one corner a session, with parasitics estimated from placement, since nothing has been
extracted from a routed layout yet. SRAM arcs come from a typical-only view and carry the 10% derate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput | 1000 beats per 1000 offered | 1000 | bench run `workload` |
| Play-out throughput | 16000 pixels per 1000 active clk_vid4 cycles | 16000 | bench run `workload` |
| Play-out latency | at most 8 clk_vid4 cycles | 23 clk_vid cycles from sync to pins, under 4 clk_vid4 cycles from read issue | bench run `workload`, specification (Latency) |
| Standard cells | about 38,000 (ceiling 76,000) | 50,834 after synthesis (SRAMs included), `TRACKER_ENTRIES` 8 | runs/synthesis-1.rst |
| Starting utilization | 46% at 1.6:1 | 46.0%, core 3,427 x 2,141 um | floorplan log, `IFP-0104` |
| Setup at ss, `func` | positive | +0.739 ns, estimate after the tree | runs/route-1.rst |
| Hold at ss and ff, `func` | positive | +0.303 and +0.050 ns, estimate after the tree | runs/route-1.rst |
| Hold at ss and ff, `shift` | positive | -0.349 and -0.138 ns, estimate after the tree | runs/route-1.rst |
| clk_net insertion delay at ss | 3.5 ns | 4.393 ns | `scripts/clock_report.tcl`, runs/route-1.rst |
| Video clocks' insertion delay at ss | 3.8 ns | 4.863 to 4.956 ns | `scripts/clock_report.tcl`, runs/route-1.rst |
| Skew within a clock | 0.6 ns | clk_vid2 0.244 ns; clk_net 2.267, clk_vid4 1.318 (SRAM clock pins early), clk_vid 4.699 (one sink) | `scripts/clock_report.tcl` |
| Skew between video clocks at crossings | 0.6 ns | 0.242 ns over 1,650 flop pairs | `scripts/clock_report.tcl` |
| West port registers from the clk_net mean | 0.3 ns at ss, tt, ff | 0.280 ns at ss (tt and ff not run after the tree) | `scripts/clock_report.tcl` |
| Scan chains | 8, balanced, shift through all | 6 x 1,918 or 1,919 and 706, 707 flops, all shift correctly | `scripts/check_floorplan.py`, `scripts/scan_shift.py` |
| Global routing | no overflow | none after 60 rounds (route 1e) | runs/route-1.rst |
| Slack per video clock pair, routed | all positive | not measured on a routed design | |
| Static IR drop, DRC, LVS, antennas | 3% per rail, clean | not run | |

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
- Eight scan chains stitched by location, with lockup latches between trees. The scan-shift simulation and the
  four-state reset simulation pass on the netlist after the tree.
- Clock roots at their pins, padding towards the insertion targets, and the scan clock balanced between trees.
- Global routing without overflow.

Open:

- Detailed routing, the GDS and a whole `make signoff` run. The targets `make route`, `make final`, `make signoff`
  and `make views` exist but have not completed, so no sign-off, scan-shift, clock or pair figure of a routed
  design exists, and signoff/pending is empty for that reason. The first pass of detailed routing of route 1e
  left 118,917 violations, most of them shorts on met1 to met3 (runs/route-1.rst).
- Insertion delay: 4.39 ns on clk_net and about 4.9 ns on the video clocks at ss, against 3.5 and 3.8 ns. The
  trees have eight to nine levels of `clkbuf_16` at about 0.4 ns each.
- Skew: the SRAM clock pins sit on their own subtree and arrive 2 ns before the clk_net registers and 1.1 ns
  before the clk_vid4 registers. One clk_vid sink arrives at 0.28 ns and has not been identified.
- Hold repair: after the tree the flow repairs 3,049 endpoints with 3,652 buffers, where sessions at ff alone
  find 315 to 522 on the same database. The cause is not found (runs/route-1.rst).
- Shift-mode hold misses of up to 0.35 ns after the tree, to be repaired after routing.
- The global routing step skips the repair after routing, which found 1,165 slew and 112 capacitance violations
  on global-route parasitics in an earlier run.
- Floorplan: the north row's read data and the write side's registers that the placer put in the read strip
  cross the middle macro row, where only met4 passes over a macro. The east half of both strips, the top and
  bottom strips and the east region stay nearly empty.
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
| `make signoff` | the flow to GDS, then `signoff run signoff/sdigw.toml` over every group, mode and corner, and the own checks below, with their output in build/checks/ |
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
