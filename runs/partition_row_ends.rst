Partition row ends
==================

Run part-slvt read a static drop of 1.22% (8.57 mV on VSS) in the
partition, where earlier runs had read 0.70%. Run part-leaf is the
partition with the fix below, the restitched scan chains and the timed scan
enable, built by ``make`` from the files of commit 596169b and signed off as
a whole recorded run on the build of commit 0f31003 (same partition files).

Cause
-----

The voltage files of part-slvt put the worst cells at the ends of rows that
stop at a map SRAM's halo::

  clkbuf_0_clk                VSS  M1  95.1480  68.3100  0.008566
  clkbuf_leaf_4_clk           VDD  M1 138.5100  62.6400  0.692035

The tree's root (a BUFx24) stood in the 8 um column between the two map
SRAMs of channel 0, and a BUFx24 leaf in the column between those of
channel 1. The M5 straps stand every 5.4 um, so each of these columns holds
one strap pair near its middle. The rows end at the halo 3.5 to 4.7 um from
that pair and are fed along M1 and M2 from one side, while a cell elsewhere
in the core is at most 2.7 um from a pair on either side.

Fix
---

Before the grid is built, ``add_row_end_straps`` (``flow/sram_grid.tcl``)
reads the end of every row segment. Where the nearest core pair on the row's
side stands more than 1 um (``row_end_reach``) from the end, it adds a pair
of M5 straps whose near edge is 0.3 um inside the end. The partition gets
ten such pairs, on both sides of each channel column and beside the context
store and shift history::

  row end straps on M5 at: 50.424 63.756 66.786 88.488 95.514 116.250 117.216 137.952 144.978 166.680

Results
-------

.. list-table:: Whole sign-off runs (TT, fed at the top's via stack points)
   :header-rows: 1

   * - figure
     - part-slvt
     - part-leaf
   * - drop/VDD, worst node
     - 1.14% (7.96 mV, clkbuf_leaf_4_clk)
     - 0.52% (3.67 mV, context store SRAM)
   * - drop/VSS, worst node
     - 1.22% (8.57 mV, clkbuf_0_clk)
     - 0.59% (4.10 mV, context store SRAM)
   * - power at TT
     - 30.67 mW
     - 30.68 mW

The worst nodes are now the context store SRAM's own pins, at the top edge
of the partition. The partition's share of the specification's 3% is 1.5%.
The sum of both levels' drops is given in the README with the top's run.

Left open
---------

The straps cost some M5 tracks in the columns between the map SRAMs. The
router reported no violation, and routing and DRC passed in part-leaf's
whole run. Other placements of the root buffer were not tried.
