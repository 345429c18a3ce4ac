Runs
====

Each run below took the RTL through synthesis, floorplan, power grid, scan
swap and placement of one level, with the SS libraries, the 5% derates and the
35 ps setup uncertainty of the constraints. Timing is read after placement on
estimated parasitics with an ideal clock, so hold figures before the clock
tree only show the channel inputs' -35 ps minimum delay and are not judged.
No run has reached routing yet, so there is no routing overflow or DRC count.
A positive WNS is the worst slack of a run in which every path met.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - part-outline-plan
     - rdu_part
     - placement, floorplan check failed
     - +73.0
     - 0
     - -54.3
     - not routed
     - not run
     - 10,306
   * - part-outline-53
     - rdu_part
     - placement
     - +45.6
     - 0
     - -52.4
     - not routed
     - not run
     - 10,304
   * - top-first-rtl
     - twill_rdu
     - placement, floorplan check failed
     - met, not recorded
     - 0
     - -20.1
     - not routed
     - not run
     - 158,309
   * - top-ports
     - twill_rdu
     - placement
     - +96.2
     - 0
     - -23.8
     - not routed
     - not run
     - 158,346
   * - top-placed
     - twill_rdu
     - placement
     - +108.9
     - 0
     - -23.8
     - not routed
     - not run
     - 158,316

Area is that of the cells, taps and macros (at the top the partitions count
with their full outline). The records:

- ``partition_outline.rst``: the partition outline derived again from the
  first synthesis (part-outline-plan, part-outline-53).
- ``top_scan_ports.rst``: scan ports of the partition chains at the top
  (top-first-rtl, top-ports).
- ``top_grid_symmetry.rst``: the M9 straps mirrored about the spine
  (top-ports, top-placed).
- ``flow_checks.rst``: the flow's own checks, each seen to fail once on a bad
  input.

Stage times
-----------

Wall times on 8 threads, from a clean build folder, for the runs
part-outline-53 and top-placed.

.. list-table::
   :header-rows: 1

   * - stage
     - rdu_part (s)
     - twill_rdu (s)
   * - synthesis
     - 11
     - 3
   * - floorplan
     - 2
     - 2
   * - power grid
     - 1
     - 2
   * - scan swap
     - 1
     - 1
   * - placement and scan stitching
     - 19
     - 22
   * - block views
     - 3
     - not built
   * - floorplan check
     - 1
     - 2
   * - equivalence (``make equivalence``)
     - 26
     - not run
   * - ``signoff run --early`` on the placed DEF
     - 124
     - 192

``make ci-flow`` (synthesis to placement of rdu_part and its floorplan check)
took 35 s, and ``make equivalence`` 26 s, well inside the 20 minutes of CI.
``make ci`` adds the early sign-off runs (the top's on its synthesized
netlist, 84 s) and ``signoff run --only lock,design,bench`` of both levels. Its
first run took 4 minutes and stopped at the partition's bench, which does not
build because ``signoff/rdu_part.toml`` has no ``[[macro]]`` entry for
``fakeram_256x64``, an SRAM of the spine that the top-level bench instantiates.
The top's bench check did not run.
