Runs
====

Each run below took the RTL of one level through the flow to the stage
named, with the 5% derates and the 35 ps setup uncertainty of the
constraints. Runs that end at placement are timed at SS on estimated
parasitics with an ideal clock, so their hold figures only show the channel
inputs' -35 ps minimum delay and are not judged. Runs past the clock tree
are timed with the tree propagated, setup at SS and hold at FF, on the
parasitics of their last stage. Overflow counts gcell edges over their full
capacity after global routing, and DRC the router's own violations after
detailed routing. A positive WNS is the worst slack of a run in which every
path met.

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
   * - top-cts
     - twill_rdu
     - clock tree, global route failed
     - +32.2 (estimated)
     - 0
     - -9.6
     - failed (GRT-0116)
     - not run
     - 158,532
   * - top-route
     - twill_rdu
     - GDS
     - +57.0
     - 0
     - -23.9 (499 endpoints)
     - see record
     - 0
     - 158,888
   * - top-strip
     - twill_rdu
     - GDS, sign-off of timing and parasitics
     - +28.5 (sign-off +33.7)
     - 0
     - +6.8 (sign-off +7.0)
     - none reported
     - 0
     - not kept
   * - top-matched
     - twill_rdu
     - GDS
     - +41.9
     - 0
     - +8.4
     - none reported
     - 0
     - 159,320
   * - top-gates
     - twill_rdu
     - GDS, whole sign-off run
     - +31.8
     - 0
     - +7.6
     - none reported
     - 0
     - 159,257
   * - top-grid-dense
     - twill_rdu
     - GDS, static drop only
     - +12.6
     - 0
     - -2.1
     - 1 gcell edge
     - 0
     - not kept
   * - top-dense
     - twill_rdu
     - GDS and views, whole sign-off run
     - +24.7 (sign-off +40.6)
     - 0
     - +13.6 (sign-off +1.8)
     - none reported
     - 0
     - 159,247
   * - top-channel
     - twill_rdu
     - GDS and views, whole sign-off run
     - +34.7 (sign-off +32.1)
     - 0
     - +5.9 (sign-off +9.1)
     - none reported
     - 0
     - 159,452
   * - part-route-first
     - rdu_part
     - detailed route, 176 violations
     - +24.0 (global route)
     - 0
     - +14.9 (global route)
     - 0
     - 176
     - 10,828
   * - part-final
     - rdu_part
     - GDS and views, whole sign-off run
     - +35.4 (sign-off +43.9)
     - 0
     - +7.3 (sign-off +3.8)
     - 0
     - 0
     - 10,929
   * - part-ports
     - rdu_part
     - GDS and views, whole sign-off run
     - +35.7 (sign-off +40.6)
     - 0
     - +9.2 (sign-off +7.3)
     - 0
     - 0
     - 10,890
   * - part-gates
     - rdu_part
     - GDS and views, whole sign-off run
     - +44.7 (sign-off +52.5)
     - 0
     - +8.8 (sign-off +3.5)
     - none reported
     - 0
     - 10,813
   * - part-pinedge
     - rdu_part
     - GDS and views, whole sign-off run
     - +44.7 (sign-off +52.5)
     - 0
     - +8.8 (sign-off +3.5)
     - 0 (6 gcell edges over the adjusted capacity)
     - 0
     - 10,813
   * - part-slvt
     - rdu_part
     - GDS and views, whole sign-off run
     - +45.1 (sign-off +51.8)
     - 0
     - +7.6 (sign-off +7.2)
     - 0 (3 gcell edges over the adjusted capacity)
     - 0
     - 10,880
   * - top-slvt
     - twill_rdu
     - GDS and views, whole sign-off run
     - +83.5 (sign-off +76.6)
     - 0
     - +12.0 (sign-off +12.1)
     - none reported
     - 0
     - 159,324
   * - top-strip-feed
     - twill_rdu
     - GDS and views, whole sign-off run
     - +85.5 (sign-off +87.1)
     - 0
     - +6.7 (sign-off +4.1)
     - none reported
     - 0
     - 159,346
   * - part-leaf-first
     - rdu_part
     - GDS, sign-off equivalence failed (194 registers)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - top-chain-far
     - twill_rdu
     - setup missed into ``scan_out[41]``
     - -37.6
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - part-leaf
     - rdu_part
     - GDS and views, whole sign-off run
     - +45.9 (sign-off +57.8)
     - 0
     - +11.3 (sign-off +10.3)
     - 0 (16 gcell edges over the adjusted capacity)
     - 0
     - 10,703
   * - top-leaf-first
     - twill_rdu
     - GDS, router left 28 spacing violations on the grid
     - +50.5
     - 0
     - +6.5
     - 0 (1 gcell edge over the adjusted capacity)
     - 28
     - 159,213
   * - top-leaf
     - twill_rdu
     - GDS and views, whole sign-off run
     - +50.5 (sign-off +44.9)
     - 0
     - +6.5 (sign-off +8.0)
     - 0 (1 gcell edge over the adjusted capacity)
     - 0
     - 159,213
   * - part-eco
     - rdu_part
     - release 1.1 ECO on part-leaf to GDS and views, whole sign-off run
     - +33.5 (sign-off +41.8)
     - 0
     - +11.3 (sign-off +10.0)
     - 0 (the incremental route of 530 nets added no congestion marker)
     - 0
     - 10,718
   * - part-eco12
     - rdu_part
     - release 1.2 ECO on part-eco (egress fix and 73 spare sets) to GDS and
       views, whole sign-off run
     - +33.2 (sign-off +41.6)
     - 0
     - +11.4 (sign-off +10.0)
     - 0 (incremental route of 112 nets)
     - 0
     - 10,821
   * - top-eco12
     - twill_rdu
     - release 1.2 ECO on top-leaf (44 spare sets) with part-eco12 in its
       slots, GDS and views, whole sign-off run
     - +50.5 (sign-off +44.9)
     - 0
     - +6.5 (sign-off +7.9)
     - 0 (incremental route of 44 nets)
     - 0
     - 159,275
   * - part-1.4
     - rdu_part
     - release 1.4, a new run from synthesis of the mended RTL to GDS and
       views, 68 spare sets placed in the global-route stage, whole sign-off
     - +43.9 (sign-off +60.4)
     - 0
     - +7.6 (sign-off +4.1)
     - 0 (5 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 10,716
   * - top-1.4
     - twill_rdu
     - release 1.4, a new run of the top with part-1.4 in its slots, 51
       spare sets, GDS and views, whole sign-off
     - +85.0 (sign-off +79.9)
     - 0
     - +7.6 (sign-off +13.8)
     - 0
     - 0
     - 159,211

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
- ``contexts_sizing.rst``: ``CONTEXTS`` after the first synthesis.
- ``top_signoff.rst``: the first sign-off pass on the routed top (top-route),
  without the function checks, and the whole runs of top-gates, top-dense
  and top-channel.
- ``rtl_freeze.rst``: the RTL freeze, its coverage and mutant figures, and
  the surviving mutants.
- ``partition_clock_tree.rst``: the partition's clock tree, its insertion
  delay against the budget and the SRAM clock pins (part-final).
- ``partition_route.rst``: routing, the register file's pin edge, the final
  timing and views (part-route-first, part-final).
- ``partition_signoff.rst``: the whole sign-off runs of the partition
  (part-final, part-ports, part-gates, part-pinedge).
- ``top_clock_tree.rst``: the top's trunk and partition tree, the spine
  latency, the channel inputs' hold and the routed top (top-cts,
  top-route).
