Timing budgets
==============

Twill-RDU has one clock, ``clk``, at 1111 ps in function and 10 ns in scan
shift. The top, ``twill_rdu``, holds eight copies of the hardened partition
``rdu_part`` and the spine logic between them. Both levels are timed on their
own, so every port of the partition needs a budget that the top can meet in
all eight slots. All times are at SS with the 5% late derate unless a line
says otherwise.

At both levels a port budget counts from the mean clock arrival at that
level's own registers, as sign-off times it. At the top the partitions and
SRAMs are macros and are left out of that mean, so the top's reference is the
mean of the spine registers. Every budget below keeps the specification's
clock uncertainty of 35 ps for setup and 8 ps for hold.

Top-level ports
---------------

The external delays at the top are the specification's. What is left inside
the block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - external delay, max / min (ps)
     - left inside (ps)
   * - north ingress
     - ``rpt_*``
     - 500 / 0
     - 576
   * - south egress
     - ``egr_*``
     - 500 / 0
     - 576
   * - channels
     - ``ch*``
     - 445 / 0
     - 631
   * - scan
     - ``scan_in``, ``scan_out``
     - 500 / 0
     - 576

The specification gives no budget for the scan ports. They sit at the north
and south ends of the spine, so we give them the budget of those edges.

Partition ports
---------------

Every spine-side port of the partition is registered in the partition, and
its other end is a register of the spine. We give the top 60% of the period
on these ports, which is 667 ps of external delay for inputs and outputs. The
partition keeps 1111 - 667 - 35 = 409 ps between the pin and its port
register, which is ample for a registered port.

A channel port of the partition faces a block port across the top's port
buffer and a few micrometres of wire. The partition sees the block's 445 ps
plus 50 ps for that buffer and wire, so 495 ps.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - external delay, max / min (ps)
     - left inside (ps)
   * - spine side
     - ``bc_*``, ``rej_*``, ``egr_*``, ``init_done``, ``rst_n``, ``scan_in``, ``scan_out``
     - 667 / 0
     - 409
   * - channels
     - ``ch0_*``, ``ch1_*``
     - 495 / -35
     - 581

``scan_en`` is held low by case analysis in func and has no budget there. In
shift it is an input of the 10 ns test clock with a maximum input delay of
6 ns into a partition and 5 ns at the block, and 0 ns minimum (see Scan
shift below).

Hold at the channel ports
-------------------------

A slot's registers can be clocked up to 35 ps away from the top's reference.
The spine registers may lie 25 ps from the partitions' mean, and each slot
about 10 ps from the middle of the 20 ps window of the eight partition clock
pins. The top has only its port buffer at a channel port and cannot repair
hold there. The partition therefore closes hold on its channel ports with a
minimum delay of -35 ps.

* On an input, data launched at the top's reference reaches a slot that is
  clocked 35 ps later, so it arrives 35 ps early against the slot's own edge.
  A minimum input delay of -35 ps covers that.
* On an output, a slot clocked 35 ps early launches 35 ps before the top's
  reference. A minimum output delay of -35 ps makes the partition hold its
  outputs for 35 ps after its own mean edge, which covers that.

The spine-side ports keep a minimum of 0, because the top can add hold
buffers in the spine.

Setup margin at the channel ports
---------------------------------

The 50 ps on the channel ports must cover the port buffer and the clock
offset of the slot. We timed one BUFx4 on the kit's Liberty, driven by
another BUFx4, into the partition pin (2 fF) and into the block port (10 fF).

.. list-table::
   :header-rows: 1

   * - port buffer
     - SS late, 2 fF (ps)
     - SS late, 10 fF (ps)
     - FF early, 2 fF (ps)
   * - BUFx4, RVT
     - 44
     - 59
     - 17
   * - BUFx4, LVT
     - 33
     - 45
     - 15
   * - BUFx4, SLVT
     - 28
     - 37
     - 14

Even with an SLVT buffer, the 50 ps leaves room for 22 ps of clock offset on the
inputs and 13 ps on the outputs, against the 35 ps that the hold budget
allows for. A channel path in the partition must therefore keep 22 ps of
setup slack against its 495 ps, and a partition that used its whole budget
would miss in the worst slot. We keep the planned budget for two reasons:

* Both ends of a channel path are registers next to the pin. A registered
  output (an RVT DFFHQNx1 and a BUFx2 at the pin) arrives about 200 ps after
  the edge, against 581 ps, so the real slack is far larger than the
  shortfall.
