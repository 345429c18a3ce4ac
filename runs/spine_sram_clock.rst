Spine SRAM clock arrival
========================

The plan holds the spine's registers and SRAMs within 25 ps of the
partitions' register mean. In run top-strip-feed the report queue SRAMs
were clocked 23.5 ps behind that mean, where run top-slvt had them 7.8 ps
behind. We checked them again on run top-leaf, after the new grid and the
restitched chains (``make check-clock`` on the final netlists, flat, SS with
the late derate).

.. list-table::
   :header-rows: 1

   * - group, mean late arrival
     - top-slvt
     - top-strip-feed
     - top-leaf
   * - partitions' registers (the reference)
     - not kept
     - 464.3 ps
     - 465.8 ps
   * - spine registers
     - -2.2 ps
     - +9.2 ps
     - +5.0 ps
   * - spine SRAMs
     - +7.8 ps
     - +23.5 ps
     - +21.7 ps

Each SRAM is clocked by a copy of the nearest ungated leaf buffer, fed from
that leaf's input net and placed 4 um in front of the SRAM's clock pin, so
it arrives at the depth of the flops plus its own wire. In top-leaf the two
SRAMs read 485.5 and 489.5 ps against 470.8 ps for the spine's registers.
The offset moved back by 1.8 ps with the new layout and stays inside the
budget, so the tree was left as it is. The latest sink of the block is a
spine register at 490.5 ps, against the 595 ps limit.

No other way of clocking the SRAMs was tried in this round. A copy of the
leaf's parent, one level up, would clock them about one buffer stage
earlier, near the spine registers' offset.
