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

Whole run of top-gates
----------------------

The first whole run of the top (``signoff run signoff/twill_rdu.toml
--record -j 10``, 74 minutes, commit 5b96aee) ended::

  SIGNOFF FAIL twill_rdu (not signed off): 25 passed; failed: drc, electrical, exceptions; open: ir

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - electrical
     - ``slew/func/SS: 91 pins over; worst
       u_egress.source[1].u_buffer.slot[0].word[30]$_DFF_P_/SE 0.388 ns (at
       most 0.32)``
     - the global-route stage held ``scan_en`` by case analysis, so its repair
       passed the net over; it is now left free there as in placement and the
       tree stage
   * - drc
     - ``rule/M7.W.2: 636 of 'Max. horizontal width of M7 : 640nm'``
     - the M7 shapes of the M6-M9 via stacks were 1.392 um wide; the stacks
       now take two cut columns (``top_grid_density.rst``)
   * - drc
     - ``rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm'``
     - at the signal-pin edges of SRAMs, where the SRAM abstract puts a pin
       24 nm from a supply rail; open in ``signoff/pending``
   * - exceptions
     - ``2 of 6 exceptions match no path in any mode: set_max_delay at
       constraints/twill_rdu.tcl:46, set_false_path at
       constraints/twill_rdu.tcl:47``
     - ``constraints/twill_rdu.tcl`` was edited while the run went on (three
       lines were added above those commands), so the check looked for them
       at the wrong lines; not a fault of the constraints, and the next run
       judges it again
   * - ir
     - ``drop/VDD: 11.521 %``, ``drop/VSS: 14.081 %``
     - the thin M8 and M9 mesh, with each partition drawing its own run's
       30.27 mW (``top_grid_density.rst``)

The gate-level runs passed (18 of 18), with the bench's assertions held off
until the reset has been held for its grace period. Before that change, a
partition's ingress assertion fired in the first cycles of a random start,
because the spine's reset pipeline also starts random. The DRC deck ran on
392 of the die's 1960 windows, as the command draws them.

Whole run of top-dense
----------------------

The whole run on the layout of top-dense (``signoff run
signoff/twill_rdu.toml --record -j 14``, 45 minutes, commit 57c55fb) ended::

  OPEN  ir           0 of 2 items passed, 1629 s
        fail drop/VDD: 3.9594 % (at most 1.5), 27.7 mV at sram_clock_buffer_1 (198.072, 480.06)
        fail drop/VSS: 2.8717 % (at most 1.5), 20.1 mV at u_part5 (306.828, 185.55)
  OPEN  drc          3 of 4 items passed, 2715 s
        fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (140.70, 65.86) ...
  SIGNOFF OPEN twill_rdu (not signed off): 27 passed; open: ir, drc

.. list-table::
   :header-rows: 1

   * - figure
     - top-gates
     - top-dense
   * - setup at SS
     - +35.9 ps
     - +40.6 ps
   * - hold at FF
     - +9.2 ps
     - +1.8 ps (``scan_in[63]`` to ``u_part3/scan_in[7]``)
   * - slew misses
     - 91 pins
     - 0
   * - M7.W.2 markers
     - 636
     - 0
   * - M4.S.2 markers
     - 66
     - 66
   * - drop, VDD and VSS
     - 11.52%, 14.08%
     - 3.96%, 2.87%
   * - power at TT
     - 254.9 mW
     - 254.9 mW
   * - clock latency, mean, and skew
     - not kept
     - 490.8 ps, 33.9 ps

The partitions enter with the 30.27 mW of their own run. The worst hold
path, a scan input into a partition pin, was not read further. Flat timing
across both levels (``make check-flat``), which times the partitions by
their netlists and parasitics instead of their views, reads +36.1 ps of
setup at SS and +13.6 ps of hold at FF as its worst, and the flat clock
check gives 543.3 ps of insertion and 43.8 ps of skew.

Whole run of top-channel
------------------------

The whole run on the layout of top-channel (``signoff run
signoff/twill_rdu.toml --record -j 10``, 56 minutes, commit 520f62c, with
the pending rows of top-dense) ended::

  OPEN  ir           0 of 2 items passed, 1734 s
        fail drop/VDD: 2.6827 % (at most 1.5), 18.8 mV at u_part3 (92.34, 425.934)
        fail drop/VSS: 2.8161 % (at most 1.5), 19.7 mV at u_part5 (306.828, 185.55)
  FAIL  drc          3 of 4 items passed, 3360 s
        fail pending/rule/M4.S.2: nothing fails under the pending row twill_rdu:drc:rule/M4.S.2: remove the row
  SIGNOFF FAIL twill_rdu (not signed off): 27 passed; failed: drc; open: ir

The DRC deck found no marker beyond the stock rules, so the M4 spacing row
was stale, and it has been removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-dense
     - top-channel
   * - setup at SS
     - +40.6 ps
     - +32.1 ps
   * - hold at FF
     - +1.8 ps
     - +9.1 ps
   * - M4.S.2 markers
     - 66
     - 0
   * - drop, VDD and VSS
     - 3.96%, 2.87%
     - 2.68%, 2.82%
   * - power at TT
     - 254.9 mW
     - 255.0 mW

A second run at commit fd78952 was started together with the partition's.
The partition run empties its report folder when it starts, and the top's
drop takes each partition's power from that report. On the same layout the
top's drop came out at 2.20% on VDD with VSS passing, so that run is not
used, and it was stopped before its DRC. The top now runs only after the
partition's run has ended.

Whole run at commit 5043600
---------------------------

The same layout with the bench of commit 5043600, run after the partition's
whole run had ended (``signoff run signoff/twill_rdu.toml --record -j 14``,
48 minutes, the last part beside a CI run in a clean clone)::

  OPEN  ir           0 of 2 items passed, 1779 s
        fail drop/VDD: 2.6827 % (at most 1.5), 18.8 mV at u_part3 (92.34, 425.934)
        fail drop/VSS: 2.8161 % (at most 1.5), 19.7 mV at u_part5 (306.828, 185.55)
  PASS  drc          3 of 3 items passed, 2873 s
  SIGNOFF OPEN twill_rdu (not signed off): 28 passed; open: ir

Setup is +32.1 ps at SS (``egr_ready`` into the egress port register), hold
+9.1 ps at FF (``scan_in[65]`` into ``u_part3``), power 255.0 mW, lines and
branches 100% and 99.7%, and the benches catch 29 of 30 drawn mutants and
17 of 20 in control logic.

Whole run at commit a6a8f7a
---------------------------

Layout run top-slvt, with SLVT clock tree cells, run after the partition's
whole run had ended (43 minutes at ``-j 14``). The verdict is unchanged,
with ir the only open item (2.72% on VDD, 2.85% on VSS). Setup is +76.6 ps
at SS and hold +12.1 ps at FF. The run record "SLVT clock cells" has the
report lines.

DRC on a second draw of windows (``--only drc --seed 7``, 47 minutes at
``-j 9`` beside the partition's) passed as well::

  PASS  drc          3 of 3 items passed, 2820 s
        note: the deck ran on 392 of the die's 1960 windows; --seed draws others