* Flat timing across both levels times the real paths in every slot and will
  show a miss.

Scan shift
----------

In shift the ports keep the functional budgets in picoseconds. Hold does not
depend on the period, and setup has more than 9 ns of room at 10 ns. The
capture cycles run with ``scan_en`` low and are covered by the func mode at
its shorter period.

``scan_en`` keeps its case value of 0 in func. In shift it is timed as an
input of the test clock: 6 ns of maximum input delay at a partition's port
and 5 ns at the block's, 0 ns minimum. Its paths from the port through its
buffer tree to every scan flop's SE pin and every clock gate's test enable
are then timed for setup and hold, so a missing or broken scan-enable tree
fails timing. The partition's budget leaves 4 ns of the period for its tree
and the top's 1 ns more for the spine's distribution. The timing views are
written with ``scan_en`` free, so the top sees its arcs.

Drivers and loads
-----------------

Every input, ``clk`` included, is driven by a BUFx4 (RVT). The output loads
assume a route to the nearest register at the far end, at 0.17 fF/um of
signal wire and about 0.5 fF for the receiving buffer.

.. list-table::
   :header-rows: 1

   * - level
     - far end
     - wire (um)
     - load (fF)
   * - partition
     - a spine station or the top's port buffer
     - 25
     - 5
   * - top
     - a neighbouring block on the chip
     - 50
     - 10

The partition's timing views for the top are written from
``constraints/rdu_part_views.sdc``. It is the func constraints without
drivers, because a driver on ``clk`` would add its delay to every arc of the
view.

Reset pin
---------

``rst_n`` is asynchronous at the top pin and reaches only the first stage of
the two-flop synchronizer in the spine. It gets no port budget. Its path is
bounded to one period (1111 ps) from the pin, without clock latency, and its
hold check is cut. Sign-off lists the pin as a crossing of the reset scheme,
which holds it to that synchronizer. Inside the partition ``rst_n`` is
synchronous and takes the spine-side budget.

Clock budgets
-------------

The specification caps the insertion delay at 595 ps and the skew across
both levels at 100 ps. The plan splits them as follows.

.. list-table::
   :header-rows: 1

   * - item
     - budget (ps)
     - estimate (ps)
   * - insertion, top pin to partition clock pin
     - 330, eight pins within 20
     - 220 plus the branch stages
   * - insertion, partition clock pin to its registers and SRAMs
     - 190
     - 185
   * - insertion reserve
     - 75
     -
   * - skew inside a partition
     - 45
     -
   * - spine registers against the partitions' mean
     - 25
     -

* The clock runs about 610 um from the southwest pin to the farthest
  partition pin (190 um along the south band, 240 um up the spine to the
  centre, 180 um out to a row). A BUFx12 (LVT) stage driving 40 fF takes
  56 ps, and 200 um of double-width M6 adds about 16 ps, so the trunk costs
  about 36 ps per 100 um, or 220 ps. This estimate assumes a double-width
  rule that the flow does not apply: the trunk is built at default width and
  spacing on M4 to M7, and ``make check-clock`` measures the top tree as
  built against its 330 ps.
* A partition holds about 6,000 flops (16 chains of about 375). With leaf
  buffers of about 20 flops and a fanout of about five above them, the tree
  has four stages. A BUFx12 (LVT) stage driving 25 fF takes 46 ps, so the
  partition tree needs about 185 ps and the short wires between stages.
* The reserve is what is left of the 595 ps cap.
* The skew budgets add up to 45 + 20 + 25 = 90 ps against the specification's
  100 ps.

These figures are estimates from single stages timed on the kit's Liberty and
the platform's wire resistance and capacitance. They are not measured on a
built tree.

The built trees use SLVT cells. Measured flat at SS with the late derate
(runs part-slvt and top-strip-feed), the top reaches the partition pins at
302.2 to 305.9 ps, and each partition reaches its latest flop or SRAM
172.5 ps after its pin at most.

IR drop
-------

The static drop of the two levels adds up, so the specification's 3% per rail
is shared between them. Power is taken at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop (mV)
     - fed at
   * - partition
     - 1.5%
     - 10.5
     - its M6 supply pins, where the top's via stacks land
   * - top
     - 1.5%
     - 10.5
     - the M9 straps at the bump sites
   * - sum
     - 3%
     - 21
     -

Each level is held to its share by its own sign-off run, and each partition's
drop is measured from its pins as if they were ideal sources.
