Twill-RDU integration notes
===========================

Twill-RDU reaches the chip as one hard block, ``twill_rdu``. It contains
eight placements of the hardened partition ``rdu_part`` in two columns about
a spine of top-level logic, and it runs on one clock and one supply pair.
The ports, packets and the behaviour at the ports are specified in the
Twill-RDU interface, and the port and clock budgets are derived in Timing
budgets. These notes give what the chip needs to place, feed, clock, test
and time the block.

The figures below are those of release 1.4's layouts, run part-1.4 of the
partition and run top-1.4 of the top with part-1.4 in its eight slots. Both
were laid out from synthesis, and the flow placed their spare sets in the
global-route stage. The project's checks on the final layouts and ``make
handoff`` ran on the same files. Each table names the run, and the check or
report that gave its figures. SS is 0.63 V and 100 C, TT 0.70 V and 25 C,
and FF 0.77 V and 0 C.

.. list-table:: Runs behind the figures
   :header-rows: 1

   * - run
     - level
     - layout
     - sign-off runs on it
     - verdict
   * - part-1.4
     - ``rdu_part``
     - release 1.4, from synthesis, 68 spare sets
     - physical, timing, power and drop checks in one run, and the bench,
       coverage, mutant, gate simulation and goal checks in another
     - 21 checks passed, none failed; the function run had not ended when
       these notes were written
   * - top-1.4
     - ``twill_rdu``
     - release 1.4, from synthesis with part-1.4 in its slots, 51 spare sets
     - physical and timing checks in one run, power and drop in a second, and
       the function checks in a third
     - 19 and 2 checks passed, none failed; the function run had passed
       its lock, design and bench checks and not ended when these notes
       were written

Each of these runs covers part of the checks and reports PARTIAL, so the
table gives no whole sign-off verdict.

Placement
---------

.. list-table:: Outline and layers (DEF and LEF of run top-1.4)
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

.. list-table:: Pins by edge (DEF of run top-1.4)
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
     - x 194.832 to 203.724
     - 159
   * - north
     - ``scan_in`` and ``scan_out`` of chains 4 to 7, 40 to 71 and 104 to 135
     - M5 and M7
     - x 179.532 to 219.564
     - 136
   * - south
     - ``egr_*``
     - M5 and M7
     - x 194.320 to 209.424
     - 156
   * - south
     - ``rst_n``
     - M7
     - x 196.368
     - 1
   * - south
     - ``scan_en``
     - M7
     - x 198.800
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

.. list-table:: Channel pins (DEF of run top-1.4)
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
     - 68
     - 48
   * - 1 and 9
     - ``u_part0``, ``u_part4``
     - 80.460
     - 113.004
     - 70
     - 46
   * - 2 and 10
     - ``u_part1``, ``u_part5``
     - 131.024
     - 184.912
     - 68
     - 48
   * - 3 and 11
     - ``u_part1``, ``u_part5``
     - 200.460
     - 233.004
     - 70
     - 46
   * - 4 and 12
     - ``u_part2``, ``u_part6``
     - 251.024
     - 304.912
     - 68
     - 48
   * - 5 and 13
     - ``u_part2``, ``u_part6``
     - 320.460
     - 353.004
     - 70
     - 46
   * - 6 and 14
     - ``u_part3``, ``u_part7``
     - 371.024
     - 424.912
     - 68
     - 48
   * - 7 and 15
     - ``u_part3``, ``u_part7``
     - 440.460
     - 473.004
     - 70
     - 46

.. list-table:: Pin shapes (DEF of run top-1.4)
   :header-rows: 1

   * - layer
     - edges
     - shape, x by y (um)
     - pins
   * - M4
     - west and east
     - 0.084 x 0.024
     - 1104
   * - M6
     - west and east
     - 0.069 x 0.032 (``clk`` 0.070 x 0.032)
     - 753
   * - M5
     - north and south
     - 0.024 x 0.084
     - 337
   * - M7
     - north and south
     - 0.032 x 0.069
     - 252

