Release 1.4
===========

Release 1.4 mends two faults of release 1.3 in the RTL and lays out both
levels again from synthesis. Releases 1.1 to 1.3 had been ECOs and patches
on release 1.0's layouts. We took the patches of ``eco/`` into the tree, made
both fixes there, and ran the flow from the mended RTL (runs part-1.4 and
top-1.4).

The two faults
--------------

**W2, the aged-soft hold on a busy die.** The scheduler's soft eligibility
masked the soft head of every die but the held one for as long as the hold
stood, and the hold stayed until the held die's soft pick. Neither looked at
the held die's own state. A die that the sequencer kept busy with other work
(``die_ready`` low for a program or an erase) therefore stopped every soft
read of its channel, with both map buffers free. We now let the hold mask
the other dies only while the held die could take the buffer: its registered
``die_ready`` is high, or the block reserves it. The hold stays in place for
the next buffer, and the held die still takes no hard pick before its aged
soft head, so review case C3 does not come back. The new last phase of run
``aging`` ("busy hold") holds die 3 busy on one channel of each partition and
checks that die 7 takes the first buffer that frees, then that die 3 takes
the next one ahead of its hard head once ``die_ready`` rises::

  release 1.3's RTL:
  BENCH FAIL aging: busy hold: ch3 die 7 tag 0449 not picked 48 cycles after
  a map buffer freed, while held die 3 is busy (cycle 35455)
  release 1.4's RTL: BENCH PASS

**W1, a disabled channel strands contexts.** The spine returned every report
of a channel whose ``CHANNEL_ENABLE`` bit was clear, the pass or failure that
would close a waiting context among them. The spine now passes such a report
to its partition with the channel's flag in reserved bit 57 of the broadcast,
and the partition returns it with reason ``10`` only where it matches no
open context of its die. The partition reads the flag in the same register
as the rest of the packet, so the reject still follows ``bc_valid`` within
the 6 cycles that the spine's reject FIFO is sized for. The directed cases of
run ``config`` (phase "writes that meet open contexts") now clear channels 3
and 9 over waiting contexts and a retry picked after the write, and take
their expected outcomes from the reference model::

  release 1.3's RTL:
  BENCH FAIL config: unexpected reject: reason 2 kind 0 tag 03ae channel 9
  die 1 (cycle 13985)
  release 1.4's RTL: BENCH PASS

The cases of channel 3 were not seen failing on their own on the old RTL,
since the channel 9 case stops the run first. Both phases ran at seed 1 only.
The hold mutant (any pick of the held die clears the hold) is still caught
by the earlier aged-hold phase (the case of ``make check-hold-mutant``, built by hand on the new RTL and bench). The protocol
model (``make model``) carries the new hold rule and passed (5,937,916 states
for the messages model, 180,329 for the pipeline model).

The layout
----------

