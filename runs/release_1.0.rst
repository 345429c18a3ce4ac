Release 1.0
===========

Release 1.0 of Twill-RDU is the design of commit 15ad923, built and signed
off from a clean clone of that commit. Commit b0f428a adds this record and the
README's release status to it and changes no input of synthesis, layout, the
hand-off or the sign-off configuration, so release 1.0 is named by either
commit. The repository holds no tag for it.

The run
-------

A clean clone of commit 15ad923, with a build folder of its own and an
empty home folder, ran the four steps of the release one after the other on
an otherwise idle machine. The flow's own runs used 8 threads and the
sign-off command 14 jobs.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - result
   * - 1
     - ``make signoff SIGNOFF_CORES=14``
     - 38 min 3 s
     - exit 0: both levels built from synthesis to GDS and views,
       SIGNOFF PASS at both levels, and the 14 verdicts of the project's own
       checks all PASS
   * - 2
     - ``make handoff``
     - 2 min 3 s
     - exit 0: 59 files with their manifest, GDS PASS, FLAT PASS, the
       budget diffs equal
   * - 3
     - ``signoff run signoff/rdu_part.toml --release -j 14``
     - 11 min 23 s
     - SIGNOFF PASS
   * - 4
     - ``signoff run signoff/twill_rdu.toml --release -j 14``
     - 22 min 47 s
     - SIGNOFF PASS
   * -
     - the four steps
     - 1 h 14 min 16 s
     -

The ends of the two ``--release`` runs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rdu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1358 s
          note: the deck ran on 392 of the die's 1960 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS twill_rdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No bar failed under ``--release``. The checks that had nothing to judge
give the command's reasons: ``frozen``, the configuration freezes nothing;
``antenna``, the kit has no antenna rules; ``rebuilt``, no committed view is
listed; ``levels`` at the partition, it holds no hardened block; ``faults``,
no fault is listed. ``record`` compared each run's main figures with
``runs/signoff.csv`` and found all within its 2%. The ``--release`` runs
passed the same checks with the same item counts as the runs within
``make signoff``, and gave the same figures apart from the bench's wall
time.

Repeatability
-------------

The synthesized and final netlists, DEFs, SPEFs, GDS, LEFs and Liberty views
of both levels came out byte for byte equal to those that a clean clone of
commit 744e9f5 had built earlier on the same machine, and the 59 files of
the hand-off have the same checksums as that clone's. That earlier build is
the one that the hand-off record and the integration notes quote. The
layouts are therefore the runs part-leaf and top-leaf of ``runs/``.

Figures against the README
--------------------------

Each figure of the README's table of targets, as this run gave it. Every
one equals the README's.

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release run
     - where in the run
   * - setup at SS, partition, top, flat
     - +57.8, +44.9, +45.9 ps
     - +57.8, +44.9, +45.9 ps
     - steps 3 and 4; flat check of step 1
   * - hold at FF, partition, top, flat
     - +10.3, +8.0, +13.5 ps
     - +10.3, +8.0, +13.5 ps
     - steps 3 and 4; flat check of step 1
   * - ``scan_en`` setup in shift, partition, top, flat
     - +2.659, +2.367, +2.341 ns
     - +2.659, +2.367, +2.341 ns
     - steps 3 and 4 (``shift`` setup report); flat timing of step 2
   * - clock insertion, skew
     - 490.5, 43.6 ps
     - 490.5, 43.6 ps
     - clock check of step 1
   * - top tree, partition tree, slot spread
     - 306.0, 174.0, 2.6 ps
     - 306.0, 174.0, 2.6 ps
     - clock check of step 1
   * - spine registers and SRAMs against the partitions' mean
     - +5.0, +21.7 ps
     - +5.0, +21.7 ps
     - clock check of step 1
   * - SLVT share, partition and top
     - 1.3%, 1.0%
     - 1.3%, 1.0%
     - SLVT check of step 1
   * - channels between partitions
     - 9.984 um
     - 9.984 um
     - channel check of step 1
   * - idle dispatch latency, egress per codeword, burst interval
     - 8, 256, 1.0 cycles
     - 8, 256, 1.0 cycles
     - bench of steps 3 and 4
   * - static drop, partition, VDD and VSS
     - 0.52%, 0.59%
     - 0.52% (3.67 mV), 0.59% (4.10 mV)
     - step 3
   * - static drop, top, VDD and VSS
     - 1.26%, 1.32%
     - 1.26% (8.82 mV), 1.32% (9.27 mV)
     - step 4
   * - static drop, sum, VDD and VSS
     - 1.78%, 1.91%
     - 1.78%, 1.91%
     - steps 3 and 4
   * - partition logic power at TT
     - 5.75 mW
     - 5.75 mW
     - step 3
   * - power at TT, partition alone, block
     - 30.68, 126.6 mW
     - 30.68, 126.6 mW
     - steps 3 and 4
   * - partition and block outline
     - 19,180 and 195,585 um2
     - 19,180 and 195,586 um2 (399.168 x 489.984 um)
     - steps 3 and 4
   * - lines and branches covered
     - 100%; 99.5% and 99.7%
     - 100%; 99.5% and 99.7%
     - steps 3 and 4
   * - mutants caught, drawn and control
     - 100% and 95%; 96.7% and 85%
     - 100% and 95%; 96.7% and 85%
     - steps 3 and 4
   * - cells after synthesis
     - 181,329
     - 8 x 21,068 + 12,785 = 181,329
     - steps 3 and 4
   * - SRAMs
     - 50
     - 50 (8 x 6 and 2 in the spine)
     - the netlists of step 1

The block outline is 195,585.9 um2; the README gives it rounded down. The
README's partition start utilization (53.2%) is a figure of run
part-outline-53 and is not part of this run.

DRC on a second draw
--------------------

After the release run, the same clone ran the top's DRC on another draw of
windows (``signoff run signoff/twill_rdu.toml --only drc --seed 7 -j 14``,
17 min 15 s)::

  PASS  drc          3 of 3 items passed, 1032 s
          note: the deck ran on 392 of the die's 1960 windows; --seed draws others
          note: 178597 markers lie in 17 rules that stock blocks break too, and are not judged

The partition's second draw passed earlier in the clean clone of commit
744e9f5, on the same layout. Together with the release run, at most 784 of
the top's 1960 windows and 88 of the partition's 216 have been through the
deck, fewer where the two draws share windows; the overlap was not counted.

What the release does not cover
-------------------------------

The README's list of open items and known weaknesses stands for this
release. In short: DRC ran on the windows the command draws (44 of 216 in
the partition, 392 of 1960 at the top); the SRAMs are the kit's black-box
models with typical timing views only; the bump map is assumed; hold at FF
is met by +8.0 ps at the top and +10.3 ps in the partition; the report queue
SRAMs are clocked 21.7 ps behind the partitions' register mean against the
plan's 25 ps; the bench runs take 40 s (top) and 43 s (partition) in all,
over the 40 s that the command advises; and four mutants survive at the top
and one at the partition.
