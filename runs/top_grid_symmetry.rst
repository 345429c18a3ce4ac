M9 straps mirrored about the spine
==================================

The top's M9 straps carry via stacks through M7 and M8 onto each partition's
M6 supply pins. The east column is mirrored, so every slot gets the same
stacks only if the M9 pattern is mirror symmetric about the spine axis, net
by net.

Run top-ports
-------------

The first grid counted the M9 offset from the die edge to the strap's edge,
while the tool counts it from the core edge to the strap's centre. A look at the
strap centres of ``2_pdn.odb`` showed the pattern off the axis::

  VSS 6.616 25.816 45.016 ...
  VDD 16.216 35.416 54.616 ... 381.016
  straps whose mirror is no strap of the same net: 40

Fix
---

A pattern with a strap every pitch and VDD half a pitch after VSS is mirror
symmetric when each strap centre lies a whole number of half pitches from the
axis. ``flow/twill_rdu/pdn.tcl`` now places the first VSS centre so, counted
from the core edge. The floorplan check compares the stacks on the M6 straps
of all eight slots in each partition's own frame, and fails if any slot
differs.

.. list-table::
   :header-rows: 1

   * - figure
     - top-ports
     - top-placed
   * - first VSS and VDD centres
     - 6.616, 16.216 um
     - 2.4, 12.0 um
   * - M9 straps off the mirror
     - 40 of 40
     - 0 of 41
   * - stacks per slot
     - not checked
     - 378, the same in all eight slots
   * - WNS
     - +96.2 ps
     - +108.9 ps

Not checked here: the static IR drop of either level, the cut spacing of the
M6 to M9 stacks in the DRC deck (the stacks use a cut pitch of 0.34 by
0.08 um, which the tool widened to 0.098 um on V8), and the bump sites on M9.
