Top supply at the partitions' budget
====================================

The limits now count each partition at its power budget of 14.2 mW (7.2 mW
for its six SRAMs at the specification's figures and 7.0 mW of logic). On
layout top-strip-feed the top's static drop, fed at the bump sites, then
read 2.53% on VDD and 1.32% on VSS (``signoff run --only power,ir``, run
ir-base at commit e59ba40):

::

  fail drop/VDD: 2.5303 % (at most 1.5), 17.7 mV at clock_partition_11 (197.91, 424.98)

The kit's SRAM models still count their Liberty power plus the
specification's figure wherever they are analysed directly: each report
queue SRAM draws 3.35 mW at the top, against the specification's 0.8 mW,
and each of the partition's six SRAMs in the partition's own run. That errs
on the safe side. Run top-leaf is the top with the fixes below, built by
``make`` from the files of commit 0f31003, with partition part-leaf in its
slots.

Cause
-----

The voltage file of ir-base, worst cell of each region on VDD:

.. list-table::
   :header-rows: 1

   * - region
     - worst VDD cell
   * - spine, north end
     - 17.7 mV, ``clock_partition_11`` at a row end beside the report queue
       SRAM's halo
   * - spine, y above 400 um away from the row ends
     - 14.4 to 14.7 mV
   * - partitions (their terminals)
     - 6.3 to 6.6 mV east, 8.6 to 9.0 mV west
   * - edge strips
     - 8.1 mV east, 2.1 mV west

We repeated the analysis outside the project's scripts with one layer at a
time made nearly ideal. The worst node fell to 7.7 mV with M9 ideal, to
10.3 mV with M8, 10.4 mV with M5 or with M1 to M4, 12.1 mV with M6 and M7
and 15.9 mV with the vias. Three faults follow from the grid:

- The spine's M8 straps end on the last M9 strap inside the spine. The
  nearest bump straps (VDD at x 220.6 um, VSS at 181.6 um) stand just beside
  or at the spine's edge, and the partitions' M8 beside the spine runs at
  another phase, so the spine met those straps only through the north band
  and the channel at y 360 um. The current of the report queue and ingress
  came down M9 from there.
- The rows that end at the report queue SRAM's halo, and at the core's side
  edges, are fed along M1 from one side, as in the partition.
- The grid tool extends a strap only at its east end, onto the strap of the
  next layer that it meets there. In the east column the partition grid's
  M8 therefore reached over the VDD strap of M9 in the edge strip, and the
  tool left out 18 of the strip's VDD M6 straps (``PDN-0178``). The west
  strip kept its 84. The east half of the grid was not the mirror of the
  west.

Fix
---

All three are in ``flow/twill_rdu/pdn.tcl``, with the procedures in
``flow/twill_rdu/grid_edits.tcl`` and ``flow/sram_grid.tcl``:

- ``mirror_west_grid`` removes every supply shape east of the spine and
  copies the shapes west of it in mirrored. The spine keeps the shapes the
  tool drew, since the report queue SRAMs stand east of its axis. Each
  mirrored via is checked to land on the mirror of its original.
- ``extend_spine_straps`` carries each spine M8 strap on at both ends over
  the next M9 strap of its net within 6.5 um, where no M8 of the other net
  comes within the 1 um spacing of wide M8, and joins it with a via like the
  grid's own.
- ``add_row_end_straps`` adds the partition's M5 pairs at row ends, here at
  the report queue SRAMs and the side edges.

::

  row end straps on M5 at: 2.580 181.908 198.276 396.396 398.400
  east half: 56469 supply shapes removed, 56614 mirrored from the west
  spine M8 straps carried onto the next M9 strap: 127

The first two, applied to the layout of top-strip-feed in the same study,
took the worst VDD node from 17.7 to 8.85 mV and left VSS at 9.26 mV.

Two of these edits left shapes that the router's own check flagged after
detailed routing of the first build, run top-leaf-first at commit 596169b:
28 spacing violations, 20 on M8 and 8 on M6, all on supply shapes.

- Twenty spine M8 straps were carried onto the M9 VDD straps at x 178.6
  and 220.6 um, where the partitions' M8 ends on the same M9 strap 0.688 um
  above them. Both are 2 um wide over a 2 um run, and wide M8 needs 1 um.
  ``extend_spine_straps`` had checked only the other net.
- Eight VSS M6 straps that cross the spine keep the tool's ends: the west
  end reaches the row end strap at x 0.456 um, the east end stops at
  398.584 um, 8 nm short of the mirrored via on the east row end strap.

``extend_spine_straps`` now fills the gap to an M8 shape of the same net
that ends within spacing over the same M9 strap, across its width, so that
the two form one shape (40 fills), and leaves a strap short where any other
shape of either net stands within spacing. ``mirror_west_grid`` widens each
strap that crosses the spine to the union of itself and its mirror image
(15 straps)::

  east half: 56469 supply shapes removed, 56614 mirrored from the west, 15 straps across the spine widened
  spine M8 straps carried onto the next M9 strap: 127 (40 gaps to M8 of the same net filled, 0 left short)

The router then ends with no violation, and
placement, tree and timing came out as before (flow WNS +50.5 ps, hold
+6.5 ps). Run top-leaf is this build.

Results
-------

.. list-table:: Static drop at TT, fed at the bump sites (whole sign-off runs)
   :header-rows: 1

   * - rail
     - ir-base (top-strip-feed)
     - top-leaf
     - sum with part-leaf
   * - VDD
     - 2.53% (17.7 mV, ``clock_partition_11``)
     - 1.26% (8.82 mV, ``u_part3``)
     - 1.26% + 0.52% = 1.78%
   * - VSS
     - 1.32%
     - 1.32% (9.27 mV, ``u_part5``)
     - 1.32% + 0.59% = 1.91%

Both rails meet the top's 1.5% share and the sums meet the specification's
3%. The top's whole run gave SIGNOFF PASS.

Left open
---------

- VSS did not move (1.32%): its worst node is a partition terminal, and the
  aim of 1.35% or less holds with 0.03 points to spare.
- The grid tool still reports the strap extensions it could not make in the
  east half before the mirror replaces it.
- The drop rests on the assumed bump map.
