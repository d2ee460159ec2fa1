Route 2: bank pairs, placement fences and the first routed database
=====================================================================

Route 1 left 118,917 violations after the first pass of detailed routing, and its second round removed only a
third of them (81,411). The layout showed two causes: cells of both clock domains spread over both strips, so
about 500 nets had to cross the middle macro row, and a global route that was made to fit by giving it every
track. Route 2 changed the floorplan for the first cause and measured the second. Every stage ran at six threads
(``NUM_CORES = 6``), from the synthesized netlist of route 1.

Floorplan
---------

The macros block met1 to met4 over their whole area (their LEF obstructions), so a net crosses a row only
through one of the 60 um channels or around the end of the row. We counted the nets whose pins lie on both sides
of the middle row and whose bounding box leaves no way round either end:

.. list-table::
   :header-rows: 1

   * - Database after global placement
     - Nets across the middle row
     - Nets across the north row
   * - Route 1 floorplan
     - 503
     - 27
   * - Bank pairs and three fences (route 2)
     - 286
     - 48

Two changes made the difference:

- The play-out and the write side both pair bank b with bank b + 5. ``flow/macros.tcl`` now places the banks so
  that a pair faces one strip where the rows allow: 0 and 5 in the top strip, 2 to 4 over 7 to 9 in the read
  strip, 1 and 6 at the east end of their rows.
- ``flow/fences.tcl`` fences the video domain during global placement, in three rectangles without macros: the
  read strip, the top strip and the east region. Cells are sorted by the clock of the registers whose fan-in they
  are in, and a cell in both domains' fan-in (the scan enable tree) stays outside. The fences are taken off
  after global placement. A first attempt with one region of three boxes failed: the placer spread the fenced
  cells over the bounding box of the region, on top of the middle row's macros (45,700 um2 of cells there).

The remaining crossings are mostly the south row's write data (96 nets from the write strip to the bottom edge
of the south row, the narrowest cut of the write pipeline), the frame crossing's timestamp registers and the
reference time.

Clock tree
----------

Clock tree synthesis ran with the same scripts as route 1. Hold repair again found 3,067 endpoints and inserted
3,585 buffers. ``scripts/clock_report.tcl`` at ss on the database after the tree, with parasitics estimated
from placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1b
     - Route 2
     - Target
   * - clk_net mean, skew (ns)
     - 4.393, 2.267
     - 4.919, 3.217
     - 3.5, 0.6
   * - clk_vid mean, skew (ns)
     - 4.863, 4.699
     - 4.577, 4.521
     - 3.8, 0.6
   * - clk_vid2 mean, skew (ns)
     - 4.956, 0.244
     - 4.778, 0.318
     - 3.8, 0.6
   * - clk_vid4 mean, skew (ns)
     - 4.917, 1.318
     - 4.614, 1.211
     - 3.8, 0.6
   * - Port registers from the clk_net mean (ns)
     - 0.280
     - 0.577 (``st_data[25]``, south edge)
     - 0.3
   * - Video crossing skew (ns)
     - 0.242
     - 0.532
     - 0.6

``scripts/video_pairs.tcl`` found every pair of video clocks positive at ss and ff on the same database, with
estimated parasitics. The trees are worse on clk_net and at the port registers, and were not worked on in this
run.

Global routing
--------------

With the route 1 settings (met1 at 0.2, met2 to met4 at full capacity) the new floorplan routed globally with
80 overflowing cells after 10 rounds and 7 after 20, where route 1d had 1,392 and 49, and ended without
overflow. Usage was 29% of met1, 25% of met2, 22% of met3 and 9.5% of met4. Antenna repair left 22 nets over
the ratio with its 30% margin.

Detailed routing of that result gave almost the same first pass as route 1::

    [INFO DRT-0199]   Number of violations = 108325.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  10269      0   6047      0   3929      0     21
    Short                0      7  46775     81  18422      6  13060      1   1517

Detailed routing put 2.2 m of the 6.1 m of wire on met1, which the cells' pins crowd. The global route had been
given 80% of met1 and every track above, so its guides asked for more than the layers hold. Global routes with
margins closer to the stock ones were tried on the same database, each at four threads:

.. list-table::
   :header-rows: 1

   * - Adjustment met1, met2, met3, met4
     - Overflow after 5 rounds
     - after 10 rounds
     - Where, after 10 rounds
   * - 0.20, 0.00, 0.00, 0.00 (route 2)
     -
     - 80
     - SRAM pin edges
   * - 0.60, 0.45, 0.20, 0.15
     -
     - 17,977
     - middle row channels, write strip
   * - 0.50, 0.20, 0.10, 0.10
     - 10,419
     - 4,800
     - middle row channels, write strip
   * - 0.60, 0.00, 0.00, 0.00
     - 7,841
     - 3,221
     - write strip (horizontal)
   * - 0.40, 0.10, 0.10, 0.10
     - 6,716
     - 1,802
     - middle row channels (vertical), write strip

