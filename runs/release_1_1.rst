Release 1.1
===========

Release 1.1 of Twill-RDU is the design of commit f9caa3f, built and signed
off from a clean clone of that commit. It is release 1.0 (commit b0f428a)
with one rule changed by an ECO on the routed partition (run record ECO of
release 1.1). Later commits change only documents and records, and one
comment of the patched RTL, whose synthesis gives the same netlist byte for
byte.

The run
-------

A clean clone of commit f9caa3f, with a build folder of its own and an empty
home folder, ran the steps below. The flow's own runs used 8 threads and the
sign-off command 14 jobs in ``make signoff``. The two ``--release`` runs ran
side by side, with 6 and 8 jobs.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - result
   * - 1
     - ``make signoff SIGNOFF_CORES=14``
     - 53 min 47 s
     - exit 0: release 1.0's levels built from synthesis to GDS and views,
       the ECO and its views, SIGNOFF PASS for ``rdu_part-eco`` (30 passed)
       and ``twill_rdu-eco`` (31 passed), and the 14 verdicts of the
       project's own checks all PASS
   * - 2
     - ``make handoff``, ``make handoff HANDOFF_RELEASE=1.0``,
       ``make handoff-budget-diff``, ``make eco-lef-diff``
     - 5 min 23 s
     - exit 0: 64 files of release 1.1 with their manifest, GDS PASS, FLAT
       PASS; release 1.0's hand-off beside it; BUDGETS PASS; LEF PASS
   * - 3
     - ``signoff run signoff/rdu_part-eco.toml --release -j 6`` and
       ``signoff run signoff/twill_rdu-eco.toml --release -j 8``
     - 38 min 14 s
     - SIGNOFF PASS at both levels
   * -
     - all steps
     - 1 h 37 min 24 s
     -

The ends of the two ``--release`` runs::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 128 s
  PASS  drc          3 of 3 items passed, 879 s
          note: the deck ran on 44 of the die's 216 windows; --seed draws others
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rdu_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       8 of 8 items passed, 271 s
  PASS  drc          3 of 3 items passed, 2286 s
          note: the deck ran on 392 of the die's 1960 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS twill_rdu-eco: 31 passed; not applicable: antenna, rebuilt, faults

No bar failed under ``--release``. The checks that had nothing to judge give
the command's reasons: ``antenna``, the kit has no antenna rules;
``rebuilt``, no committed view is listed; ``levels`` at the partition, it
holds no hardened block; ``faults``, no fault is listed. At the top,
``levels`` read the partition's verdict from its run within ``make signoff``
on the same GDS and RTL. ``record`` compared each run's main figures with
``runs/signoff.csv``, recorded from the development build, and found all
within its 2%. Both ``--release`` runs passed the same checks with the same
item counts as the runs within ``make signoff``.

Repeatability
-------------

The patched RTL's netlist, the patch, the partition's final DEF, SPEF, GDS,
LEF and Liberty views, and the top's DEF came out byte for byte equal to
those of the build on which the ECO was developed (run record ECO of release
1.1), and so did release 1.0's DEFs of both levels.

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
     - +41.8, +45.0, +33.4 ps
     - +41.8, +45.0, +33.4 ps
     - sign-off runs of step 1; flat check of step 1
   * - hold at FF, partition, top, flat
     - +10.0, +7.9, +13.6 ps
     - +10.0, +7.9, +13.6 ps
     - sign-off runs of step 1; flat check of step 1
   * - ``scan_en`` setup in shift, partition, top, flat
     - +2.654, +2.366, +2.339 ns
     - +2.654, +2.366, +2.339 ns
     - ``shift`` setup reports of step 1; slot table of step 2
   * - clock insertion, skew
     - 490.5, 43.5 ps
     - 490.5, 43.5 ps
     - clock check of step 1
   * - top tree, partition tree, slot spread
     - 306.0, 174.1, 2.6 ps
     - 306.0, 174.1, 2.6 ps
     - clock check of step 1
   * - spine registers and SRAMs against the partitions' mean
     - +4.9, +21.6 ps
     - +4.9, +21.6 ps
     - clock check of step 1
   * - SLVT share, partition and top; channels
     - 1.3%, 1.0%; 9.984 um
     - 1.3%, 1.0%; 9.984 um
     - SLVT and channel checks of step 1
   * - idle dispatch latency, egress per codeword, burst interval
     - 8, 256, 1.0 cycles
     - 8, 256, 1.0 cycles
     - bench of step 1
   * - static drop, partition, VDD and VSS
     - 0.52%, 0.59%
     - 0.52% (3.67 mV), 0.59% (4.10 mV)
     - step 1
   * - static drop, top, VDD and VSS
     - 1.26%, 1.32%
     - 1.26% (8.82 mV), 1.32% (9.27 mV)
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
     - 100% and 95%; 96.7% and 85%
     - 100% and 95%; 96.7% and 85%
     - step 1
   * - cells after synthesis
     - 181,209
     - 8 x 21,053 + 12,785 = 181,209
     - step 1
   * - ECO at the partition: cells added, removed, resized, moved; nets
       rerouted
     - 209, 83, 2, 0; 718
     - 209, 83, 2, 0; 718
     - ``frozen`` of ``rdu_part-eco`` in step 1
   * - ECO at the top: cells added, removed, resized, moved; nets rerouted
     - 0 each
     - 0 each
     - ``frozen`` of ``twill_rdu-eco`` in step 1
   * - ``[frozen]`` items, partition and top
     - 0 changes
     - 6 of 6 and 8 of 8 passed, 0 changes
     - step 1
   * - port budgets against release 1.0; abstract against release 1.0
     - equal
     - 6 files of 1,157 statements equal; abstract equal byte for byte
     - step 2
   * - egress: most maps started ahead of a finished map
     - 22 (bound 24)
     - bench run ``egress_order`` passed
     - bench of step 1

The bench run ``egress_order`` prints its largest count, 22, in its log; the
command reads only its verdict. The partition and block outlines (19,180 and
195,585 um2) are those of release 1.0, which the ECO keeps.

What the release does not cover
-------------------------------

The README's list of open items and known weaknesses stands for this
release. In short: DRC ran on the windows the command draws; the SRAMs are
the kit's black-box models with typical timing views only; the bump map is
assumed; hold at FF is met by +7.9 ps at the top and +10.0 ps in the
partition; the ECO cost the partition 16.0 ps of setup; the egress order
holds only while ``egr_ready`` is held high, and the older-buffer record that
breaks it under back-pressure was not fixed, since the change froze the
egress logic; the same five mutants survive as in release 1.0; and the bench
runs take 49 s (partition) and 54 s (top) in all, over the 40 s that the
command advises. The DRC draw with another seed was not repeated for
release 1.1.
