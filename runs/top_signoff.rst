Top-level sign-off, first pass
==============================

We ran the sign-off command on run top-route with every group but the
function checks (``signoff run signoff/twill_rdu.toml --only
logic,timing,layout,decks,project -j 8``), which the mutant and bench runs
covered apart. The partitions enter as the LEF and the per-corner Liberty
views of part-ports. It is the first whole look at the top, and it was made
on a machine loaded with other runs.

What passed
-----------

lock, size, structure, equiv, rtl, crossings, grid, placement, routing,
power, corners, clocks, exceptions, constrained, sdc and ir. Setup meets at
every corner (+61.2 ps at SS in func). The static drop passes, but fed over
the top's M9 pin shapes and not at the bump sites that the plan assumes, so
it is no evidence for the plan's 1.5% share yet.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - parasitics
     - ``1856 of 29972 loaded nets have no or partial parasitics ...
       ch0_cmd_data[0] ...``
     - the channel nets from the block ports to the abutting partition pins
       were made special nets so that global routing would not search into
       the abutment, and extraction skips them
   * - electrical
     - ``port_buffers: 1856 ports meet logic with no buffer or pad between``
     - the same nets: the port buffer is inside the partition, behind its
       pin
   * - electrical
     - ``slew/func/SS: 89 pins over; worst
       u_station.source[0].u_buffer.slot[1].word[72]$_DFF_P_/SE 0.3742 ns``
     - ``scan_en`` reaches the middle station's egress buffer with no buffer
       tree
   * - slack
     - ``hold/func/FF: -0.022652 ns ... ch2_sense_data[18] to
       u_part1/ch0_sense_data[18]; 543 of 12306 endpoints miss``
     - the partitions' registers are clocked about 550 ps after the pin and
       the port budget counts from the mean of all registers; the -35 ps
       that the partition closes to does not cover the slot's offset from
       that mean
   * - lvs
     - ``u_part4 (rdu_part) is not at its place in the GDS ...``
     - the GDS merge places the mirrored east column at the wrong origin

The drc check had not finished after about 80 minutes of a loaded machine
and was stopped, so the top's DRC is not known.

Next
----

- Route the channel nets as ordinary nets into pins that stand back from the
  abutting edge, or extract them; decide the port-buffer rule for abutting
  partition pins.
- Give ``scan_en`` a buffer tree at the top.
- Close channel-input hold with a larger partition margin or by matching the
  spine's registers to the partition registers' mean as the plan intends.
- Fix the mirrored placement in the GDS merge, and feed the top's static
  drop at the bump sites.