None was near convergence, and each was stopped. The write strip carries the write data of seven macros and most
of the write side's registers, and the middle row's channels still carry about 290 nets. Both need room that
this floorplan does not give them. A trial with the strip heights moved from the read strip and the outer
strips to the write strip is recorded below.

Detailed routing
----------------

Detailed routing of route 2 was limited to rounds 0 to 3 (``DETAILED_ROUTE_END_ITERATION = 3``) so that a routed
database existed for the sign-off run, and took 2 h 20 min at six threads:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
   * - Route 1e
     - 118,917
     - 81,411
     - stopped
     -
   * - Route 2
     - 108,325
     - 72,692
     - 70,628
     - 23,789

Round 3 removed two thirds of what was left, so the route had not stalled when the limit stopped it. What it
left::

    [INFO DRT-0199]   Number of violations = 23789.
    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0   3864      0   1974      0    586      1
    Short                0  12203      7   4338      2    748     32

Antenna repair after detailed routing runs only on a clean route, so the 419 nets that ``check_antennas`` found
over the ratio were left as they were. The limit of three rounds was set for this run's time, and the flow's
settings now allow 20.


Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on the routed database: fill, the final report and the GDS, then the
sign-off command over every group, both modes and every corner, then the project's own checks. It ran in the
build folder of route 2, where the stage hashes matched commit 0236b21, so it rebuilt only the final stage. Those
hashes had been renewed by hand twice during route 2 without rerunning a stage: after comment edits in the
routing scripts, and after the thread count was set to six, which every stage after synthesis had used. The figures below
are from its report, with parasitics extracted from the routed database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, bench, coverage, mutants, structure, equiv, crossings
     - pass
     -
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - 182 mW at tt, static drop 0.05% (VDD) and 0.04% (VSS), fed over every met5 pin
   * - gatesim
     - 2 of 22
     - every run but two fails on both netlists with one wrong link 1 word
   * - rtl
     - 5 of 6
     - 1,525 of 13,011 registers' next states differ from the RTL
   * - routing
     - 4 of 20
     - 11,191 met1 shorts, 3,750 met1 spacing and others, from the unfinished route
   * - antenna
     - 0 of 1
     - 419 nets (worst ratio 1067 against 400)
   * - electrical
     - 7 of 19
     - 8,483 slew and 73 capacitance misses at ss (worst SRAM ``addr0`` at 3.81 ns)
   * - slack
     - 32 of 42
     - setup -1.870 ns at ss (21 endpoints), hold -0.630 ns at ss and -0.270 ns at ff, output hold in ``shift``
       -0.344 ns (52 of 123)
   * - clocks
     - 13 of 19
     - port registers 0.986 ns (clk_vid) and 0.778 ns (clk_net) from the mean at ss, clock slew 1.32 ns at tt
   * - drc
     - 3 of 18
     - 4,716 markers over 15 rules, most on met1 and met2 spacing (2,675 and 1,354)
   * - lvs
     - 9 of 10
     - 815 shorts, VDD with VSS among them
   * - goals
     - pass
     -

The verdict was SIGNOFF FAIL, and the run wrote its 17 main figures to runs/signoff.csv. The DRC deck alone took
68 minutes.

Worst slack per mode and corner, from the sign-off's timing sessions (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Endpoint
     - Hold
     - Endpoint
   * - ``func`` ss
     - -1.870
     - ``u_slice_write.remainder[19]``
     - -0.630
     - ``u_link_mux2.delayed3[8]``
   * - ``func`` tt
     - 2.551
     - ``u_ingress.beat_data[127]``
     - -0.448
     - ``u_link_mux2.delayed3[8]``
   * - ``func`` ff
     - 3.093
     - ``u_ingress.beat_data[127]``
     - -0.270
     - ``u_link_mux2.delayed3[8]``
   * - ``shift`` ss
     - 13.732
     - ``scan_lockup_6_0``
     - -0.630
     - ``u_link_mux2.delayed3[8]``
   * - ``shift`` tt
     - 16.026
     - ``u_playout.link_words[55]``
     - -0.448
     - ``u_link_mux2.delayed3[8]``
   * - ``shift`` ff
     - 16.782
     - ``u_playout.link_words[54]``
     - -0.270
     - ``u_link_mux2.delayed3[8]``

Every hold miss of ``func`` and ``shift`` ends at ``u_link_mux2.delayed3``, whose clk_vid leaf buffer
(``clkbuf_leaf_19_clk_vid_root``) takes 1.947 ns at ss against 0.439 ns for the launching register's leaf. The
worst clk_vid port register (``u_link_mux3.sdi_word[8]``) arrives at 5.885 ns against a mean of 4.899 ns. Neither
clock net was looked at in the layout, where the unfinished route may have detoured them.

Worst setup path at ss in ``func``::

    setup/func/ss_100C_1v60: -1.8704 ns, u_slice_write.remainder[11]$_DFFE_PP_/Q to
    u_slice_write.remainder[19]$_DFFE_PP_/D; 21 of 34231 endpoints miss

