Synthesis 1: cell count and the tracker size
============================================

The plan sets ``TRACKER_ENTRIES`` after the first synthesis, within 8 to 24, to bring the block nearest
38,000 cells. We synthesized the full RTL with the flow's settings (``ABC_AREA = 1``, which maps for delay
in this flow version, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``) at three sizes, and once more
with the flow's area mapping. Counts are Yosys's, SRAMs included, before placement.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Entries
     - Cells
     - Placed clk_net setup WNS at ss (ns)
   * - delay
     - 8
     - 49,707
     -
   * - delay
     - 16
     - 49,904
     - +1.924 (placement 2)
   * - delay
     - 24
     - 50,156
     -
   * - area
     - 16
     - 37,690
     -
   * - area
     - 24
     - 37,833
     - -7.604, TNS -1290.2 over 1,052 endpoints

The tracker keeps only a received flag per entry, so an entry costs about 28 cells and the whole allowed range
moves the count by less than 1%. Most of the 12,900 flops sit in the realigner (3,105), the config unit
(2,936), the slice write side (2,743) and the parser (2,170).

The area mapping comes within 0.5% of the plan's count but misses clk_net after placement. Its worst path
runs from ``u_slice_write.current_timestamp`` through the frame compare into the write queue head, 40 cells
deep::

   -7.604     40  u_slice_write.current_timestamp[1]$_DFFE_PN0P_/Q -> u_slice_write.head[0]$_DFFE_PP_/D

We keep the delay mapping, which meets timing, and take ``TRACKER_ENTRIES`` = 8, the size nearest 38,000 under
it. The block is then about 31% over the planned count, inside the specification's ceiling of 76,000. The
count is an open point: the flop-heavy units above are where it can be cut.
