Top clock tree
==============

The top's clock is built in ``flow/twill_rdu/cts.tcl`` from cells placed by
the script, as the Twill-RDU plan, section Clocking, lays it out:

- A trunk of BUFx24 (LVT) runs from the pin at the southwest corner along
  the south band to the spine axis and up the spine to the centre of the
  eight partition clock pins. Its first buffer stands 5 um from the pin and
  the others at equal steps, so that the last one stands at that centre.
- From the centre a tree of the same cell splits the pins in halves by
  their longer side: one buffer between rows 0 and 1 and one between rows 2
  and 3, then one on each row, which drives the two partition pins of that
  row 20 um away.
- The spine's flops, clock gates and SRAMs get the stock tree of the tree
  builder, which balances the branches behind the clock gates. It is built
  from the pin first, and its repeaters from the pin to its own root are then
  taken out, so that root hangs on a tap at the trunk's end.
- Delay buffers ahead of that tap bring the spine registers' mean late
  arrival at SS to that of the partitions' registers. The latter is the
  arrival at the partition pin plus the partition's own mean late insertion
  (198 ps in part-final).

The partition is timed by the Liberty views of part-ports from this stage on.

Run top-cts
-----------

The first version had 80 um trunk steps, a separate buffer at the centre and
its first buffer 80 um from the pin. Its partition pins came at 404.7 to
406.0 ps. A clock path to one of them showed where the time went::

  16.2   71.9   24.2   24.2 ^ clk (in)
  15.0   21.7   68.9   93.1 ^ clock_trunk_0/Y (BUFx24_ASAP7_75t_L)
  13.9   17.4   44.3  137.4 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_L)
  ...
   7.7   14.8   41.2  262.9 ^ clock_trunk_4/Y (BUFx24_ASAP7_75t_L)
  37.9   33.1   36.4  299.3 ^ clock_partition_root/Y (BUFx24_ASAP7_75t_L)
  21.6   25.7   61.6  360.9 ^ clock_partition_1/Y (BUFx24_ASAP7_75t_L)
  12.1   17.5   41.7  402.6 ^ clock_partition_11/Y (BUFx24_ASAP7_75t_L)

The BUFx4 that the constraints put on the pin drove 80 um of wire, and the
buffer at the centre repeated the last trunk buffer 30 um away. That version
also built the spine tree on the tap net alone, and the tree builder then
gave each clock gate's branch a small tree of its own, unbalanced: the spine
registers lay 276 ps apart.

In top-cts the trunk starts next to the pin, takes 107.3 um steps, and its
last buffer roots the partition tree. The spine tree is the stock one.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - top-cts
   * - top pin to partition clock pins, late at SS
     - 330 ps
     - 354.2 to 355.4 ps
   * - partition clock pins, slot to slot
     - 20 ps
     - 1.2 ps
   * - spine registers against the partitions' registers, late at SS
     - 25 ps
     - 3.6 ps earlier, after one delay buffer
   * - top pin to the partitions' registers, mean late at SS
     - 595 ps
     - 552.7 ps
   * - spine tree, tree builder's own figure from the pin
     -
     - 386.2 to 405.0 ps, skew 18.7 ps

The partition pins are 25 ps over their budget. That leaves 42 ps of the
595 ps cap, where the plan kept 75. At FF the partitions' registers come
about 20 ps after the spine's (partition pins 217 to 247 ps early and late,
the partition's own mean about 118 ps, the spine's mean 330 ps), because
the spine tree and the trunk do not scale alike between the corners. That
is inside the 35 ps that the channel budgets allow for a slot.

After repair on estimated parasitics, setup is +32.2 ps, and hold is
-9.6 ps at FF on channel inputs, with 4,561 hold buffers added. The worst
path runs from ``ch15_cmd_ready`` into ``u_part7``, and run top-route below
looks at these paths once routed.

Global route
------------

Global routing of top-cts stopped::

  [WARNING GRT-1285] 360 nets must cross the edge of the area from (0.0, 130.5) to (0.6, 239.4) um, but at these settings the router counts 12 tracks across it, so the route can't finish. Macros there: u_part1.
  [ERROR GRT-0116] Global routing finished with congestion.

The channel ports take the shape of their partition pins at the die edge
and meet them by abutment, yet the router still looked for a way into each
pin from outside the partition's obstruction.

Run top-route
-------------

The floorplan now makes each channel net special. With that, the top went
through global and detailed routing, fill, extraction and GDS. The global
route finished without an error, but its congestion report still lists
13,993 gcell edges over the 75% fill, by up to 16 tracks, and every one of
them lies along the west or east die edge on the channel nets. The detailed
route closed with no violation, so these nets need no wire of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts
     - top-route
   * - partition clock pins, late at SS
     - 354.2 to 355.4 ps
     - 354.3 to 355.4 ps
   * - spine registers against the partitions' registers
     - 3.6 ps earlier
     - 1.1 ps earlier
   * - setup, SS
     - +32.2 ps (estimated)
     - +57.0 ps (extracted)
   * - hold, FF
     - -9.6 ps (estimated)
     - -23.9 ps (extracted), 499 endpoints, TNS -3,753 ps
   * - hold buffers
     - 4,561
     - 4,819
   * - router violations
     - not routed
     - 0
   * - cells, taps, macros and partitions
     - 158,532 um2
     - 158,888 um2

Every one of the 499 hold misses starts at a channel input and ends in a
partition: the ``sense_data``, ``die_ready``, ``sense_valid``, ``sense_idle``
and ``cmd_ready`` inputs of all sixteen channels. These ports meet the
partition pins with no cell of the top between them, so the top cannot
repair them::

  Startpoint: ch2_sense_data[18] (input port clocked by clk)
  Endpoint: u_part1 (rising edge-triggered flip-flop clocked by clk)
           -23.87   slack (VIOLATED)

The input delay counts from the top's reference register, taken early, and
the partition pin is taken late. The trunk that both share is about 350 ps
long at SS, and the 10% between the early and late derates on it is not
given back against that reference. At FF the partitions' registers also come
about 20 ps after the spine's. The partition closes these inputs for a slot
35 ps late, and the misses show that this is not enough for this tree. We
see two ways out, neither tried: close the partition's channel inputs for a
larger offset, or shorten the trunk so that less derate falls on it.

The GDS (``build/twill_rdu/final.gds``) holds the partition's own GDS in
each slot. Neither level's views, the top's sign-off and its static drop on
the M8 and M9 mesh were run. Wall times on 8 threads: clock tree 11 s,
global route 14 s, detailed route 9 s, final 7 s and GDS 73 s.