The gate-level failure is new to this run, since CI runs the bench on the RTL only. Every failing run reports one
wrong word on link 1 (for example ``segment 0 word 19826 link 1 is 10200, expected ab761``). The synthesized
netlist fails as the final one does, and equiv proved the two equal, so the difference lies between the RTL and
synthesis. The wrong word is black (``10200``) in every start, while the expected word follows the start state
of the SRAM model: ``ab761``, ``9aba7`` and ``940f7`` for the three random starts and ``fffff`` for all ones. So
the reference expected a row that was never written or cleared, which the netlist played as cleared. Of the
rtl check's 1,525 registers, 883 are unmatched names, most in ``u_realigner`` (``beat_slot``, ``descriptor_slot``),
and 642 differ, so name matching may account for part of that count. Neither was diagnosed further in this run.

The project's own checks ran after it on the same netlist and database, the clock scripts with the parasitics
that the sign-off run extracted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``
     - pass: every chain shifts its pattern out after exactly its length
   * - ``scripts/reset_x.py``
     - pass
   * - ``scripts/check_floorplan.py``
     - pass, 41 checks, no signal net above met4
   * - ``scripts/video_pairs.tcl``
     - fail: clk_vid to clk_vid hold -0.630 ns at ss and -0.270 ns at ff, the path above; every other pair positive
   * - ``scripts/clock_report.tcl``
     - fail, see below

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Target
   * - clk_net mean, skew (ns)
     - 5.346, 3.651
     - 3.000, 2.043
     - 1.962, 1.331
     - 3.5 at ss, 0.6
   * - clk_vid mean, skew (ns)
     - 4.899, 5.793
     - 2.726, 3.309
     - 1.788, 2.173
     - 3.8 at ss, 0.6
   * - clk_vid2 mean, skew (ns)
     - 4.889, 0.303
     - 2.636, 0.130
     - 1.736, 0.059
     - 3.8 at ss, 0.6
   * - clk_vid4 mean, skew (ns)
     - 5.081, 2.017
     - 2.784, 1.153
     - 1.799, 0.735
     - 3.8 at ss, 0.6
   * - Port registers from the clk_net mean (ns)
     - 0.778
     - 0.440
     - 0.287
     - 0.3
   * - Video crossing skew (ns)
     - 1.202
     - 0.832
     - 0.543
     - 0.6

Two of the own scripts failed to run at first and were mended. ``make signoff`` skipped the scan, clock and pair
checks because they waited on the sign-off command's success, so they now run after it whatever its verdict.
``scripts/check_floorplan.py`` stopped on the routed database (``odb`` has no ``dbWireShapeItr``). It now reads the
wires with ``dbWireDecoder`` and flags layers above met4, since every wire starts on li1 at a cell pin. It passed
on the routed database and failed with met3 as the top layer (4,698 nets on met4).

Every miss stands in signoff/pending with its figure.

Strip heights
-------------

Route 2e moved height from the read strip and the outer strips to the write strip (top 103, write 446, read 205,
bottom 138 um, against 157, 301, 273 and 159) and was taken from the floorplan through global routing with the
same scripts. With the route 2 settings global routing had 201 overflowing cells after 10 rounds and 38 after
20, all on the middle row's write pins. With 0.4, 0.1, 0.1 and 0.1 it stood at 6,273, 1,954, 2,013, 1,013 and
2,765 after 5 to 25 rounds, about as route 2 with the same settings, and was stopped. Its overflow had moved into
the east region beside the middle row (x 3,000 to 3,500 um, y 750 to 1,000 um), where the 150 um between the
macros and the east edge carries the north row's pair to the framers, the reference time and the link words. The
taller write strip alone does not make room, and the east region is now the narrowest place. Route 2e is not
carried on.

Hold repair after the tree
--------------------------

The flow's hold repair after the tree had found about 3,050 endpoints in every run since route 1, where sessions
at one corner saw 300 to 500. The cause was in ``flow/post_cts.tcl``: it read the flow's SDC again without
``set ::clock_tree_built 1``, so the SDC recreated clk_vid2 and clk_vid4 as ideal clocks while the other three
stayed propagated (``4_cts.sdc`` had ``set_propagated_clock`` for three clocks only). With two corners loaded, an
ideal divided clock launched at the fast corner's latency to the divider (0.406 ns) and captured at the slow
corner's (1.362 ns), and its tree nets carried no wire load. Hold endpoints below 0.05 ns before repair, on the
route 2 state rebuilt in sessions of their own with parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Session
     - ff
     - ss
   * - Both corners, flag unset (the flow as run)
     - 3,067
     - 975
   * - Both corners, flag set
     - 307
     - 157
   * - ``func`` SDC of the sign-off, one corner
     - 293
     - 157
   * - ``shift`` SDC of the sign-off, one corner
     - 331
     - 169

The hook now sets the flag before the SDC and stops if any clock is still ideal, which it did when the flag was
taken out again. Route 2f reran clock tree synthesis and global routing with it from the placed database of route
2: hold repair found 307 endpoints and inserted 341 buffers instead of 3,585, the cell area after the tree fell
from 839,206 to 806,701 um2, and global routing had 60 overflowing cells after 10 rounds and 1 after 20, ending
without overflow. Route 2f was not routed in detail in this run.
