Partition routing and final views
=================================

After the clock tree (``4_cts.odb``) the partition is routed globally on M2
to M6 with 25% of every layer held back, and timing is repaired again on the
global routes at SS for setup and FF for hold (``5_grt.odb``). The detailed
route follows in a stage of its own (``5_route.odb``). The final stage adds
filler cells, writes ``final.odb``, ``final.def`` and ``final.v``, and then
extracts the parasitics for timing (``final.spef``). ``final.gds`` is the DEF
merged with the kit's cell layouts by KLayout. The SRAM macros have no layout
in the kit and stay empty cells in it. The LEF abstract and one Liberty view
per corner are written from ``final.odb`` in three sessions of one corner
each, into ``build/rdu_part/views``.

Run part-route-first
--------------------

Global routing met its targets. Nine gcell edges of a 0.57 um grid went one
track over the 75% that the router was allowed to fill, and every one of
them still had free tracks, so the route has no overflow against the full
capacity. Setup was +24.0 ps and hold +14.9 ps on the global routes.

The detailed route stopped with violations left::

  [INFO DRT-0199]   Number of violations = 176.
  [WARNING DRT-9910] 176 violations are left after 4 rounds; this layout does not close.

Of the 176, 175 lay within 0.2 um of the west edge of the context store
(x = 53.03 um), where the register file has its pins: 31 shorts, 67 metal
spacing, 72 end-of-line and spacing, and 6 cut spacing, 165 of them on M4.
The shorts joined signal nets to the register file's supply::

  violation type: Short
        srcs: net:_06407_ net:VDD
        bbox = (53.0760, 78.1920) - (53.1120, 78.2160) on Layer M4

The register file's pins are 0.024 um deep at a pitch of 0.144 um, its M4
obstruction starts 0.1 um in from the edge, and its M4 supply rails start at
0.048 um. The router saw the strip between 0.024 and 0.1 um as free, put V4
cuts into it to reach the pins from M5, and their M4 ends touched the rails.
The map SRAMs and the shift history close M4 from their edge and showed
nothing of the kind.

Fix
---

The floorplan now puts an obstruction on M4 and M5 over that strip of every
register file (``regfile_open_strip`` in ``flow/rdu_part/config.tcl``), so its
pins are reached on M4 from the west, as those of the other SRAMs are.
The next route closed in the first pass::

  [INFO DRT-0199]   Number of violations = 0.

Run part-final
--------------

part-final is the same flow with the SRAM leaf choice mended (see the
partition clock tree record). Its slacks at each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - parasitics
   * - placement (ideal clock)
     - +60.3
     - not judged
     - estimated
   * - clock tree and repair
     - +11.6
     - +14.9
     - estimated
   * - global route, before repair
     - -8.3
     - -0.5
     - global routes
   * - global route, after repair
     - +27.2
     - +15.0
     - global routes
   * - final
     - +35.4
     - +7.3
     - extracted

At the final stage hold at SS is +21.0 ps and setup at FF +220.0 ps, and no
path has negative slack. The worst setup path of the final stage runs in
the scheduler, from a die's busy flag (``u_scheduler.busy[2]``) to the state
of a slot (``g_die[15].u_slots.state[4]``).

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-first
     - part-final
   * - gcell edges over the 75% fill, after repair
     - 7
     - 3
   * - overflow against the full capacity
     - 0
     - 0
   * - router violations
     - 176
     - 0
   * - antenna violations (the kit has no antenna rules)
     - 0
     - 0
   * - cells, taps and macros
     - 10,828 um2
     - 10,929 um2
   * - utilization of the core
     - 57%
     - 57%

Hold margin of 15 ps at the clock tree stage left 7.3 ps after extraction.
The placement figure is that of this run's own placement, which came out
15 ps better than part-outline-53 on the same netlist.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - clock to ``egr_valid``, fastest entry (ps)
   * - LEF abstract
     - ``views/rdu_part.lef``
     -
   * - slow (SS)
     - ``views/rdu_part_slow.lib``
     - 306
   * - typical (TT)
     - ``views/rdu_part_typical.lib``
     - 229
   * - fast (FF)
     - ``views/rdu_part_fast.lib``
     - 185

The three views differ as their corners do, so no view took another
corner's delays. The top's clock tree and later stages time the partition by
the views of part-ports (see the top clock tree record).

Stage times
-----------

Wall times of part-final on 8 threads: clock tree 18 s, global route 15 s,
detailed route 21 s, final 6 s, GDS 36 s and the three views 17 s.

Not checked
-----------

- Metal fill: the platform has no fill rules for ASAP7, so only filler cells
  are placed.
- The GDS was not run through a DRC deck or LVS by us. Sign-off runs them.
- The equivalence of ``final.v`` with the RTL was not run in the flow.
  ``make equivalence`` still proves the placed netlist.