The flow is release 1.0's, with one addition: the spare sets of release 1.2
(``flow/spares.tcl`` and each level's distances) are placed by
``flow/place_spares.tcl`` inside the global-route stage, after its last
repair and before its incremental route ends. Both levels took 7 min 39 s
from synthesis to views on 8 threads. Two problems came up on the way, and
each cost one more run of the affected stages:

- With the spares in place, the partition's views wrote a register mean of
  ``-inf``, because the mean took in the spare flops, whose clocks are tied
  and have no arrival. The top then matched its spine to nothing: the clock
  check read the spine registers 54.7 ps and the spine SRAMs 37.4 ps ahead of
  the partitions (budget 25 ps), and flat timing failed setup by 27.0 ps on
  47 endpoints. Both the views and the spine matching now leave spare flops
  out, and stop on a mean that is not a number.
- Placed after the clock tree, the spares did not cover a buffer that the
  later repair put in the spine (``load_slew15134``, 30.36 um from the nearest
  set against the top's 30 um). Placed after the last repair, they cover every
  logic cell.

.. list-table:: Clock and flat timing before and after the mean fix (own checks)
   :header-rows: 1

   * - figure
     - mean of ``-inf``
     - fixed
   * - spine registers against the partitions' register mean
     - -54.7 ps
     - +2.7 ps
   * - spine SRAMs against the same mean
     - -37.4 ps
     - +17.3 ps
   * - skew across the hierarchy
     - 88.6 ps
     - 37.6 ps
   * - flat setup at SS
     - -27.0 ps, 47 endpoints
     - +43.9 ps

The spare lists give 68 sets of 13 cells in each partition and 51 at the
top. The worst distances are 9.02 um (control register) and 18.46 um (logic
cell) in the partition, and 8.43 um and 29.38 um at the top.

The clock check
---------------

The clock check now exempts only instances named ``spare_`` whose clock pin
is on a tie cell, and fails when their count differs from the spare flops of
the spare lists (51 at the top plus 8 x 68 in the partitions, 595). On the
new layout it counts 595. ``make check-bad-clock`` has a case with one
functional register of the partition (``u_scheduler.aging_count[0]``)
clocked from a spare set's tie net. The check of release 1.3, run on that
case, passed it and counted 603 spare flops. The new check fails::

  CLOCK FAIL: 8 clock pins without an arrival, such as
  u_part0/u_scheduler.aging_count[0]$_SDFF_PP0_/CLK

Development runs
----------------

The sign-off command ran on the development build in parts, side by side,
each with ``--record`` and a folder of its own, so every part ends SIGNOFF
PARTIAL (or FAIL where ``goals`` lacked the figures of the checks left
out). Runs on the layouts before the two fixes above were stopped and are
not counted.

.. list-table::
   :header-rows: 1

   * - level
     - checks
     - result
   * - rdu_part
     - physical, timing, power and drop
     - 21 passed: setup +60.4 ps, hold +4.1 ps (``ch0_sense_data[6]``),
       30.44 mW, drop 0.525% and 0.586%, DRC on 44 of 216 windows
   * - rdu_part
     - lock, design, bench, coverage, gatesim, mutants, goals
     - all passed but ``goals``, which had no area or power figure in that
       run: lines 100%, branches 99.5%, mutants 30 of 30 and 20 of 20,
       bench 87 s
   * - rdu_part
     - power, goals
     - logic power 5.51 mW against the goal of 7.0 (recorded); ``goals``
       again lacked the area figure
   * - twill_rdu
     - physical and timing
     - 19 passed: setup +79.9 ps, hold +13.8 ps, DRC on 392 of 1960
       windows (3,944 s beside the other runs)
   * - twill_rdu
     - power, drop
     - 126.5 mW, drop 1.26% and 1.32%
   * - twill_rdu
     - lock, design, bench, coverage, gatesim, mutants, goals
     - all passed but ``goals`` (area): egress 256 cycles a codeword against
       256, latency 8 cycles, lines 100%, branches 99.7%, mutants 29 of 30
       and 20 of 20, bench 88 s

The project's own checks on the final netlists (``FINAL_CHECKS`` of the
Makefile) all passed: scan shift through 16 and 136 chains, the four-state
reset run of the RTL and of both final netlists, SLVT 1.1% and 0.9%,
channels 9.984 um, the clock figures above, flat timing in both modes at
three corners (setup +43.9 ps, hold +13.6 ps) and the spare lists. ``make
check-hold-mutant`` was not run in the development build. ``make check-bad`` failed every check on its broken inputs, as it
must. The protocol models passed (``make model``).

The release run
---------------

A clean clone of commit 643462f in the project's usual place, with a build
folder of its own and an empty home folder, started at 02:20 on a machine
that ran nothing else but the end of the development runs. Its layouts took
7 min 25 s, and both levels' final DEF and GDS came out byte for byte those
of the development build. ``make check-bad`` (4 min 37 s) and ``make
handoff`` (3 min 49 s, 61 files and their manifest, naming the clean commit)
passed beside it. ``make signoff SIGNOFF_CORES=10`` then ran both levels
with ``--release``:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``signoff run signoff/rdu_part.toml --release -j 10``
     - 52 min (02:28 to 03:20)
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/twill_rdu.toml --release -j 10``
     - 90 min (03:20 to 04:50), DRC alone 5,389 s beside the other checks
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 04:50 to 05:09
     - scan, four-state, SLVT and channels, clock, flat timing and spare lists PASS; all PASS, the last (``check-hold-mutant``) at 05:09; ``make signoff`` exited 0 after 9,706 s. A second run of the same checks in the clone, with folders of its own, started at 04:47 beside it, and passed all seven too

The ends of the two runs::

  PASS  mutants      2 of 2 items passed, 3098 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rdu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  drc          3 of 3 items passed, 5389 s
          note: the deck ran on 392 of the die's 1960 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS twill_rdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hold mutant's failure, as it must be::

  BENCH FAIL aging: aged hold: ch0 die 10 tag 03f9 took the buffer held for
  die 3 (last pick before the hold die 14, hard pick of die 3 as the hold
  formed) (cycle 24166)

The figures equal those of the development runs: setup +60.4 and +79.9 ps,
hold +4.1 and +13.8 ps, 30.44 and 126.5 mW, egress 256 cycles a codeword,
latency 8 cycles. The top's one surviving mutant is the spine arbiter's
``start`` without ``!in_map``, as in earlier releases.

What is not covered
-------------------

- The DRC deck ran on 44 of 216 windows in the partition and 392 of 1960 at
  the top. No other draw of windows was run on these layouts.
- CI (``.ci/run``) was not run on this commit before hand-in.
- The README's other open items stand.