- ``top_edge_strips.rst``: port buffers and hold repair in strips along the
  side edges, the spine matched to the partitions' final latency, and the
  GDS merge of the mirrored column (top-strip, top-matched).
- ``top_grid_density.rst``: the top's static drop fed at the bumps, with 2 um
  M8 and M9 straps and M8 over the partitions, and the stacks limited to
  two cut columns (top-strip-copy, top-grid-dense, top-dense).
- ``top_channel_grid.rst``: the SRAM grid's vias at the SRAM pin edge, M8
  across the channels and bands, and the SRAM power in the static drop
  (part-pinedge, top-channel).
- ``clock_tree_vt.rst``: SLVT twins of the clock tree cells, which bring
  both trees inside the plan's budgets, and the plan's budgets in the flat
  clock check (part-slvt, top-slvt).
- ``top_strip_supply.rst``: the edge strips' VDD reaches its M9 strap, and
  the top's drop at the requirements' SRAM power in a solver study
  (top-strip-feed).
- ``top_supply_budget.rst``: the top's drop with each partition at its
  14.2 mW budget, the mirrored east half, the spine straps carried onto the
  bump straps and the row end straps (top-strip-feed in run ir-base,
  top-leaf-first, top-leaf).
- ``partition_row_ends.rst``: M5 straps at the row ends beside the SRAM
  halos, where the partition's worst drop stood (part-slvt, part-leaf).
