Route 3: two rows facing a central region
==========================================

Route 2 showed that the three-row floorplan cannot route. The macros obstruct met1 to met4, so about 290 nets
had to pass the middle row's 60 um gaps, and global routing converged only with every track of met2 to met4.
Route 3 replaced the floorplan with two rows that face a central region, with the read data in outer strips and a
middle pair at the central region's east end, and took it from the synthesized netlist of route 2 through global
routing at the platform's layer adjustment. Every stage ran at three threads, with ``NUM_CORES=3`` on the make
command line, so that a trial copy could run beside it at three. Detailed routing was not run.

Floorplan
---------

``flow/macros.tcl`` derived the sizes from the core (3,427.460 by 2,140.640 um, unchanged) and printed them::

    macros.tcl: gap               40.0 um (minimum 30.0)
    macros.tcl: west_channel     200.0 um (minimum 100.0)
    macros.tcl: east_column      375.0 um (minimum 250.0)
    macros.tcl: read_strip       149.9 um (minimum 60.0)
    macros.tcl: middle_space     295.6 um (minimum 150.0)
    macros.tcl: macro tops at 1994.90, 1284.20 and 573.50 um from north to south

The north row holds banks 0, 5, 1 and 6 in R0, the south row 2, 7, 3 and 8 in MX, and the middle pair 4 and 9
in R0. The minimums above were placeholders. They were set afterwards from this run's net counts (below) to 30,
90, 180, 50 and 140 um, which moves no macro. The run used the flow scripts of commit df14548. ``fences.tcl``
put 471 video cells in the top strip, 470 in the bottom strip and 5,686 in the east column.

.. image:: route-3.png

Placement
---------

Global placement was tried with both modes that the revision asks for. Timing-driven placement starts with
``remove_buffers``, which took out the port buffers and the scan enable and reset trees that the floorplan stage
builds::

    [INFO RSZ-0026] Removed 5425 buffers.
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.

Its first repair of the unbuffered nets had not finished after 16 minutes and was stopped, so
``GPL_TIMING_DRIVEN`` stays 0 with that reason in ``flow/config.mk``. Routability-driven placement finished in
269 s at three threads. Its own congestion estimate stayed high (``Routability final weighted congestion:
1.4706``), and it spread the cells with ``Total routability artificial inflation: 1974345.11 (+289.63%)``, which
ended at a half-perimeter wirelength of 5.52 m.

Nets across each passage, counted by ``scripts/floorplan_cuts.py`` on the database after global placement, with
tracks as the global router derates them at 0.2:

.. list-table::
   :header-rows: 1

   * - Passage
     - Size (um)
     - Nets
     - Tracks
     - Use
   * - Top read strip, east end
     - 151.2
     - 166
     - 518
     - 32%
   * - Bottom read strip, east end
     - 151.5
     - 159
     - 519
     - 31%
   * - Above the middle pair
     - 294.2
     - 472
     - 1,008
     - 47%
   * - Below the middle pair
     - 294.2
     - 449
     - 1,008
     - 45%
   * - West channel, beside the south row
     - 200.1
     - 211
     - 494
     - 43%
   * - East column, beside the middle pair
     - 374.9
     - 441
     - 926
     - 48%
   * - Gaps of the north and south rows
     - 40.0
     - 0 or 1
     - 99
     - 1%
   * - Gap of the middle pair
     - 40.0
     - 113
     - 99
     - 114%

The 113 nets at the middle pair's gap have pins above and below the pair and can also pass round its west end.
No net crosses the north or south row. Route 2 had 286 across its middle row.

Timing after detailed placement at ss, with ideal clocks and parasitics from placement (``scripts/report_timing.tcl``)::

    group             period  setup_wns   setup_tns endpoints   hold_wns
    clk_net           12.800     -0.723     -86.392       194      0.286
    clk_vid           13.468      2.712       0.000         0      0.593

The worst clk_net paths run through the realigner's 32-cell cone (``u_realigner.in_packet`` to
``u_realigner.descriptor``), with five wire buffers in one of its nets. Placement 3 had +1.031 ns with the old
floorplan and without routability-driven placement. ``scripts/check_floorplan.py`` passed on the placed and the
globally routed databases (47 checks). The standard-cell area, tap cells excluded, was 803,250 um2 after
placement and 836,732 um2 after the tree.

Clock trees
-----------

Clock tree synthesis ran with the current scripts, which were written for the old floorplan. The padding step
reported::

    clock_padding: clk_net  mean at ss 6.945 ns before, 5.075 after, target 3.500, padding none
    clock_padding: clk_vid4 mean at ss 6.478 ns before, 4.508 after, target 4.508, padding none

Repair after the tree left the worst setup at -3.502 ns on ``u_playout.link_words[105]`` (its scan input) and
inserted 269 hold buffers for 267 endpoints. The trees are not judged in this run.

Global routing
--------------

``flow/pre_global_route.tcl`` now gives met1 to met4 the platform's adjustment of 0.2, where route 2 gave met2 to
met4 their full capacity::

    Layer     Direction    Resources     Resources    Reduction (%)
    met1       Horizontal    1338050       1035924          22.58%
    met2       Vertical      1204523        925956          23.13%
    met3       Horizontal     897437        700890          21.90%
    met4       Vertical       595134        436794          26.61%

