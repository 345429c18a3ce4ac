Partition outline from the first synthesis
==========================================

The first complete partition RTL (``CONTEXTS`` = 128) synthesized to 21,074
cells, 6,393 of them registers, with 3,311 um2 of standard cells. The estimate
in the Twill-RDU plan, section Floorplan, was 24,000 cells and about 3,400 um2
with scan flops. The scan swap adds 0.073 um2 to each flop, so the partition
starts placement with 3,777 um2 of cells, 120 um2 of taps and 6,250 um2 of
SRAM.

Run part-outline-plan
---------------------

We first placed it in that estimate's outline of 170 x 107 um, taken to
170.112 x 107.136 um on the 0.192 um grid. The floorplan check failed on the starting utilization::

  FAIL start_utilization: 56.0% of the core with the scan flops in, before placement, target 53%

The estimate had counted the scan flops, but the real flops and the taps came
out larger than it. Placement itself met timing with 73 ps to spare.

Derivation
----------

We keep the block aspect of 1.26 and the 9.984 um channels and bands, and
size the partition so that the cells, taps and macros after the scan swap
(10,146 um2) fill 53% of its core.

.. list-table::
   :header-rows: 1

   * - item
     - part-outline-plan
     - part-outline-53
   * - partition
     - 170.112 x 107.136 um
     - 174.336 x 110.016 um
   * - core (rows)
     - 169.668 x 106.650 um
     - 173.880 x 109.620 um
   * - spine
     - 39.936 um
     - 40.128 um
   * - block
     - 380.160 x 478.464 um
     - 388.800 x 489.984 um (aspect 1.260)
   * - starting utilization
     - 56.0%
     - 53.2%

The core keeps one row from the south edge and 0.216 um from the side edges,
so the rails end inside the die and only the M6 straps become supply pins.
The block width must also be a multiple of the 0.054 um site, or the east
column's slots reach past the last site, so 2W + S is a multiple of 1.728 um.
With W = 174.336 um that makes the spine 40.128 um. The SRAM slots moved with
the outline (``flow/rdu_part/config.tcl``): the map pairs keep their 12 um
merge gaps and the 10 um spine band, and the context store and shift history
stand 8 um west of the even pair.

Run part-outline-53
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - part-outline-plan
     - part-outline-53
   * - starting utilization
     - 56.0%
     - 53.2%
   * - placed utilization
     - 57%
     - 54.1%
   * - placement density overflow
     - 0.099
     - 0.098
   * - WNS
     - +73.0 ps
     - +45.6 ps
   * - TNS
     - 0
     - 0
   * - cells placed (taps apart)
     - 22,998
     - 22,850

The worst path of part-outline-53 is in the scheduler, from the registered
``die_ready`` to the soft-head state, 25 cells deep::

  Startpoint: u_scheduler.die_ready_q[10]$_DFF_P_
  Endpoint: u_scheduler.soft_on_q[1]$_SDFF_PP0_
  1019.04   data arrival time
    45.59   slack (MET)

The larger outline costs 27 ps of wire on that path. No path misses, so no RTL
path is reported for pipelining. The clock tree, its skew and routed
parasitics will take from this margin, and they are not measured yet. The
SRAM views are typical only, so every figure on an SRAM path is an estimate.
