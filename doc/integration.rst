Twill-RDU integration notes
===========================

Twill-RDU reaches the chip as one hard block, ``twill_rdu``. It contains
eight placements of the hardened partition ``rdu_part`` in two columns about
a spine of top-level logic, and it runs on one clock and one supply pair.
The ports, packets and the behaviour at the ports are specified in the
Twill-RDU interface, and the port and clock budgets are derived in Timing
budgets. These notes give what the chip needs to place, feed, clock, test
and time the block.

Release 1.3 keeps the layouts, netlists and views of release 1.2 unchanged.
It changes the interface, the reference model and the testbench only, and
its RTL equals release 1.2's (``make eco13-rtl-diff``). Every figure below
therefore stands for release 1.3, and its own sign-off runs are listed in
the table. Release 1.3 is not signed off at the top (see the README).

Release 1.2 is an ECO on release 1.1: run part-eco12 changes the egress
logic of run part-eco and adds spare cells, and run top-eco12 adds spare
cells to the top of run top-leaf, with part-eco12 in its slots. Pins,
outline, clock tree and placement of both levels are release 1.1's (run
record ECO of release 1.2). Release 1.1 put run part-eco, an ECO of run
part-leaf, into top-leaf in the same way. Figures are given from the run that
last moved them: release 1.2 moves setup by 0.2 ps at most and hold by less
than 0.1 ps, the spine's clock means by 0.1 ps, and nothing else in these
notes, so the tables of release 1.1 (part-eco, from a clean clone of commit
f9caa3f) stand where they name no release 1.2 run. The other figures are those
of part-leaf and top-leaf, from one ``make signoff`` in a clean clone of
commit 744e9f5. The hand-off views and flat timing come from ``make
handoff`` in the release run of 1.2 (run record Release 1.2). Each table
names its run. SS is 0.63 V and 100 C, TT 0.70 V and 25 C, and FF 0.77 V and
0 C.

.. list-table:: Runs behind the figures
   :header-rows: 1

   * - run
     - level
     - layout built by ``make`` from the files of
     - whole sign-off run
     - verdict
   * - part-leaf
     - ``rdu_part``
     - commit 0f31003 (744e9f5 changes no input of the layout)
     - ``make signoff``, clean clone of commit 744e9f5
     - SIGNOFF PASS
   * - top-leaf
     - ``twill_rdu``
     - commit 0f31003 (744e9f5 changes no input of the layout)
     - ``make signoff``, clean clone of commit 744e9f5
     - SIGNOFF PASS
   * - part-eco
     - ``rdu_part``
     - commit f9caa3f, the ECO on part-leaf
     - ``make signoff``, clean clone of commit f9caa3f
     - SIGNOFF PASS (``rdu_part-eco``, and ``twill_rdu-eco`` for top-leaf
       with part-eco)
   * - part-eco12, top-eco12
     - ``rdu_part``, ``twill_rdu``
     - commit 56fb6a6, the ECO on part-eco and top-leaf
     - ``make signoff``, clean clone of commit 56fb6a6
     - SIGNOFF PASS (``rdu_part-eco12``, ``twill_rdu-eco12``)
   * - part-eco12, top-eco12 (release 1.3)
     - ``rdu_part``, ``twill_rdu``
     - as above
     - ``make signoff``, clean clone of commit c935478
     - SIGNOFF PASS for ``rdu_part-eco13``; the runs of
       ``twill_rdu-eco13`` and under ``--release`` had not ended when
       release 1.3 was handed in

Placement
---------

.. list-table:: Outline and layers (run top-leaf)
   :header-rows: 1

   * - item
     - value
   * - outline, origin at the lower left corner
     - 399.168 x 489.984 um
   * - signal routing
     - up to M7
   * - power mesh and supply pins
     - M8 and M9, pins on M9
   * - obstruction in the LEF
     - M1 to M9 over the whole outline

- The block is placed in R0 only. Its LEF declares no symmetry, and nothing
  in these notes was timed or checked in another orientation. Mirrored about
  its vertical axis, the block would put channels 0 to 7 on the east edge and
  the clock pin at the southeast corner.
- The origin must lie on a multiple of 0.192 um in x and y. That step is the
  common multiple of the M4 and M5 pitch (0.048 um) and the M6 and M7 pitch
  (0.064 um), and the outline is a whole number of steps. With the tracks
  of the chip laid out from the chip origin by the platform's track file, as
  those of the block are, the pins then sit on the chip's tracks.
