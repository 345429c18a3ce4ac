Integration notes
=================

Twill-RDU is delivered as one top level, ``twill_rdu``, that contains eight
placements of the hardened partition ``rdu_part``. Ports, packets and the
behaviour at the ports are given in the Twill-RDU interface. This note lists
what the chip needs to know to place and time the block.

Clock and reset
---------------

- One clock, ``clk``, 900 MHz in function and 100 MHz in scan shift. The
  clock pin is at the southwest corner of the block, beside channel 0.
- Port budgets count from the mean clock arrival at the block's registers, as
  the block is signed off. The chip tree must clock the block's neighbours at
  that arrival. In the routed block (run top-strip-feed, flat clock check
  at SS with the late derate) the spine's registers have a mean arrival of
  473.5 ps after the clock pin and the partitions' registers
  462.6 to 466.2 ps. The latest pin is reached at 490.3 ps. The Liberty
  views of the block carry these latencies in their arcs.
- ``rst_n`` is asynchronous at the pin and must be held low for at least 8
  cycles of a running clock. It is synchronized once inside the block.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
   * - ``rpt_*``, ``egr_*``, scan ports
     - 0 to 500
     - 0 to 500
   * - ``chN_*``
     - 0 to 445
     - 0 to 445

Each port is registered inside the block. The budgets of the partition ports
inside the block are derived in the budget note.

Floorplan and power
-------------------

- The block is 399.168 x 489.984 um. Channels 0 to 7 are on the west edge
  and 8 to 15 on the east edge, in order from the south. ``rpt_*`` is on the
  north edge and ``egr_*`` on the south edge.
- The block routes signals up to M7. M8 and M9 carry its power mesh of 2 um
  straps: on M9 a strap of each net every 6 um, VDD and VSS alternating and
  symmetric about the spine axis, and on M8 a strap in every gap between two
  M6 pairs. The M9 straps are the block's supply pins.
- The chip is expected to feed the M9 straps at bump sites on a 100 um pitch
  for each net, VDD and VSS columns alternating 50 um apart, as
  ``scripts/bump_points.tcl`` places them for the block's own drop analysis.
- The static drop is shared out 1.5% to the partitions and 1.5% to the top.
  The top's share is not met yet (``signoff/pending``).

Scan
----

There are 136 chains, each with its ports at one end of the spine: chains 0
to 7 are the top's own and chain 8 + 16p + c is chain c of part p. In shift
mode ``scan_en`` is held high. Chains invert at each flop (the scan flops
have only an inverted output).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - state in this version
   * - partition GDS, LEF and Liberty (slow, typical, fast)
     - built by ``make`` from the routed partition
   * - top-level GDS, LEF and Liberty (slow, typical, fast)
     - built by ``make gds-twill_rdu final-views-twill_rdu`` from the routed
       top, each Liberty view in a session of its own corner
   * - netlists and SPEF
     - built by the flow under ``build/``, not committed