The pins do not stand where they stood in the layouts of releases 1.0 to
1.3. The floorplan of each level places most of its pins from the
synthesized netlist, and the channel ports of the top follow the pins of the
partition, so a new synthesis moves them. The even channels kept their span
and the odd channels moved inside theirs, the north and south groups and
``rst_n`` moved along the edge, and ``scan_en`` moved from M5 to M7. ``clk``,
the span and edges of the scan ports and the supply pins are unchanged.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its mesh, which run the full height of the block and are fed
from above. The straps of the two nets alternate and stand symmetric about
the vertical axis of the block. The whole grid east of the spine is the
mirror image of the grid west of it (run record Top supply at the
partitions' budget).

.. list-table:: Supply pins (LEF and DEF of run top-1.4)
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

.. list-table:: Assumed bump sites (sign-off configuration, on the straps of run top-1.4)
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
     - 5.51
     - 7.9
     - run part-1.4, sign-off: its total less its SRAMs
   * - partition as the sign-off command counts it
     - 30.44
     - 43.5
     - run part-1.4, sign-off
   * - spine logic, port buffers and edge strips, measured
     - 6.22
     - 8.9
     - run top-1.4, sign-off: its total less its macros
   * - spine SRAMs, two at the specification's figures
     - 1.6
     - 2.3
     - specification
   * - block, partitions at their budget and SRAMs at the specification's
       figures
     - 121.4
     - 173.5
     - 8 partition budgets, spine logic and spine SRAMs
   * - block as the sign-off command counts it
     - 126.5
     - 180.7
     - run top-1.4, sign-off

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
     - 30.44 mW, as the sign-off command counts it
     - 1.5%
     - 0.53% (3.67 mV, at the context store SRAM)
     - 0.59% (4.10 mV, at the context store SRAM)
     - run part-1.4, sign-off
   * - top
     - each partition at its 14.2 mW budget
     - 1.5%
     - 1.26% (8.82 mV, ``u_part3``)
     - 1.32% (9.26 mV, ``u_part5``)
     - run top-1.4, sign-off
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
     - 428.1 ps
     - 297.1 ps
     -
     - run top-1.4, sign-off
   * - worst top port register about that mean
     - 12.1 ps
     - 13.4 ps
     - 55.55 ps
     - run top-1.4, sign-off
   * - mean arrival at a partition's registers, from its clock pin
     - 167.8 ps
     - 107.7 ps
     -
     - run part-1.4, sign-off
   * - worst partition port register about that mean
     - 13.3 ps
     - 12.8 ps
     - 55.55 ps
     - run part-1.4, sign-off
   * - clock tree path of the timing views, shortest and longest, at 0 ps
       transition on ``clk``
     - 389.9 and 446.2 ps
     - 275.3 and 327.8 ps
     -
     - views of run top-1.4
   * - insertion to the latest flop or SRAM, flat, late derate
     - 478.8 ps (a register of ``u_part1``)
     - 348.5 ps (an SRAM of ``u_part1``)
     - 595 ps at SS
     - clock check on runs part-1.4 and top-1.4
   * - earliest flop or SRAM, flat, late derate
     - 441.2 ps (``u_part6``)
     - 303.9 ps (a spine register)
     -
     - clock check on runs part-1.4 and top-1.4
   * - skew across both levels, flat
     - 37.6 ps
     - 44.6 ps
     - 100 ps at SS
     - clock check on runs part-1.4 and top-1.4
   * - ``clk`` pin capacitance
     - 2.92 fF
     - 3.41 fF
     -
     - views of run top-1.4

The flat clock check of ``make checks`` on the final layouts runs at SS,
where the limits hold. The FF column comes from the check's script run once
more at FF, as ``make check-clock CLOCK_CORNER=fast`` runs it, on the same
netlists and parasitics (both with the late derate).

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

.. list-table:: Scan (scan check on runs part-1.4 and top-1.4)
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
     - 56,364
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
     - +1.546 ns, into ``u_part7``
     - run top-1.4, sign-off
   * - from the block pin to the ``scan_en`` pin of ``u_part7``
     - 1.75 ns through 33 buffers, largest slew 67.4 ps
     - the same path, in the setup report of that run
   * - setup slack, flat
     - +1.511 ns, into an SE pin of ``u_part7``
     - flat timing of the hand-off
   * - inside the partition, its pin to the SE pin of its worst path
     - 1.51 ns through 17 buffers, largest slew 139 ps
     - run part-1.4, sign-off, setup report of ``shift``
   * - hold at FF
     - +13.8 ps at the top and +4.1 ps in the partition, the worst paths of
       the mode, neither on ``scan_en``
     - runs top-1.4 and part-1.4, sign-off
   * - fan-out
     - 6,394 SE pins and 148 clock gates in a partition, 5,212 SE pins, 42
       clock gates and the eight partition pins at the top
     - final netlists of runs part-1.4 and top-1.4, traced through their
       buffers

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
- The four-state simulation of the final netlists of runs part-1.4 and
  top-1.4, and of the RTL, shows no control output unknown after reset.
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
     - +79.9 ps (``ch8_cmd_ready`` into ``u_part4``)
     - +13.8 ps (``u_egress.u_skid``, slot 1 into the SI pin of slot 0)
     - run top-1.4, sign-off
   * - partition alone
     - +60.4 ps (``u_scheduler.hold[1]`` into the slot state of die 27)
     - +4.1 ps (``ch0_sense_data[6]`` into ``beat_data[6]`` of
       ``g_merge[0]``)
     - run part-1.4, sign-off
   * - flat, both levels with extracted parasitics, all eight slots
     - +43.9 ps (``u_scheduler.reserved[1]`` into the slot state of die 27
       in ``u_part3``, ``u_part4`` and ``u_part5``)
     - +13.6 ps (an ingress slot tag into the SI pin of
       ``u_scheduler.g_die[0].u_slots.age_class[0]`` in ``u_part1``,
       ``u_part2`` and ``u_part5``)
     - flat timing of the hand-off on runs part-1.4 and top-1.4
   * - flat, the worst port of any slot
     - +76.7 ps (``ch0_cmd_ready`` of ``u_part6``)
     - +24.1 ps (``scan_in[7]`` of ``u_part4``)
     - the slot table of the hand-off

Shift adds no worse path: in flat timing its worst clocked setup path is
``scan_en`` (+1.511 ns at 10 ns), and its hold is that of function. The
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
     - DEF of run top-1.4, LEF of run part-1.4
   * - top pin to the clock pin of ``u_part7``, late at SS
     - 302.5 ps
     - 330 ps
     - clock check on runs part-1.4 and top-1.4
   * - top pin to the latest partition clock pin (``u_part1``), late at SS
     - 304.7 ps
     - 330 ps
     - clock check on runs part-1.4 and top-1.4
   * - eight partition clock pins, earliest to latest, at SS and at FF
     - 5.1 ps and 5.4 ps
     - 20 ps
     - clock check on runs part-1.4 and top-1.4
   * - ``u_part7``'s ports in flat timing, worst setup and hold
     - +77.3 ps and +37.5 ps
     - 0
     - the slot table of the hand-off

Ingress and egress over the block's height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reports enter at the north end and reach the southern pair (parts 0 and 4)
through one spine station between rows 1 and 2. Maps of the northern pair
(parts 3 and 7) travel the full height to the south port. The latency bound
held with cycles to spare, and egress runs at its rate. The timing of the
long spine wires is in the slack table: in flat timing the worst
spine-side port of any slot keeps +114.3 ps of setup (``scan_out[0]`` of
``u_part2``) and +24.1 ps of hold (``scan_in[7]`` of ``u_part4``).

.. list-table:: Latency and egress (bench check of the function sign-off run at the top, release 1.4)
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
slots lie within 5.0 ps of each other on the channel side (+76.7 to
+81.7 ps of setup), and the one budget set is the partition's sign-off
constraints, shown by a diff of the files in the hand-off.

.. list-table:: Slot arrivals (clock check on runs part-1.4 and top-1.4)
   :header-rows: 1

   * - figure, late
     - SS
     - FF
     - limit at SS
   * - mean register arrival of each slot
     - 452.1 to 457.7 ps
     - 324.1 to 330.0 ps
     -
   * - spine registers against the partitions' mean
     - +2.7 ps
     - -11.1 ps
     - 25 ps
   * - spine SRAMs against the partitions' mean
     - +17.3 ps
     - +6.5 ps
     - 25 ps
   * - partition clock pin to its latest flop or SRAM
     - 174.1 ps
     - 121.3 ps
     - 190 ps
   * - skew inside a partition
     - 32.0 ps
     - 28.0 ps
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
     - partition (run part-1.4)
     - top (run top-1.4)
   * - windows in the sign-off run
     - 44 of 216
     - 392 of 1960
   * - a second draw of windows (``--seed 7``)
     - not run on these layouts
     - not run on these layouts
   * - markers in rules that stock blocks break, not judged
     - 22,732 in 12 rules
     - 172,996 in 16 rules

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
       metal alone

Spare cells
-----------

Both levels carry spare cells (Twill-RDU plan, section Spare cells): 68 sets
in each partition and 51 in the spine, each of two INVx2, two BUFx2, two
NAND2x1, two NOR2x1, an AO21x1, an AO32x1, an XOR2x1 and an SDFHx1, with one
TIELOx1 that holds every input of its set low. The flow places the sets in
the global-route stage, after its last repair, so they also cover the
buffers of that repair. The spare lists are ``build/rdu_part/spares.csv``
and ``build/twill_rdu/spares.csv``, copied into ``spares`` of the hand-off.

.. list-table:: Spare sets (spare check on runs part-1.4 and top-1.4)
   :header-rows: 1

   * - figure
     - partition
     - spine
   * - sets, cells
     - 68, 884
     - 51, 663
   * - farthest control register from a set
     - 8.77 um (limit 10 um)
     - 8.43 um (limit 10 um)
   * - farthest logic cell from a set
     - 18.46 um (limit 20 um)
     - 29.38 um (limit 30 um)
   * - spare cell area, leakage at SS
     - 95.2 um2, 1.45 uW
     - 71.4 um2, 1.09 uW

The spares are ``dont_touch``, their outputs are open, and the spare flops'
clock pins are tied low, so they stay out of the clock tree and the scan
chains. The clock check finds 595 tied clock pins, the 8 x 68 + 51 spare
flops of the two lists. A fix connects a spare by cutting its tie net in
metal and routing to its pins. A spare flop needs a clock net routed to it as
well, which adds a sink to the clock tree.