- The chip routes nothing over the block. Each pin is reached from outside
  the outline on the layer of the pin, straight across the edge.
- Inside the block, parts 0 to 3 stand in the west column from the south and
  parts 4 to 7 in the east column, mirrored about the vertical axis. The GDS
  contains the partitions merged in their slots.

Pins
----

Every signal port meets a buffer inside the block. The channel ports stand
on the side edges straight in front of the pins of their partition, and each
channel takes part of the height of its partition row. Reports and
configuration enter on the north edge and maps leave on the south edge, both
within the width of the spine. Pin shapes are in the LEF of the block, and
the positions below are pin centres.

.. list-table:: Pins by edge (DEF of run top-leaf)
   :header-rows: 1

   * - edge
     - ports
     - layers
     - position (um)
     - pins
   * - west
     - ``clk``
     - M6
     - y 5.008
     - 1
   * - west
     - ``ch0_*`` to ``ch7_*``
     - M4 and M6
     - see the channel table
     - 928
   * - east
     - ``ch8_*`` to ``ch15_*``
     - M4 and M6
     - see the channel table
     - 928
   * - north
     - ``rpt_*``
     - M5 and M7
     - x 195.852 to 206.124
     - 159
   * - north
     - ``scan_in`` and ``scan_out`` of chains 4 to 7, 40 to 71 and 104 to 135
     - M5 and M7
     - x 179.532 to 219.564
     - 136
   * - south
     - ``egr_*``
     - M5 and M7
     - x 194.448 to 208.528
     - 156
   * - south
     - ``rst_n``
     - M7
     - x 198.800
     - 1
   * - south
     - ``scan_en``
     - M5
     - x 199.884
     - 1
   * - south
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, 8 to 39 and 72 to 103
     - M5 and M7
     - x 179.532 to 219.564
     - 136

Channels 0 to 7 are on the west edge and 8 to 15 on the east edge, in order
from the south. Channel N and channel N + 8 stand at the same height. Each
channel has 116 pins (64 of ``cmd_data``, 32 of ``sense_data``, 16 of
``die_ready`` and four single pins).

.. list-table:: Channel pins (DEF of run top-leaf)
   :header-rows: 1

   * - channels, west and east
     - partitions
     - y from (um)
     - y to (um)
     - pins on M4
     - pins on M6
   * - 0 and 8
     - ``u_part0``, ``u_part4``
     - 11.024
     - 64.912
     - 65
     - 51
   * - 1 and 9
     - ``u_part0``, ``u_part4``
     - 79.212
     - 118.928
     - 69
     - 47
   * - 2 and 10
     - ``u_part1``, ``u_part5``
     - 131.024
     - 184.912
     - 65
     - 51
   * - 3 and 11
     - ``u_part1``, ``u_part5``
     - 199.212
     - 238.928
     - 69
     - 47
   * - 4 and 12
     - ``u_part2``, ``u_part6``
     - 251.024
     - 304.912
     - 65
     - 51
   * - 5 and 13
     - ``u_part2``, ``u_part6``
     - 319.212
     - 358.928
     - 69
     - 47
   * - 6 and 14
     - ``u_part3``, ``u_part7``
     - 371.024
     - 424.912
     - 65
     - 51
   * - 7 and 15
     - ``u_part3``, ``u_part7``
     - 439.212
     - 478.928
     - 69
     - 47