- ``scan_chain_leaves.rst``: scan chains restitched by clock leaf after the
  tree, and the hold repair they save (part-leaf-first, top-chain-far,
  part-leaf, top-leaf).
- ``scan_enable_timing.rst``: ``scan_en`` timed as an input of the test
  clock in shift at both levels (part-leaf, top-leaf).
- ``spine_sram_clock.rst``: the report queue SRAMs' clock arrival against
  the partitions' register mean (top-slvt, top-strip-feed, top-leaf).
- ``handoff.rst``: the hand-off views and flat timing of the final layouts.
- ``release_1.0.rst``: the release run of 1.0 from a clean clone (part-leaf,
  top-leaf), its verdicts and the README's figures against it.
- ``eco_release_1_1.rst``: the retry change of release 1.1 made as a
  functional ECO on the routed partition, the cells and nets it touched and
  the timing before and after (part-eco, with top-leaf unchanged).
- ``release_1_1.rst``: the release run of 1.1 from a clean clone (part-eco in
  top-leaf), its verdicts and the README's figures against it.
- ``eco_release_1_2.rst``: the egress order fix and the spares of release
  1.2, made as an ECO on release 1.1's layouts, the bench run that shows the
  fault and the fix, the map bound, the cells and nets touched, the timing
  before and after, and what failed on the way (part-eco12, top-eco12).
- ``release_1_2.rst``: the release run of 1.2 from a clean clone (part-eco12,
  top-eco12), its verdicts and the README's figures against it.
- ``aged_hold_trials.rst``: the aged-hold phase of run ``aging``, its
  channel 15 failure in release 1.2 traced to the bench, and the fix of
  release 1.3 (bench only, on the RTL of part-eco12).
- ``register_writes.rst``: the phase of run ``config`` that writes every
  register in traffic against open contexts, what it met and checked, and
  the finding W1 (bench only, on the RTL of part-eco12).
- ``release_1_3.rst``: the release run of 1.3 from a clean clone (part-eco12
  and top-eco12 with release 1.3's bench), its verdicts and the README's
  figures against it.
- ``release_1_4.rst``: the two faults that release 1.4 mends, the new run
  of both levels (part-1.4, top-1.4), the problems met on the way, the
  development and release sign-off runs and the README's figures against
  them.

Stage times
-----------

Wall times on 8 threads, from a clean build folder, for the runs
part-outline-53 and top-placed, and from the clock tree on for part-ports
and top-route.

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
   * - clock tree and repair
     - 17
     - 11
   * - global route and repair
     - 12
     - 14
   * - detailed route
     - 14
     - 9
   * - fill, final netlist and extraction
     - 5
     - 7
   * - GDS (KLayout)
     - 37
     - 73
   * - final views, three corners
     - 15
     - 15 (top-dense)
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
took 35 s, and ``make equivalence`` 26 s. ``make ci`` adds the early sign-off
runs (the top's on its synthesized netlist, 84 s) and ``signoff run --only
lock,design,bench,mutants,coverage`` of both levels. In a clean clone of
commit 5f7fb02, with an empty home folder, ``.ci/run`` took 19 min 22 s and
passed on an otherwise idle machine, most of it in the mutant runs.

``make signoff`` in a clean clone of commit 02f9afc, with a build folder of
its own, took 90 min 54 s and exited 0: SIGNOFF PASS for ``rdu_part``,
SIGNOFF OPEN for ``twill_rdu`` with ir the only open item, and every own
check passed. Its synthesized and final netlists, DEFs and SPEFs of both
levels are byte for byte those of runs part-slvt and top-slvt, and the
sign-off figures equal theirs, apart from the bench's wall time.

In a clean clone of commit 8134312, ``make gds-rdu_part final-views-rdu_part
gds-twill_rdu final-views-twill_rdu`` took 5 min 48 s, and both levels'
synthesized and final netlists, DEFs, SPEFs, GDS, LEFs and Liberty views
are byte for byte those of runs part-slvt and top-strip-feed.

The layout of both levels, from synthesis on, took 2 min 12 s (partition)
and 3 min 51 s (top) on 8 threads at commit cf70dfc. The whole sign-off runs
at commit a6a8f7a took 18 minutes (partition, ``-j 12``) and 43 minutes
(top, ``-j 14``, run after the partition's), most of the top's in DRC.
