Scan ports of the partition chains at the top
=============================================

The first top RTL had eight scan ports, for the spine's own chains, and tied
the partitions' scan inputs low. The Twill-RDU plan, section Block, puts the
ports of the partition chains at the spine ends as well, so the Twill-RDU
interface was widened to 136 chains. Chains 0 to 7 are the spine's, and
8 + 16p + c is chain c of part p.

Run top-first-rtl
-----------------

The floorplan still held the eight-port rule (``scan_in[4]`` to ``[7]``
north, the rest south), so the placer put the 256 new pins wherever their
wires were shortest, mostly on the east edge. The floorplan check failed::

  FAIL pin_sides: 298 misplaced: {scan_in[100] at x 388.758, outside the spine}
    {scan_in[100] on east M4} {scan_in[101] at x 388.765, outside the spine} ...

Fix
---

``flow/twill_rdu/config.tcl`` now lists the north and south ports by chain.
The spine's chains 4 to 7 and the chains of rows 2 and 3 (parts 2, 3, 6 and 7)
leave north, and the rest south, all within the spine's 40 um. Each end then
holds 136 scan pins, and the north end 159 report pins besides, on M5 and M7.
The check also follows each partition chain from its top port to the
partition pin and back out, through repair buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - top-first-rtl
     - top-ports
   * - pins off their side
     - 298
     - 0
   * - partition chain ends joined to their port
     - not checked
     - 256 of 256
   * - WNS
     - met, not recorded
     - +96.2 ps
   * - area
     - 158,309 um2
     - 158,346 um2

The worst top paths are now the partitions' ``scan_out`` ports in the func
mode, which leave the spine end with 500 ps of output delay. The chains are
not simulated here, and the partition enters the top as its placed abstract
and timing view, so paths inside it are not part of these figures.