.. list-table:: Pin shapes (DEF of run top-leaf)
   :header-rows: 1

   * - layer
     - edges
     - shape, x by y (um)
     - pins
   * - M4
     - west and east
     - 0.084 x 0.024
     - 1072
   * - M6
     - west and east
     - 0.069 x 0.032 (``clk`` 0.070 x 0.032)
     - 785
   * - M5
     - north and south
     - 0.024 x 0.084
     - 336
   * - M7
     - north and south
     - 0.032 x 0.069
     - 253

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its mesh, which run the full height of the block and are fed
from above. The straps of the two nets alternate and stand symmetric about
the vertical axis of the block. The whole grid east of the spine is the
mirror image of the grid west of it (run record Top supply at the
partitions' budget).

.. list-table:: Supply pins (LEF and DEF of run top-leaf)
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - centres, x (um)
     - extent, y (um)
   * - ``VDD``
     - M9
     - 66
     - 2.0
     - 4.584 to 394.584, at a 6.0 pitch
     - 0.261 to 489.519
   * - ``VSS``
     - M9
     - 67
     - 2.0
     - 1.584 to 397.584, at a 6.0 pitch
     - 0.261 to 489.519

Bump sites
~~~~~~~~~~

We assume that the chip feeds the M9 straps at a regular array of bump
sites. ``scripts/bump_points.tcl`` lays the array out for the drop analysis
of the block, centred on the outline, and writes the feed points into the
``[power]`` table of ``signoff/twill_rdu.toml``. The real bump map of the
chip will differ, and the drop must then be analysed again.

.. list-table:: Assumed bump sites (bump points of run top-leaf)
   :header-rows: 1

   * - item
     - value
   * - pitch between bumps of one net
     - 100 um
   * - pad
     - 16 um square
   * - columns
     - 8, 50 um apart, nets alternating from ``VDD`` in the west
   * - ``VDD`` columns, x (um)
     - 24.584, 124.584, 224.584, 324.584
   * - ``VSS`` columns, x (um)
     - 74.584, 174.584, 274.584, 374.584
   * - rows, y (um)
     - 44.992, 144.992, 244.992, 344.992, 444.992
   * - bumps per net
     - 20
   * - feed points, every 2 um along each strap of the net under a pad
     - 540 on ``VDD``, 495 on ``VSS``

Power and current
~~~~~~~~~~~~~~~~~

Power is taken at TT on the sustained workload of the testbench, and
current at 0.70 V. Each partition is budgeted as its six SRAMs at the
specification's figures plus a logic budget of 7.0 mW. At the top the
sign-off command counts each partition at that 14.2 mW budget. Where it
analyses a kit SRAM model directly, it counts the model's Liberty power
plus the specification's figure: in the partition's own run and for the two
report queue SRAMs of the spine (3.35 mW each, against 0.8 mW). Those
totals err on the safe side.

.. list-table:: Power and current at TT
   :header-rows: 1

   * - item
     - power (mW)
     - current (mA)
     - source
   * - partition SRAMs, six at the specification's figures
     - 7.2
     - 10.3
     - specification
   * - partition logic, budget
     - 7.0
     - 10.0
     - partition limits
   * - partition, budget
     - 14.2
     - 20.3
     - sum of the two rows above
   * - partition logic, measured
     - 5.75
     - 8.2
     - run part-leaf, sign-off
   * - partition as the sign-off command counts it
     - 30.68
     - 43.8
     - run part-leaf, sign-off
   * - spine logic, port buffers and edge strips, measured
     - 6.29
     - 9.0
     - run top-leaf, sign-off: its total less its macros
   * - spine SRAMs, two at the specification's figures
     - 1.6
     - 2.3
     - specification
   * - block, partitions at their budget and SRAMs at the specification's
       figures
     - 121.5
     - 173.6
     - 8 partition budgets, spine logic and spine SRAMs
   * - block as the sign-off command counts it
     - 126.6
     - 180.8
     - run top-leaf, sign-off

Static drop
~~~~~~~~~~~

The drops of the two levels add, so the specification's limit per rail is
shared equally between them. The partition is fed at the via stacks of the
top on its M6 straps (609 points on each net), and the top at the bump
sites (540 points on ``VDD`` and 495 on ``VSS``), all taken as ideal
sources.

.. list-table:: Worst static drop at TT
   :header-rows: 1

   * - level
     - power counted
     - share
     - ``VDD``
     - ``VSS``
     - source
   * - partition
     - 30.68 mW, as the sign-off command counts it
     - 1.5%
     - 0.52% (3.67 mV, at the context store SRAM)
     - 0.59% (4.10 mV, at the context store SRAM)
     - run part-leaf, sign-off
   * - top
     - each partition at its 14.2 mW budget
     - 1.5%
     - 1.26% (8.82 mV, ``u_part3``)
     - 1.32% (9.27 mV, ``u_part5``)
     - run top-leaf, sign-off
   * - sum of the two levels
     -
     - 3%
     - 1.78%
     - 1.91%
     - the two rows above

Both levels meet their share on both rails, and the sums meet the
specification's 3%. The partition's row counts its six SRAMs at 24.9 mW,
against the specification's 7.2 mW, so its drop at its budget would be
lower; that was not analysed. The top's
drop rests on the assumed bump sites above.

Clock
-----

``clk`` enters at the southwest corner (see the pin table) and reaches the
registers and SRAMs of both levels through one tree. A trunk runs along the
south band and up the spine to the block centre, and a balanced tree goes
from there to the eight partition clock pins. The spine registers tap the
same tree through delay that matches them to the partitions. There is no
other clock, and the same pin carries the test clock in scan shift.

Port budgets at each level count from the mean register arrival at that
level, midway between early and late, as sign-off times it. At the top the
partitions and SRAMs are macros and stay out of the mean, which is then that
of the spine registers. This mean is the balancing point. The chip must clock the
registers that face the ports of the block at the arrival of ``clk`` at the
block pin plus the balancing point, at every corner. The timing views carry
these latencies in their port arcs, and their clock tree path arcs give the
tree builder of the chip the insertion to balance against.

.. list-table:: Clock seen at the pin
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - source
   * - balancing point, mean arrival at the registers of the top
     - 444.4 ps
     - 311.5 ps
     -
     - run top-leaf, sign-off
   * - worst top port register about that mean
     - 14.0 ps
     - 13.4 ps
     - 55.55 ps
     - run top-leaf, sign-off
   * - mean arrival at a partition's registers, from its clock pin
     - 176.4 ps
     - 117.9 ps
     -
     - run part-leaf, sign-off
   * - worst partition port register about that mean
     - 15.1 ps
     - 12.3 ps
     - 55.55 ps
     - run part-leaf, sign-off
   * - clock tree path of the timing views, shortest and longest, at 0 ps
       transition on ``clk``
     - 397.8 and 456.2 ps
     - 286.3 and 336.4 ps
     -
     - views of run top-leaf
   * - insertion to the latest flop or SRAM, flat, late derate
     - 490.5 ps (a spine register)
     - 357.3 ps (a register of ``u_part2``)
     - 595 ps at SS
     - clock check on runs part-leaf and top-leaf
   * - earliest flop or SRAM, flat, late derate
     - 446.9 ps (``u_part4``)
     - 317.6 ps (a spine register)
     -
     - clock check on runs part-leaf and top-leaf
   * - skew across both levels, flat
     - 43.5 ps
     - 39.7 ps
     - 100 ps at SS
     - clock check on runs part-eco and top-leaf
   * - ``clk`` pin capacitance
     - 2.92 fF
     - 3.41 fF
     -
     - views of run top-leaf

The flat clock check runs at SS within ``make signoff``, where the limits
hold. The FF column comes from the same check run once more with
``CLOCK_CORNER=fast`` on the same netlists and parasitics (both with the
late derate).

Scan
----

Scan flops are SDFH, whose only output is QN, and each flop inverts. Some
partition chains also pass inverters between flops. The polarity of a chain
therefore follows from the netlist, and the scan check lists the inversions
of each chain. Each level stitches its chains by clock leaf after the clock
tree is built, so the order of the flops in a chain is that of the final
netlist, not of the RTL. There are no lockup latches, because no chain
crosses a level, and the flow repairs hold on the chains at each level. The
clock gates take ``scan_en`` as their test enable and pass the clock to all
flops in shift.

.. list-table:: Scan (scan check on runs part-leaf and top-leaf)
   :header-rows: 1

   * - item
     - value
   * - chains
     - 136, 8 of the spine and 16 in each partition
   * - numbering
     - 0 to 7 for the spine, 8 + 16p + c for chain c of part p
   * - ports
     - ``scan_in[N]`` and ``scan_out[N]`` at the spine ends, by edge as the pin
       table gives them
   * - spine chains
     - 651 to 652 flops
   * - partition chains
     - 399 to 400 flops
   * - scan flops in all
     - 56,358
   * - shift clock
     - ``clk`` at 10 ns (100 MHz), with ``scan_en`` held high
   * - shift simulation of all chains, final netlists
     - passed, 96 bits compared after each chain had filled
   * - ``scan_en`` in function
     - held low
   * - memories
     - not covered by scan, no BIST

``scan_en`` is timed in shift as an input of the 10 ns test clock, counted
from the balancing point like the other ports. The chip has half the test
period to bring it to the pin.

.. list-table:: ``scan_en`` in shift, at SS unless named
   :header-rows: 1

   * - figure
     - value
     - source
   * - input delay at the block pin, max and min
     - 5.0 and 0 ns
     - constraints of the top
   * - setup slack, partitions by their views
     - +2.366 ns, into ``u_part5``
     - run top-leaf with part-eco, sign-off
   * - from the block pin to the ``scan_en`` pin of ``u_part5``
     - 1.23 ns through 21 buffers, largest slew 64.5 ps
     - the same path, in the setup report of that run
   * - setup slack, flat
     - +2.339 ns, into an SE pin of ``u_part5``
     - flat timing of the hand-off
   * - inside the partition, its pin to its SE pins
     - 1.20 ns through 13 buffers, largest slew 118 ps
     - run part-leaf (run record Scan enable timing)
   * - hold at FF
     - +7.9 ps at the top and +10.0 ps in the partition, the worst paths of
       the mode, neither on ``scan_en``
     - runs top-leaf with part-eco and part-eco, sign-off
   * - fan-out
     - 6,393 SE pins and 148 clock gates in a partition, 5,214 SE pins, 42
       clock gates and the eight partition pins at the top
     - run record Scan enable timing

Reset
-----

The Twill-RDU interface, section Reset, specifies the behaviour, and this
section gives what the chip sees of it.

``rst_n`` is active low and asynchronous at the pin. It is synchronized once
in the spine by ``rdu_reset_sync``, two plain flops outside the scan chains,
and reaches the stations and partitions through the reset pipeline of the
spine. Every level uses the result as a synchronous reset. The kit's scan
flops have no asynchronous reset, so assertion also passes the synchronizer,
and the block enters reset only on edges of a running clock.

``rst_n`` must be held low for at least 8 cycles of ``clk``. ``rpt_ready``,
``rpt_reject_valid``, ``chN_cmd_valid`` and ``egr_valid`` are low from the
fifth rising edge after ``rst_n`` falls, counting the first edge that
samples it low as the first. Before the first reset they are unknown.

.. list-table:: Ports during and after reset
   :header-rows: 1

   * - port
     - during reset
     - after reset
   * - ``rpt_ready``
     - low
     - low until every partition has finished its 256-cycle shift-history
       sweep
   * - ``rpt_valid``, ``rpt_data``
     - no transfer, since ``rpt_ready`` is low
     - accepted once ``rpt_ready`` is high
   * - ``rpt_reject_valid``
     - low
     - rejects only packets accepted after the reset
   * - ``chN_cmd_valid``
     - low
     - no command on channel N until the block has seen ``chN_sense_idle``
       high after the reset
   * - ``chN_sense_valid``, ``chN_sense_data``
     - beats dropped
     - beats dropped until the block has seen ``chN_sense_idle`` high after
       the reset
   * - ``chN_sense_idle``
     - not used
     - must rise once every soft command that the sequencer accepted before
       the reset has delivered its data
   * - ``chN_die_ready``, ``chN_cmd_ready``
     - no effect
     - as in function
   * - ``egr_valid``
     - low; a map in transfer is abandoned without ``egr_last``, so a soft
       decoder that is not reset with the block must drop a map without
       ``egr_last`` when the next ``egr_first`` comes
     - rises with the first finished map
   * - ``egr_ready``
     - no transfer, since ``egr_valid`` is low
     - as in function

The channel sequencers are not reset with the block, and a sequencer may
still return data of soft senses sent before the reset. Each channel of the
block therefore waits for its ``chN_sense_idle`` before it takes sense
beats or sends commands again. A sequencer that never raises
``chN_sense_idle`` leaves its channel without commands after each reset.

- A report accepted in the last 16 cycles before ``rst_n`` falls may be lost
  without a reject. Upstream counts all open reads as closed at a reset.
- The four-state simulation of the synthesized netlists of both runs shows no
  control output unknown after reset.
- ``rpt_ready`` rises 264 cycles after ``rst_n`` rises (as built), once
  the 256-cycle sweep has finished in every partition.

Disabling a channel
-------------------

A channel whose bit of ``CHANNEL_ENABLE`` is clear takes no new read: a
failure report that would open a context, and a pass report that matches no
context, are returned on ``rpt_reject_*`` with reason ``10``. A report that
matches an open context of its die is handled as usual, so a context that
waits for its report closes when the report comes, and the channel's ready
contexts, soft sequences and maps go on as usual (Twill-RDU interface,
section Writes that meet open contexts). A channel's bit can therefore be
cleared at any time, and upstream keeps a report rejected with reason ``10``
until the bit is set again, or counts the read as closed.

Timing at the ports
-------------------

Every port other than ``clk`` and ``scan_en`` meets a register inside the
block. The external delays are the specification's and count from the
balancing point. The scan ports take the budget of the north and south
edges, where they stand.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``rpt_*``
     - 500 and 0
     - 500 and 0
   * - ``egr_*``
     - 500 and 0
     - 500 and 0
   * - ``chN_*``
     - 445 and 0
     - 445 and 0
   * - ``scan_in``, ``scan_out``
     - 500 and 0
     - 500 and 0
   * - ``scan_en``
     - 5000 and 0 in shift, held low in function
     -

The block is closed with a BUFx4 (RVT) driving each input and 10 fF on each
output, 35 ps of setup and 8 ps of hold uncertainty, and 5% OCV. The
path from ``rst_n`` to the first synchronizer stage is held to one period
from the pin without clock latency, and its hold is not checked. The timing
views are written without the input drivers.

.. list-table:: Worst slack at the ports and across the levels
   :header-rows: 1

   * - check
     - setup at SS
     - hold at FF
     - source
   * - top, partitions by their views
     - +45.0 ps (``ch8_cmd_ready`` into ``u_part4``)
     - +7.9 ps (``scan_in[64]`` into ``u_part3``)
     - run top-leaf with part-eco, sign-off
   * - partition alone
     - +41.8 ps (the patched soft-kind path)
     - +10.0 ps (``ch0_sense_data[9]``)
     - run part-eco, sign-off
   * - flat, both levels with extracted parasitics, all eight slots
     - +33.4 ps (the patched soft-kind path in ``u_part3``, ``u_part4``
       and ``u_part6``)
     - +13.6 ps (a merge lane into a map SRAM's write data)
     - flat timing of the hand-off on runs part-eco and top-leaf
   * - flat, the worst port of any slot
     - +45.3 ps (``ch0_cmd_ready`` of ``u_part4``)
     - +17.7 ps (``scan_in[8]`` of ``u_part0``)
     - the slot table of the hand-off

Shift adds no worse path: in flat timing its worst clocked setup path is
``scan_en`` (+2.339 ns at 10 ns), and its hold is that of function. The
per-slot table of the hand-off gives the worst setup and hold slack at the
spine and channel ports of each of the eight slots.

Risks of the specification
--------------------------

The clock's distance to the northeast partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slot carries the same partition tree, so the top tree must bring the
clock to ``u_part7`` inside its budget and the insertion cap without moving
the arrival at the partition ports. The table below shows that it did, and
the total insertion and skew are in the clock table.

.. list-table:: Northeast partition
   :header-rows: 1

   * - figure
     - measured
     - limit
     - source
   * - Manhattan distance from the ``clk`` pin to the clock pin of
       ``u_part7``
     - 639.6 um
     -
     - DEF of run top-leaf, LEF of run part-leaf
   * - top pin to the clock pin of ``u_part7``, late at SS
     - 304.7 ps
     - 330 ps
     - clock check on runs part-leaf and top-leaf
   * - top pin to the latest partition clock pin (``u_part2``), late at SS
     - 306.0 ps
     - 330 ps
     - clock check on runs part-leaf and top-leaf
   * - eight partition clock pins, earliest to latest, at SS and at FF
     - 2.6 ps and 2.2 ps
     - 20 ps
     - clock check on runs part-leaf and top-leaf
   * - ``u_part7``'s ports in flat timing, worst setup and hold
     - +46.6 ps and +21.4 ps
     - 0
     - the slot table of the hand-off

Ingress and egress over the block's height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reports enter at the north end and reach the southern pair (parts 0 and 4)
through one spine station between rows 1 and 2. Maps of the northern pair
(parts 3 and 7) travel the full height to the south port. The latency bound
held with cycles to spare, and egress runs at its rate. The timing of the
long spine wires is in the slack table: in flat timing the worst
spine-side port of any slot keeps +73.8 ps of setup (``scan_out[1]`` of
``u_part2``) and +17.7 ps of hold.

.. list-table:: Latency and egress (testbench in the sign-off run of top-leaf)
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - idle dispatch latency, all 16 channels
     - 8 cycles
     - 14 cycles
   * - egress per codeword
     - 256 cycles
     - 256 cycles

One netlist in eight slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

One partition netlist and one set of port budgets serve all eight slots,
mirrored or not, each with a different clock arrival. Flat timing across
both levels times all eight slots (see the slack table), and the clock check
shows how far the slots lie apart. The worst port slacks of the eight
slots lie within 2.7 ps of each other on the channel side (+45.3 to
+48.0 ps of setup), and the one budget set is the partition's sign-off
constraints, shown by a diff of the files in the hand-off.

.. list-table:: Slot arrivals (clock check on runs part-eco and top-leaf)
   :header-rows: 1

   * - figure, late
     - SS
     - FF
     - limit at SS
   * - mean register arrival of each slot
     - 464.7 to 467.4 ps
     - 338.7 to 340.9 ps
     -
   * - spine registers against the partitions' mean
     - +4.9 ps
     - -11.6 ps
     - 25 ps
   * - spine SRAMs against the partitions' mean
     - +21.6 ps
     - +0.6 ps
     - 25 ps
   * - partition clock pin to its latest flop or SRAM
     - 174.1 ps
     - 129.5 ps
     - 190 ps
   * - skew inside a partition
     - 30.0 ps
     - 31.0 ps
     - 45 ps

Not checked, or resting on estimates
------------------------------------

- The kit's SRAM models have typical timing views only, which all corners
  reuse with 10% derates on the SRAM cells. Paths through SRAM pins at SS or
  FF are estimates. No port arc of the timing views of either level rests on
  an SRAM view (``lib/sram_arcs.txt`` of the hand-off).
- The SRAMs are black boxes with no layout, taken as their LEF pins in DRC
  and LVS. The kit has no LVS deck. LVS traced the metal and vias of the GDS
  to the pins of the cells and extracted no device. The kit has no antenna
  rules either, and antennas were not checked.
- DRC ran on windows that the sign-off command draws, and the rest of the die
  was not checked (table below). Markers in rules that stock blocks break as
  well are not judged. The router's own check reports no violation at
  either level.
- The bump sites are assumed, and the top's drop rests on them.
- The partition's static drop counts its SRAMs at the Liberty power of the
  kit's models plus the specification's figure, and the top's counts the
  report queue SRAMs the same way. Neither level's drop was analysed with
  every SRAM at the specification's figure alone.
- Glitch power is left out, because the activity comes from a simulation
  without cell delays.
- The LEF and Liberty views were not tried in a chip-level session.

.. list-table:: DRC windows
   :header-rows: 1

   * - item
     - partition (run part-leaf)
     - top (run top-leaf)
   * - windows in the whole sign-off run
     - 44 of 216
     - 392 of 1960
   * - a second draw of windows (``--seed 7``), on the same layouts
     - passed (44 windows)
     - passed (392 windows, 17 min 15 s at ``-j 14``, after the release run)
   * - markers in rules that stock blocks break, not judged
     - 22,879 in 12 rules
     - 173,230 in 17 rules

Views
-----

``make handoff`` builds every view from the final databases into
``build/handoff``, with a manifest of checksums, and none is committed
(run record Hand-off views).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the partition, and the top with the eight partitions merged in their
       slots (the file the top's sign-off checked)
   * - LEF
     - the partition abstract that the top was built with, and the block's:
       outline, pins and the obstruction
   * - Liberty
     - both levels at SS, TT and FF, each corner written in a session of its
       own, with the clock latencies in the port arcs
   * - netlists and SPEF
     - both levels; the top instantiates ``rdu_part`` eight times
   * - SDC
     - each level and mode as signed off, and the constraints the views were
       written from, one file a corner
   * - port budgets
     - the partition's one budget set as an SDC, and the table of the eight
       slots in flat timing
   * - spares
     - every spare cell of both levels by set, type and place, for a fix in
       metal alone (release 1.2)

Spare cells
-----------

From release 1.2 both levels carry spare cells (Twill-RDU plan, section Spare
cells): 73 sets in each partition and 44 in the spine, each of two INVx2, two
BUFx2, two NAND2x1, two NOR2x1, an AO21x1, an AO32x1, an XOR2x1 and an SDFHx1,
with one TIELOx1 that holds every input of its set low. Every control register
has a set within 10 um and every logic cell within 20 um (30 um in the spine)
in run part-eco12 and top-eco12. The spares are ``dont_touch``, their outputs
are open, and the spare flops' clock pins are tied low, so they stay out of
the clock tree and the scan chains. A fix connects a spare by cutting its tie
net in metal and routing to its pins. A spare flop needs a clock net routed to
it as well, which adds a sink to the clock tree.
