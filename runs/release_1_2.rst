Release 1.2
===========

Release 1.2 of Twill-RDU is the design of commit 56fb6a6, built and signed
off from a clean clone of that commit. It is release 1.1 (commit dc2ae96)
with the egress order fixed under back-pressure and spare cells placed at
both levels, by an ECO on release 1.1's routed layouts (run record ECO of
release 1.2). Later commits change only documents and records.

A first release run
-------------------

A first release run, from a clean clone of commit 0ccd136, gave SIGNOFF PASS
for ``rdu_part-eco12`` inside ``make signoff`` (30 passed, 44 minutes with
the top), but the top's run stopped its ``frozen`` check at once::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/twill_rdu_eco/final.def

and ``goals`` failed with it, since the ECO figures come from that check. The
start of the top's ``[frozen]`` table is release 1.1's top DEF, which only
``make signoff-1.1`` wrote; the development build had it from release 1.1.
Commit 56fb6a6 makes release 1.2's top target write it too, and the release
run below was started again from a clean clone. The other verdicts of the
first run (the own checks all PASS, the partition SIGNOFF PASS) were the
same as in the second.

The run
-------

A clean clone of commit 56fb6a6, with a build folder of its own and an empty
home folder, ran the steps below. The flow's own runs used 8 threads and the
sign-off command 8 jobs in ``make signoff``. To fit the session, the two
``--release`` runs started as soon as ``make signoff`` had given its
partition verdict, with 3 and 5 jobs, beside the rest of ``make signoff``
(the top's run and the own checks), and the hand-offs followed.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - result
   * - 1
     - ``make signoff SIGNOFF_CORES=8``
     - 58 min 50 s
     - exit 0: release 1.0's levels built from synthesis to GDS and views,
       the ECOs of 1.1 and 1.2 with their views, SIGNOFF PASS for
       ``rdu_part-eco12`` (30 passed) and ``twill_rdu-eco12`` (31 passed),
       and the 14 verdicts of the project's own checks all PASS
   * - 2
     - ``signoff run signoff/rdu_part-eco12.toml --release -j 3`` and
       ``signoff run signoff/twill_rdu-eco12.toml --release -j 5``, from
       the partition's verdict in step 1 on
     - 53 min 5 s (04:31:57 to 05:25:02, of which 37 min beside step 1)
     - SIGNOFF PASS at both levels
   * - 3
     - ``make handoff``, ``make handoff HANDOFF_RELEASE=1.0``,
       ``make handoff-budget-diff``, ``make eco12-lef-diff``,
       ``make spares check-bad-spares``
     - 4 min 49 s
     - exit 0: 61 files of release 1.2 with their manifest (commit
       56fb6a6, clean), spare lists included, GDS PASS, FLAT PASS; release
       1.0's hand-off beside it; BUDGETS PASS (6 files of 1,157 statements
       equal); LEF PASS (abstract equal to release 1.0's, obstructions too);
       SPARES PASS at both levels, and the spare check failing on its two
       broken inputs
   * -
     - all steps
     - 1 h 19 min 14 s
     -

The ends of the two ``--release`` runs::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 110 s
  PASS  drc          3 of 3 items passed, 1667 s
          note: the deck ran on 44 of the die's 216 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1842 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rdu_part-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 233 s
  PASS  mutants      2 of 2 items passed, 2648 s
  PASS  drc          3 of 3 items passed, 3177 s
          note: the deck ran on 392 of the die's 1960 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS twill_rdu-eco12: 31 passed; not applicable: antenna, rebuilt, faults

No bar failed under ``--release``. The checks that had nothing to judge give
the command's reasons: ``antenna``, the kit has no antenna rules;
``rebuilt``, no committed view is listed; ``levels`` at the partition, it
holds no hardened block; ``faults``, no fault is listed. At the top,
``levels`` read the partition's verdict from its run within ``make signoff``
on the same GDS and RTL. ``record`` compared each run's main figures with
``runs/signoff.csv``, recorded from the development build, and found all
within its 2%. The one drawn mutant that survives at the top is the spine
arbiter's ``start`` without ``!in_map`` (run record ECO of release 1.2).

Repeatability
-------------

The patched RTL's netlist, the partition's and the top's final DEF,
netlists, SPEF and GDS, and the partition's Liberty views came out byte for
byte equal to those of the build on which the ECO was developed (runs
part-eco12 and top-eco12), and so did release 1.1's partition DEF, which
the ECO starts from.

Figures against the README
--------------------------

Each figure of the README's table of targets, as this run gave it.

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release run
     - where in the run
   * - setup at SS, partition, top, flat
     - +41.6, +44.9, +33.2 ps
     - +41.6, +44.9, +33.2 ps
     - sign-off runs of step 1; flat check of step 1
   * - hold at FF, partition, top, flat
     - +10.0, +7.9, +13.6 ps
     - +10.0, +7.9, +13.6 ps
     - sign-off runs of step 1; flat check of step 1
   * - ``scan_en`` setup in shift, partition, top, flat
     - +2.654, +2.365, +2.338 ns
     - +2.654, +2.365, +2.338 ns
     - ``shift`` setup reports of step 1; flat timing of step 3
   * - clock insertion, skew
     - 490.5, 43.5 ps
     - 490.5, 43.5 ps
     - clock check of step 1
   * - top tree, partition tree, slot spread
     - 306.0, 174.1, 2.6 ps
     - 306.0, 174.1, 2.6 ps
     - clock check of step 1
   * - spine registers and SRAMs against the partitions' mean
     - +4.8, +21.5 ps
     - +4.8, +21.5 ps
     - clock check of step 1
   * - SLVT share, partition and top; channels
     - 1.2%, 0.9%; 9.984 um
     - 1.2%, 0.9%; 9.984 um
     - SLVT and channel checks of step 1
   * - idle dispatch latency, egress per codeword, burst interval
     - 8, 256, 1.0 cycles
     - 8, 256, 1 cycles
     - bench of step 1
   * - static drop, partition and top, VDD and VSS
     - 0.52%, 0.59%; 1.26%, 1.32%
     - 0.52% (3.67 mV), 0.59% (4.10 mV); 1.26% (8.82 mV), 1.32% (9.27 mV)
     - step 1
   * - partition logic power at TT; power of the partition alone and of the
       block
     - 5.75 mW; 30.68 and 126.6 mW
     - 5.75 mW; 30.68 and 126.6 mW
     - step 1
   * - lines and branches covered
     - 100%; 99.5% and 99.7%
     - 100%; 99.5% and 99.7%
     - step 1
   * - mutants caught, drawn and control
     - 100% and 100%; 96.7% and 100%
     - 100% and 100%; 96.7% and 100%
     - step 1
   * - cells after synthesis
     - 181,025
     - 8 x 21,030 + 12,785 = 181,025
     - step 1
   * - ECO at the partition: cells added, removed, resized, moved; nets
       rerouted
     - 966, 5, 0, 0; 231
     - 966, 5, 0, 0; 231
     - ``frozen`` of ``rdu_part-eco12`` in step 1
   * - ECO at the top: cells added, removed, resized, moved; nets rerouted
     - 572, 0, 0, 0; 66
     - 572, 0, 0, 0; 66
     - ``frozen`` of ``twill_rdu-eco12`` in step 1
   * - ``[frozen]`` items, partition and top
     - 0 changes outside ``except``
     - 6 of 6 and 7 of 7 passed, except 5 removed gates and 73 spare flops, and 44 spare flops
     - step 1
   * - spare sets: worst control register and logic cell
     - 8.63, 18.42 um (partition); 8.41, 28.75 um (spine)
     - 8.63, 18.42 um; 8.41, 28.75 um
     - step 3
   * - port budgets and abstract against release 1.0
     - equal
     - 6 files of 1,157 statements equal; abstract equal byte for byte
     - step 3

The bench runs print their largest counts of maps ahead in their logs; the
command reads only their verdicts. The outlines are release 1.0's, which
the ECOs keep.

What the release does not cover
-------------------------------

The README's list of open items and known weaknesses stands for this
release. In short: DRC ran on the windows the command draws, and the draw
with another seed was not repeated for release 1.2; the SRAMs are the kit's
black-box models with typical timing views only; the bump map is assumed;
hold at FF is met by +7.9 ps at the top and +10.0 ps in the partition; the
map bound is a worst case of the arbiters, far above what the bench sees;
one drawn mutant survives at the top and cannot be caught at the ports; the
aged-hold phase of the run ``aging`` depends on the bench's timing from its
first reset; and the bench runs take about a minute in all at each level.
``make signoff-1.1`` and ``make signoff-1.0`` were not run in full for this
release; release 1.1's ECO rebuilt byte for byte from the reworked make
rules (run record ECO of release 1.2 and this run's repeatability).
