Scan chains by clock leaf
=========================

The chains were stitched by location after the first global placement,
before the clock tree existed. Consecutive flops of a chain then sat on
different clock leaves more often than not, and every such link from a QN
to the next SI carries the skew between two leaves into a hold check. The
hold repair paid for it in buffers. Runs part-leaf and top-leaf restitch
every chain once the tree stands. Both were built by ``make`` from the files
of commit 596169b. Both were signed off in whole recorded runs on the build of commit
0f31003, whose partition files equal those of 596169b.

Cause
-----

On the final netlists of runs part-slvt and top-strip-feed we walked each
SI pin back through buffers to the QN that drives it:

.. list-table:: Links into SI pins (part-slvt, top-strip-feed)
   :header-rows: 1

   * - figure
     - partition
     - top
   * - scan flops
     - 6,393
     - 5,214
   * - links between two leaves
     - 3,543
     - 3,250
   * - of these, behind hold buffers
     - 2,029
     - 2,225
   * - links within one leaf behind hold buffers
     - 65
     - 185
   * - cells named by hold repair
     - 4,092
     - 4,988

Fix
---

``restitch_scan_chains`` (``flow/scan.tcl``) runs in the clock tree stage
of both levels after the tree is built and before timing repair. It takes
the flops nearest to each chain's scan_in and scan_out ports as that
chain's ends, orders the leaves across the port edge, and cuts them into
equal chains that go to the ports in the same order. Within a chain it
takes the nearest flop of the leaf it is in and moves to the leaf with the
nearest flop when that leaf is done. The chain ends keep the port buffers
they had. The partition keeps its 16 chains on the spine side, and the top
its 8, chains 0 to 3 from the south edge and 4 to 7 from the north::

  scan chains restitched: 6393 flops, 291 links between clock leaves, 3 buffers removed
  scan chains restitched from the south edge: 2607 flops, 99 links between clock leaves, 3 buffers removed
  scan chains restitched from the north edge: 2607 flops, 94 links between clock leaves, 3 buffers removed

The shift simulation of every chain (``make check-scan``) passes on the
final netlists of both runs::

  SCAN PASS 16 chains, 96 bits compared after each chain filled
  SCAN PASS 136 chains, 96 bits compared after each chain filled

Two trials failed on the way, both in a build of their own:

- The first version walked back from each scan_out port through every
  buffer to the last QN. Where a repair buffer on that walk also fed
  functional logic, that logic moved to the new last flop. The sign-off
  command's equivalence check found it at once (``194 of 6393 registers'
  next states differ from the synthesised netlist``), and so did the
  workload on the final netlist. The walk now stops at the first net that
  feeds anything besides the next buffer.
- The second version let a chain end wherever its last leaf lay, up to
  104 um from its scan_out port. The partition's clock to scan_out arc grew
  to 402 ps, and the top missed setup by 37.6 ps from ``u_part2`` to
  ``scan_out[41]`` on the north edge. Taking the ends next to the ports
  first brought every end within 34 um of its port.

Results
-------

.. list-table:: Hold repair before and after (final netlists, whole sign-off runs)
   :header-rows: 1

   * - figure
     - part-slvt
     - part-leaf
     - top-strip-feed
     - top-leaf
   * - links between two leaves
     - 3,543
     - 291
     - 3,250
     - 193
   * - cells named by hold repair
     - 4,092
     - 1,769
     - 4,988
     - 3,226
   * - SI pins behind hold buffers
     - 2,094
     - 195
     - 2,410
     - 379
   * - cell area (sign-off)
     - 4,511.5 um2
     - 4,334.5 um2
     - 4,152.5 um2
     - 4,019.4 um2
   * - logic power at TT (sign-off)
     - 5.74 mW
     - 5.75 mW
     - see note
     - 126.6 mW (block, partitions at 14.2 mW)
   * - hold at FF (sign-off)
     - +7.2 ps
     - +10.3 ps
     - +4.1 ps
     - +8.0 ps

The top's power in top-strip-feed counted each partition at 30.67 mW and
top-leaf counts it at 14.2 mW, so only the spine's own figure compares.

The partition's logic power did not move, although it lost 2,323 hold
cells: hold buffers are small and switch only with the scan chain's data,
and the workload runs with ``scan_en`` low.

Paths at the hold margin
------------------------

- Partition: the worst hold path at FF is now ``ch0_sense_data[9]`` into
  ``g_merge[0].u_merge.beat_data[9]`` (+10.3 ps, the same in both modes).
  The channel inputs have a minimum delay of -35 ps, and that flop's clock
  arrives 21 ps after the reference register's. Four hold buffers stand on
  the path. The scan path of part-slvt (+7.2 ps) is gone from the worst
  list.
- Top: the worst hold path at FF is ``scan_in[64]`` into ``u_part3/scan_in[8]``
  (+8.0 ps, the same in both modes). The scan path of top-strip-feed
  (``scan_in[65]``, +4.1 ps) is gone from the worst list.
