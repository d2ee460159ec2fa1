# SDIGW

SDIGW receives one 2160p30 4:2:2 10-bit ST 2110-20 stream from a 10GbE MAC and plays it out as four 1080p30
HD-SDI links in two-sample interleave, locked to the chip's PTP-derived video reference. It is one flat sky130hd
block, `sdigw`, with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros as a 512-row slice buffer, on four functional
clocks (clk_net 78.125 MHz, clk_vid 74.25 MHz, and clk_vid2 and clk_vid4 divided from it) and scan_clk.

![Placed design, placement 3](runs/placement-3.png)

**The design is not signed off.** It has been taken through synthesis, floorplan and placement at full size.
Scan stitching, the clock trees, routing, GDS and a whole `signoff` run have not been done yet.

## Targets and results

Figures come from commit ea12370, whose RTL is that of placement 3. Timing is at ss 1.60 V 100 C on the placed
database with ideal clocks and estimated parasitics (`make timing`), so it is an estimate until the tree and
extraction exist. SRAM arcs come from a typical-only view and carry the 10% derate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput | 1000 beats per 1000 offered | 1000 | bench run `workload` |
| Play-out throughput | 16000 pixels per 1000 active clk_vid4 cycles | 16000 | bench run `workload` |
| Play-out latency | at most 8 clk_vid4 cycles | 23 clk_vid cycles from sync to pins, under 4 clk_vid4 cycles from read issue | bench run `workload`, specification (Latency) |
| Standard cells | about 38,000 (ceiling 76,000) | 50,834 after synthesis (SRAMs included), 59,543 placed instances with buffers, taps and SRAMs, `TRACKER_ENTRIES` 8 | runs/synthesis-1.rst |
| Starting utilization | 46% at 1.6:1 | 46.0%, core 3,429 x 2,141 um | runs/placement-1.rst |
| clk_net setup at ss | WNS within 5% of 12.8 ns after placement | +1.031 ns, TNS 0 | runs/placement-3.rst |
| clk_vid, clk_vid2, clk_vid4 setup at ss | positive | clk_vid +5.546, clk_vid2 +7.533, clk_vid4 +5.688 ns | runs/placement-3.rst |
| Port registers within 50 um of their pins | 50 um | at most 37 um | runs/placement-2.rst |
| Macro orientation, rows, pin sides, layers | plan's floorplan | floorplan check passes | `make check-floorplan` |
| Hold at ss and ff, insertion delay, skew | 0.6 ns skew, 3.5 and 3.8 ns insertion | not measured, no clock tree yet | |
| Slack per video clock pair, routed | all positive | not measured | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed:

- Specification, interface description and design review table (doc/).
- RTL of every unit at full size, one module per file.
- Python reference model, case generator and self-checking testbench: all 11 runs pass, both throughput goals
  are met, and each Murphi counterexample is a directed case in some run.
- Mutants: 29 of 30 caught over all modules and 17 of 20 in control logic, in CI (runs/mutants-1.rst).
- Coverage: the runs reach the sign-off's bar of 90% of lines and branches, in CI.
- Murphi models of the tracker and buffer windows (`make model`, 23 checks, outside CI).
- Constraints for `func` and `shift`, the flow through detailed placement, the floorplan check, and the early
  sign-off run on the placed database.

Open:

- The Murphi buffer-window model keeps a ring-order clearing pointer, while the RTL clears in window order and
  passes over rows past their upper edge. The bench covers the RTL's rule, and the model has not been updated.
- After a frame-start message in active video, the clearing pointer catches up at about 2.2 cycles per step, and
  the reader plays uncleared slots meanwhile (specification, Slot clearing).
- The cell count is about 31% over the plan (runs/synthesis-1.rst).
- Murphi findings not yet taken into the design (doc/model_checking.rst): lost numbers in a burst longer than
  the window are not counted, a missing sync loses the position for a frame, and a re-lock over-counts lost rows.
- Scan chains are not stitched, so `scan_in` is unread and `scan_out` is constant.
- Clock trees, routing, GDS, hand-off views and `make signoff` do not exist yet. The design is flat, so no flat
  timing across a hierarchy is needed.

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
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages, each saved as a database under build/flow/ and rerun when its inputs' content changes |
| `make timing` | slack per clock at ss on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI) |

Every result goes to build/, which a clean checkout rebuilds.
