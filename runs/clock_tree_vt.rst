SLVT clock cells
================

Runs part-pinedge and top-channel met the clock's total cap of 595 ps, but
neither tree met its share of the plan. The flat clock check at SS with the
late derate read the partition's flops 161 to 192 ps and its SRAM clock pins
up to 201 ps behind the partition clock pin (budget 190 ps), and the top's
tree reached the partition pins at 339.3 to 341.5 ps (budget 330 ps). Runs
part-slvt and top-slvt are both levels with one change, built by ``make`` at
commit cf70dfc and signed off as whole runs at commit a6a8f7a.

Cause
-----

Both trees are short for their size, so depth was not the lever. In the
routed partition of part-pinedge, timed alone with the top's BUFx24 as the
pin driver, the worst SRAM pin took this path::

  clkbuf_0_clk          BUFx24   out  43.8 ps
  clkbuf_2_1__f_clk     BUFx16f  out  86.8 ps
  clkbuf_leaf_10_clk    BUFx16f  out 144.9 ps
  sram_clock_buffer_4   BUFx12f  out 198.6 ps   (ctx_store, rclk and wclk)
  u_ctx_store.u_memory.u_macro/rclk   204.1 ps

Every stage costs 40 to 58 ps, most of it in the LVT cells. At the top, the
five trunk buffers and the three levels to the partition pins cost 42 to
50 ps each. Swapping every buffer and clock gate of the partition's routed
tree for its SLVT twin, same size and footprint, with the parasitics kept,
moved the flops from 164.8-195.5 to 140.0-173.5 ps and the SRAMs from 204.1
to 172.8 ps. The same swap at the top moved the partition pins from
334.5-336.7 to 293.5-295.6 ps (partition timed by its view).

Fix
---

Both levels still build and balance their trees with LVT buffers. Then
every buffer and clock gate reached from the clock port is swapped for its
SLVT twin (``swap_clock_cells`` in ``flow/clock.tcl``, before timing
repair). At the top this comes before the spine's delay buffers are added,
which stay LVT. SLVT is now loaded at every level and is dont_use for
synthesis and repair. The partition's synthesized netlist did not change
(same file, byte for byte). The top's came out with 12,785 cells instead of
12,794 with the extra libraries read, and sign-off proved it equal to the
RTL again. The logs read::

  clock cells swapped to SL: 334     (rdu_part)
  clock cells swapped to SL: 264     (twill_rdu)

The flat clock check now also holds the plan's budgets (``make
check-clock``), and fails on a copy of the top's parasitics with 40 times
the resistance on one partition clock wire (``make check-bad-clock``).

Results
-------

.. list-table:: Flat clock check at SS with the late derate
   :header-rows: 1

   * - item
     - budget
     - part-pinedge and top-channel
     - part-slvt and top-slvt
   * - top pin to partition clock pins
     - 330 ps
     - 339.3 to 341.5 ps
     - 305.2 to 312.2 ps
   * - partition pins, slot to slot
     - 20 ps
     - 2.2 ps
     - 7.0 ps
   * - partition pin to its flops and SRAMs
     - 190 ps
     - 200.2 ps
     - 172.1 to 172.5 ps
   * - skew inside a partition
     - 45 ps
     - 39.3 ps
     - 29.0 to 29.1 ps
   * - spine registers against the partitions' mean
     - 25 ps
     - -13.6 ps
     - -2.2 ps (SRAMs +7.8 ps)
   * - insertion, pin to any flop or SRAM
     - 595 ps
     - 541.7 ps
     - 484.8 ps
   * - skew across the hierarchy
     - 100 ps
     - 46.2 ps
     - 36.4 ps

The spread between the partition pins grew from 2.2 to 7.0 ps: rows 0 and
1 are reached at 310.9 to 312.2 ps and rows 2 and 3 at 305.2 to 306.1 ps.
The trunk and branch cells stand where they stood, so the difference lies
in the routed wires of the two halves. It is inside the budget and was not
looked into further.

.. list-table:: Sign-off and flat timing
   :header-rows: 1

   * - figure
     - part-pinedge and top-channel
     - part-slvt and top-slvt
   * - partition setup at SS, hold at FF (sign-off)
     - +52.5 ps, +3.5 ps
     - +51.8 ps, +7.2 ps
   * - top setup at SS, hold at FF (sign-off)
     - +32.1 ps, +9.1 ps
     - +76.6 ps, +12.1 ps
   * - flat setup at SS, hold at FF
     - +15.2 ps, +11.4 ps
     - +45.1 ps, +7.5 ps
   * - power at TT, partition and block
     - 30.27 mW, 255.0 mW
     - 30.67 mW, 258.4 mW
   * - partition static drop
     - 0.70%
     - 1.22% (VSS), 1.14% (VDD)
   * - top static drop
     - 2.68% VDD, 2.82% VSS
     - 2.72% VDD, 2.85% VSS
   * - SLVT share
     - 0% and 0%
     - 1.2% (partition), 0.9% (top)

The partition's drop rose from 0.70% to 1.22%. Its worst node is now the
root buffer itself, ``clkbuf_0_clk`` at (95.148, 68.310) um, a BUFx24 that
legalization put at the east end of a row, beside the endcap at the halo
of the even east map SRAM. Its 47 uW reach it along the M1 rail from the
west, and the rail end sits 3.6 mV below the cells 4 um away. In
part-pinedge the same buffer stood at (94.3, 62.1) um. Why the tree builder
put it elsewhere this time was not traced. The drop is inside the
partition's share, and the root buffer's place was left as it is.

Sign-off
--------

Both whole runs used ``--record``, the partition's first (18 minutes at
``-j 12``) and the top's after it had ended (43 minutes at ``-j 14``)::

  SIGNOFF PASS rdu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  OPEN  ir           0 of 2 items passed, 1489 s
        fail drop/VDD: 2.718 % (at most 1.5), 19 mV at u_part3 (92.34, 425.934)
        fail drop/VSS: 2.8533 % (at most 1.5), 20 mV at u_part5 (306.828, 185.55)
  PASS  drc          3 of 3 items passed, 2580 s
  SIGNOFF OPEN twill_rdu (not signed off): 28 passed; open: ir

The worst setup path at the top is now ``ch11_cmd_ready`` into
``u_part5`` (+76.6 ps), and the worst hold path a scan shift path in the
spine station (+12.1 ps). In flat timing the worst setup path lies inside a
partition, from ``u_scheduler.hold_valid[0]`` to a die's slot state
(+45.1 ps), and the worst hold path is a scan path in ``u_ingress`` (+7.5 ps
at FF). The top's drop follows its power (258.4 mW, of which 8 x 30.67 mW
in the partitions) and stays open for the reason given in
``signoff/pending``. The two clock budget rows are gone from that file.
