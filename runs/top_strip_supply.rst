Edge strip supply
=================

The static drop of run top-slvt failed only at the partitions' terminals,
but its voltage files showed a second fault. The cells of the two edge
strips, the channel port buffers and their hold repair, read up to 17.5 mV
on VDD (2.50%, at x 398.7 um, y 423.9 um) on the east edge and 13.9 mV on
the west, against 6.4 mV on VSS. Run top-strip-feed is the top with one
change, built by ``make`` at commit 4154123 and signed off as a whole run at
that commit. The partition is that of run part-slvt.

Cause
-----

Each strip is 5.184 um wide and carries two M9 straps. Mirrored about the
spine axis, the strap in the strip's free part is VSS in both columns
(0.584 to 2.584 um on the west), and the VDD strap (3.584 to 5.584 um)
stands over the partition's edge, inside the 2 um halo of the partition
grid. The core grid has no M6 inside that halo, so no VDD stack reached the
strip. Its rails were fed by a single M5 strap of 0.12 um along the strip,
which meets the grid only in the channels and bands, every 120 um.

Fix
---

The partition grid's halo is now 0.5 um on the side that faces the die
edge (``edge_grid_halo`` in ``flow/twill_rdu/config.tcl``). The halo is
given in the partition's own frame, so one setting serves both columns. The
core grid's VDD M6 straps now cross the strip to the VDD M9 strap and stack
onto it. The halo on the spine side stays 2 um, since the partition's spine
pins lie there. In the routed layout the west strip has 84 VDD M6 straps and
the east strip 66. On the east side the grid tool leaves out the straps
where the partition grid's M8 reaches into the strip, and the log reports
the strip as a remaining channel for VDD (``PDN-0178``, 10 lines), so the
east strip is fed less evenly than the west.

Results
-------

.. list-table:: Whole sign-off runs (VDD and VSS at TT, fed at the bump sites)
   :header-rows: 1

   * - figure
     - top-slvt
     - top-strip-feed
   * - drop/VDD, worst node
     - 2.72% (19.0 mV, u_part3)
     - 2.72% (19.0 mV, u_part3)
   * - drop/VSS, worst node
     - 2.85% (20.0 mV, u_part5)
     - 2.85% (20.0 mV, u_part5)
   * - VDD in the edge strips, worst cell
     - 17.5 mV (2.50%)
     - 9.8 mV (1.40%, east strip, y 304.0 um)
   * - VDD in the spine, worst cell
     - 18.4 mV (clock_partition_11)
     - 18.8 mV (clock_partition_11)
   * - setup at SS
     - +76.6 ps
     - +87.1 ps (``ch11_cmd_ready`` into u_part5)
   * - hold at FF
     - +12.1 ps
     - +4.1 ps (``scan_in[65]`` into u_part3, func)
   * - power at TT
     - 258.4 mW
     - 258.5 mW
   * - DRC, LVS, routing
     - pass
     - pass

The whole run took 37 minutes at ``-j 12``, with the project's own checks
beside it. The verdict is unchanged, SIGNOFF OPEN with ir the only open
item::

  fail drop/VDD: 2.7179 % (at most 1.5), 19 mV at u_part3 (92.34, 425.934)
  fail drop/VSS: 2.8531 % (at most 1.5), 20 mV at u_part5 (306.828, 185.55)
  SIGNOFF OPEN twill_rdu (not signed off): 28 passed; open: ir

DRC on a second draw of windows (``--only drc --seed 7``, 43 minutes at
``-j 8``) passed as well::

  PASS  drc          3 of 3 items passed, 2591 s
        note: the deck ran on 392 of the die's 1960 windows; --seed draws others

The new grid moved placement and the tree. The project's own checks on the
routed layout all pass. Flat timing is unchanged (setup +45.1 ps at SS,
hold +7.5 ps at FF). The clock check reads the partition pins at 302.2 to
305.9 ps (spread 3.7 ps), each partition tree at 172.5 ps at most, the
spine's registers 9.2 ps and its SRAMs 23.5 ps behind the partitions'
register mean of 464.3 ps (budget 25 ps), insertion 490.3 ps and skew
44.9 ps. In top-slvt the spine was 2.2 ps ahead and its SRAMs 7.8 ps
behind, so the spine SRAMs now use most of their budget.

Drop at the requirements' SRAM power
------------------------------------

We repeated the analysis in a solver study outside the project's scripts,
with the same solver, layout, feed points and cell power as the whole run,
and each partition at 12.94 mW (the 5.74 mW of its logic in run part-slvt
and the requirements' 7.2 mW for its six SRAMs) and each report queue SRAM
at 0.8 mW:

.. list-table:: Solver study on layout top-strip-feed
   :header-rows: 1

   * - power
     - drop/VDD
     - drop/VSS
   * - as the sign-off command counts it
     - 2.72% (u_part3)
     - 2.85% (u_part5)
   * - SRAMs at the requirements' figures
     - 1.45% (10.2 mV, clock_partition_11, north end of the spine)
     - 1.20% (8.4 mV, u_part5)

The same study on layout top-slvt read 2.21% on VDD at the requirements'
power, in the east strip. The study is no sign-off figure, and its instance
power came from the whole run of top-slvt, so cells that the new layout
added drew nothing in it.

Left open
---------

- The east strip's missing M6 straps.
- The spine at the north end is the worst VDD node at the requirements'
  power, 0.05 points under the top's share.
- Hold at FF has 4.1 ps left at the top.