.. list-table::
   :header-rows: 1

   * - Run, adjustment met1 to met4
     - Overflowing cells after 10 rounds
     - after 20
     - after 30
     - End
   * - Route 2f, 0.2, 0, 0, 0
     - 60
     - 1
     -
     - none
   * - Route 2, 0.4, 0.1, 0.1, 0.1
     - 1,802
     -
     -
     - stopped
   * - Route 3, 0.2 on all four
     - 294
     - 10
     - 2
     - none, after 34 rounds

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1035924        431014           41.61%             0 /  0 /  0
    met2            925956        356964           38.55%             0 /  0 /  0
    met3            700890        255618           36.47%             0 /  0 /  0
    met4            436794         63808           14.61%             0 /  0 /  0
    Total          3099564       1107404           35.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9328944 um

The overflow after 10 rounds lay in the space above the middle pair (vertical, x 2,000 to 2,500 um) and in the
central region just above the south row (horizontal, x 1,500 to 2,000 um). After 20 rounds the ten cells left
were at SRAM pins (``dout1`` of banks 1, 4, 5 and 9, ``din0`` and ``wmask0`` of bank 3), and after 30 rounds
two were left, one of them at bank 3's ``din0``. Antenna repair with its 30% margin
found 2,430 violations at first and left 10 nets and 11 pins.

The congestion map below is drawn by ``scripts/layout_picture.py --guides`` from the route guides, as the usage of
each routing cell's edges on the fullest layer over its derated tracks (white empty, red full). The guides are
wider than the routes at pins, so the map shows 2,595 cells above 1.0 where the router counted none. It shows the
read strips and the gaps of the outer rows lightly used, and the most use round the middle pair: at its west end
and in its gap.

.. image:: route-3-congestion.png

Timing on the globally routed database at ss, with propagated clocks and parasitics from placement, the
``func`` constraints::

    group             period  setup_wns   setup_tns endpoints   hold_wns
    clk_net           12.800     -0.035      -0.035         1      0.462
    clk_vid           13.468      2.285       0.000         0      0.352
    clk_vid2          26.936      1.984       0.000         0      0.566
    clk_vid4          53.872      4.690       0.000         0      0.550

The one failing path runs from ``u_ingress.beat_sop`` to a config counter (24 cells).

Route 3b: without routability-driven placement
-----------------------------------------------

Because route 3 spread the clk_net logic, the same floorplan was taken again from the floorplan database to
global routing with ``GPL_ROUTABILITY_DRIVEN=0`` on the command line, in a separate work folder at three threads,
with every script unchanged. ``flow/config.mk`` now turns the mode off with this reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3 (routability-driven)
     - Route 3b (not)
   * - Half-perimeter wirelength after global placement (m)
     - 5.52
     - 4.17
   * - clk_net setup after placement at ss (ns), failing endpoints
     - -0.723, 194
     - +1.208, 0
   * - Standard-cell area after placement and after the tree (um2)
     - 803,250 and 836,732
     - 762,419 and 784,374
   * - Nets above and below the middle pair, through its gap
     - 472, 449, 113
     - 443, 201, 14
   * - Overflowing cells after 10 and 20 rounds
     - 294, 10
     - 109, 3
   * - Rounds to no overflow
     - 34
     - 23
   * - Usage of met1 to met4
     - 41.6%, 38.6%, 36.5%, 14.6%
     - 29.1%, 28.5%, 27.8%, 13.6%
   * - Global route wirelength (m)
     - 9.33
     - 7.13
   * - Global routing time at three threads
     - 17 min 16 s
     - 7 min 50 s
   * - clk_net setup and worst hold at global routing, ss (ns)
     - -0.035, +0.352
     - +0.908, +0.310
   * - Antenna nets and pins left after repair
     - 10, 11
     - 4, 5
   * - Hold endpoints repaired after the tree
     - 267
     - 179

The overflow after 10 rounds lay again above the middle pair (30 of 109 cells, vertical, x 2,000 to 2,500 um).
In route 3b the clk_net logic fills the west two thirds of the central region, and the space round the middle pair
carries mainly the write nets of the eastern macros. ``scripts/check_floorplan.py`` passed on its globally routed
database (47 checks). Timing at global routing, measured as for route 3::

    group             period  setup_wns   setup_tns endpoints   hold_wns
    clk_net           12.800      0.908       0.000         0      0.409
    clk_vid           13.468      2.521       0.000         0      0.310
    clk_vid2          26.936      1.908       0.000         0      0.498
    clk_vid4          53.872      5.331       0.000         0      0.621

.. image:: route-3b.png

.. image:: route-3b-congestion.png

Floorplan check on a bad input
------------------------------

``scripts/check_floorplan.py`` was run on a copy of the placed database (not kept) in which ``u_bank0`` was moved
into the central region in MX, level with the middle pair, as in the three-row floorplan. It exited 1::

    FAIL: rows of [3, 3, 4] macros from north to south, [4, 2, 4] wanted
    FAIL: middle row in ['MX', 'R0'], R0 wanted
    FAIL: 1 bank pairs not side by side in one row ['0/5']
    check_floorplan: 39 passed, 8 failed

What failed or was not run
--------------------------

- Timing-driven global placement did not finish, and routability-driven placement was worse on every figure
  above. Both stay off.
- Route 3b ran outside ``build/flow`` with the setting given on the command line. ``build/flow`` holds route 3,
  so the next ``make global-place`` reruns placement with the committed setting.
- The clock trees miss their targets (clk_net mean 4.547 ns at ss in route 3b against 3.5 ns), and repair after the
  tree left -3.48 ns on the scan input of ``u_playout.link_words[105]``, with the current clock scripts.
- The placer puts the slice write side near the west end of the middle pair, not at the middle of the central
  region, and its farthest write pin is 2.07 mm away (x plus y from the cells' centre).
- The congestion maps are drawn from the route guides and overstate use at pins. They are not the router's count.
- Detailed routing, sign-off and the clock reports were not run on this floorplan.
