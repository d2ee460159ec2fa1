Placement 2: port registers at their pins
=========================================

Placement 1 left the capture and ``rx_ready`` flops up to 517 um from the west pins and the SDI output
registers up to 1,590 um from the east pins, where the plan wants 50 um. The placer pulls each register
towards the logic that it feeds or that feeds it, and the pins weigh little against that.

.. image:: placement-2.png

Fix
---

We first gave each interface's registers an inclusive region, a band 40 um deep along its core edge
(``odb::dbRegion_create`` with a group). Global placement then diverged in one of the bands and stopped::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
    and the HPWL has significantly worsened.

The flow now moves the cells instead. After global placement, ``flow/port_cells.tcl`` puts every register
and buffer between an ``rx_``, ``sdi``, ``ref_`` or ``st_`` pin and its logic 10 um inside the core edge,
level with the pin, and legalization spreads them from there (601 cells). The logic behind them stays
where global placement put it, so the wires from the port registers inland are longer, and the resizer
buffers them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - ``rx_*`` and ``sdi*`` registers over 50 um from their pins
     - 185 of 217
     - 0 of 217
   * - ``u_ingress.beat_data[5]`` from ``rx_data[5]`` (um)
     - 363
     - 14
   * - ``u_ingress.rx_ready`` from ``rx_ready`` (um)
     - 517
     - 28
   * - ``u_link_mux0.sdi_word[3]`` from ``sdi0_word[3]`` (um)
     - 1,590
     - 29
   * - ``u_config.u_reply_queue.st_data[0]`` from ``st_data[0]`` (um)
     - 652
     - 37
   * - ``u_reference.media_time[3]`` from ``ref_media_time[3]`` (um)
     - 2,510
     - 24
   * - clk_net setup WNS (ns)
     - 1.936
     - 1.924
   * - clk_vid setup WNS (ns)
     - 4.003
     - 5.754
   * - clk_vid2 setup WNS (ns)
     - 7.550
     - 7.526
   * - clk_vid4 setup WNS (ns)
     - 4.500
     - 4.472
   * - recovery WNS (ns)
     - 8.398
     - 8.371
   * - crossings, set_max_delay WNS (ns)
     - 9.308
     - 9.321
   * - hold WNS at ss, ideal clocks (ns)
     - 0.285
     - 0.286
   * - buffers added by repair_design
     - 5,133
     - 5,706
   * - standard cells, area (um2)
     - 58,843, 743,543
     - 59,416, 753,267

The setup TNS is 0 in every group. The clk_vid path that was worst, from ``ref_frame_sync`` to
``u_reference.sync_captured``, now starts at a register beside its pin. The worst clk_vid path is now
``u_clocking.divider_phase[0]`` to ``u_link_mux0.sdi_word[16]``, 16 cells, since the output registers sit at
the east edge and the link muxes stay inland. The other worst paths are those of placement 1.

``scripts/check_floorplan.py`` passes its 30 checks on this database, the distance of the port registers
included (the largest distances are 31 um for ``rx_*`` and 29 um for ``sdi*``), and
``signoff run --early`` on its global placement gives SIGNOFF PARTIAL with every early check
passing.

Open
----

* The framers and link muxes are still placed in the middle of the read strip, not in the east region that
  the plan gives them. They will need a region of their own, with a placement density that global placement
  accepts.
* ``ref_frame_sync`` enables all 32 ``u_reference.media_time`` registers, so those registers are pulled to
  two pins at once and end up to 860 um from one of them. The plan gives no distance for the reference pins.
* No clock tree, routing or extraction yet, the SRAM timing is a typical-only estimate, and hold at the fast
  corner was not looked at.
