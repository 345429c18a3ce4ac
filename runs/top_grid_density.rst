Top grid fed at the bumps
=========================

The top's static drop is fed at the bump sites of ``signoff/twill_rdu.toml``
(20 bumps a net, 100 um apart). The study runs below were made in a build
folder that held no report of the partition's own sign-off run, so the
partitions drew no current and the load was only the spine, the edge strips
and the two report queue SRAMs, 12.9 mW in all. With that report in place,
the sign-off command counts each partition with the 30.27 mW of its own run
(run top-dense below).

Run top-strip-copy
------------------

The grid of run top-strip (M8 1.6 um at 21.6 um, M9 1.6 um at 19.2 um, a net
each) read::

  fail drop/VDD: 6.9784 % (at most 1.5), 48.8 mV at clock_partition_11 (197.91, 424.98)
  fail drop/VSS: 11.548 % (at most 1.5), 80.8 mV at clock_partition_11 (197.91, 425.25)

The drop rose steadily from 10 mV at the south end of the spine to 49 mV at
its north end, while the partition areas stayed under 2 mV. The core grid's
M8 stops at the partition halo, so over the partitions only the M9 straps
carried current, one strap a bump. The spine was fed mainly from the south
band.

Run top-grid-dense
------------------

- M9 straps are 2 um wide with 1 um spacing (the wide-metal rule M9.S.8), so
  each net has a strap every 6 um and every pad covers two or three straps of
  its net (540 VDD and 495 VSS feed points).
- M8 straps, also 2 um, stand in each gap between two M6 pairs. Over the
  partitions they come from the partition grid, in the partition's own frame,
  so no stack is cut and every slot keeps the same pattern (1239 stacks on
  the M6 straps of each slot, 378 before).
- The first M9 strap is the first that fits in the core. With the old margin
  the tool filled the west edge channel with 0.5 um M9 straps, which left 22
  M9 spacing faults in routing.

.. list-table::
   :header-rows: 1

   * - figure
     - top-strip-copy
     - top-grid-dense
   * - drop/VDD
     - 6.98% (48.8 mV)
     - 3.07% (21.5 mV)
   * - drop/VSS
     - 11.55% (80.8 mV)
     - 1.23% (8.6 mV)
   * - partition feed points (VDD, VSS)
     - 189, 189
     - 630, 609
   * - partition drop/VDD, drop/VSS
     - 1.05%, 1.05%
     - 0.66%, 0.70% (4.87 mV)
   * - router DRC faults
     - 0
     - 0
   * - M7 wire in the spine
     - 66.5 mm
     - 49.5 mm
   * - global route overflow before rerouting
     - 0
     - 139
   * - final WNS, worst hold slack
     - +31.8 ps, +7.6 ps
     - +12.6 ps, -2.1 ps

The partition areas now sit within 0.2 mV of the bumps. What is left is in
the spine and the edge strips. Their M8 is in the core frame and the
partitions' M8 in each row's frame, so no M9 strap is reached by both across
the 2 um halo, and the two meshes meet only through the M6 straps of the
channels and bands. VSS passes because the VSS pad west of the spine covers
the strap at x 181.584, which lies mostly inside the spine. The matching VDD
strap east of the spine would be the mirror of a VSS strap, so no pad feeds
VDD inside the spine.

The stacks in the spine take M7 tracks under every M9 strap. The router moved
a quarter of the spine's M7 wire to lower layers, and one gcell edge stayed
one track over after rerouting. The hold miss is on scan_in[122] into u_part7
at the fast corner.

The study did not run the top's DRC, and its drops leave out the
partitions' own current.

Run top-dense
-------------

The whole sign-off run of top-gates (``top_signoff.rst``) found 870 M7.W.2
markers (max. horizontal width of M7, 640 nm) on the M7 shapes of the M6-M9
stacks, which were 1.392 um wide. The dense grid makes them 2 um wide. The
stacks now take two cut columns at most (``-max_columns 2``), so each M6-M7
array is 0.628 um wide. Where an M9 strap covers only the end of a mirrored
partition's M6 pin, the tool builds the array across the whole overlap and
ignores the limit (1.696 um). Those arrays, at 21 places a slot, are removed
in every slot after the grid is built, so that all slots keep one stack
pattern::

  wide stacks: 21 places, 168 M6-M7 arrays removed

Run top-dense is the dense grid with this change and with ``scan_en`` left
free in the global-route repairs (``top_signoff.rst``). The partition then
has 609 feed points a net.

.. list-table::
   :header-rows: 1

   * - figure
     - top-gates
     - top-dense
   * - final WNS, worst hold slack (flow)
     - +31.8 ps, +7.6 ps
     - +24.7 ps, +13.6 ps
   * - router DRC faults
     - 0
     - 0
   * - M7 wire
     - not kept
     - 62.6 mm
   * - cell area
     - 159,257 um2
     - 159,247 um2
   * - partition drop (sign-off, 30.27 mW)
     - 1.05% VDD and VSS
     - 0.70% (4.87 mV)
   * - top drop (sign-off, partitions at 30.27 mW)
     - 11.52% VDD, 14.08% VSS
     - 3.96% VDD, 2.87% VSS

Next
----

- Break the mirror symmetry of M9 inside the spine, where the straps land on
  no partition, so that a VDD bump feeds a strap there. The strap at
  x 217.584 um is VSS by symmetry but lies under an east VDD pad. The grid
  tool builds only symmetric patterns, so this needs an edit of the database
  after the grid is built, with the M8-M9 vias of that strap moved to the
  other net. Not tried. Since run top-channel the spine is no longer the
  worst place.
- Run M8 straps across the full width in the channels and bands, so that
  the spine's M8 and the partitions' M8 meet M9 straps in common. Done in
  run top-channel with a narrower partition halo above and below (record
  SRAM pin edges and the channel grid).
