Release 1.3
===========

Release 1.3 of Twill-RDU is the design of commit c935478. Its layouts,
netlists and views are release 1.2's (runs part-eco12 and top-eco12): the
patch of release 1.3 changes the interface, the reference model and the
testbench only, and ``make eco13-rtl-diff`` found its RTL and macro models
equal to release 1.2's. Its release run from a clean clone had not ended
when release 1.3 was handed in: the partition is signed off in ``make
signoff``, and the top and the ``--release`` runs have no verdict yet.

Development runs
----------------

Release 1.3's configurations were first run on the development build of
this session, which built release 1.0 and stacked the ECOs of 1.1 and 1.2
from the committed sources.

.. list-table::
   :header-rows: 1

   * - run
     - patch of release 1.3
     - result
   * - ``make signoff`` (commit d030db0)
     - the aged-hold fix, before the register-write phase
     - both configurations passed every check but ``record`` (no rows yet)
       and, at the top, ``levels`` (the partition's report said FAIL for
       that reason); all 14 verdicts of the own checks PASS
   * - ``signoff run signoff/rdu_part-eco13.toml --record``
     - final (commit d6e9c1e)
     - SIGNOFF PASS, 28 passed, 17 figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/twill_rdu-eco13.toml --record``, beside it
     - final
     - 26 passed; ``power``, ``ir`` and ``levels`` could not run, since the
       partition's report did not exist when the run started; 16 figures
       written
   * - ``signoff run signoff/twill_rdu-eco13.toml --record --only power,ir``
     - final
     - both PASS, power 126.59 mW written

The figures of both levels equal release 1.2's: setup +41.6 and +44.9 ps,
hold +10.0 and +7.9 ps, 30.68 and 126.6 mW. Coverage is 100% of lines at
both levels and 99.5% and 99.7% of branches, and the mutants caught are 100%
and 100% (partition) and 96.7% and 100% (top). In the first development run
a second drawn mutant survived at the top (``chain_part[1]`` held at 1, which
changes no output, see the README); in the second it did not.

The release run
---------------

A clean clone of commit c935478, with a build folder of its own and an
empty home folder, started at 11:27. The flow used 8 threads and the
sign-off command 8 jobs in ``make signoff``. To save time, the partition's
``--release`` run started at 12:27 beside it with 4 jobs, and the top's at
12:38 with 5 jobs, once ``make signoff`` had given the partition's verdict,
which the top reads. The clone stood outside the project's usual place, so
its runs report ``lock`` as not applicable; ``signoff lock`` in the
project's checkout gives LOCK PASS.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - state at hand-in (13:33)
   * - 1
     - ``make signoff SIGNOFF_CORES=8``
     - release 1.0 and the ECOs of 1.1 and 1.2 built in 12 minutes, RTL
       PASS, then SIGNOFF PASS for ``rdu_part-eco13`` at 12:38 (28 passed,
       ``record`` 19 of 19 within 2%, ``mutants`` 2 of 2 in 3,511 s); the
       top's run had passed 16 checks and was running; the own checks come
       after it
   * - 2
     - ``signoff run signoff/rdu_part-eco13.toml --release -j 4``
     - 14 checks passed (and 4 not applicable), none failed, the rest
       running
   * - 3
     - ``signoff run signoff/twill_rdu-eco13.toml --release -j 5``
     - 12 checks passed, none failed, the rest running
   * - 4
     - ``make check-hold-mutant``, ``make check-bad-eco13``
     - the first attempt stopped at once: the bench build listed the copied
       RTL when make read the file, before the copy existed, so a clean
       build found no RTL. Commit d1be753 lists it when the recipe runs.
       With that make file both pass (883 s and 7 s)

The failures that the two checks must see::

  BENCH FAIL aging: aged hold: ch0 die 10 tag 03f9 took the buffer held for
  die 3 (last pick before the hold die 14, hard pick of die 3 as the hold
  formed) (cycle 24166)
  RTL FAIL: release 1.3's RTL or macro models differ from release 1.2's

The repository's CI (``.ci/run``) ran in another clean clone of commit
e4e4322 with an empty home folder and 6 jobs, beside the release run: exit
0 in 4,377 s, with the partition's placed netlist equivalent to its RTL and
``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` passing at
both levels (mutants 1,872 s and 2,319 s). Alone with its default 14 jobs
it was not timed.

Repeatability
-------------

Both levels' final DEF, netlists, SPEF and GDS, and the partition's
abstract and fast Liberty view, came out of step 1 byte for byte equal to
those of the development build. Release 1.2's own release files were not at
hand to compare with.

What is not covered
-------------------

- The top has no release verdict, and the partition's ``--release`` run
  and the own checks of the release run had not ended. The development runs
  above stand in for them, on the same layouts and byte-equal files.
- The bench runs took 65 to 77 s in all at each level, over the 40 s that
  the command advises, so ``gatesim`` and ``mutants`` are slow: the top's
  mutants took 4,959 s in the development run beside the partition's.
- Finding W1 stays open, and the README's other open items stand.
- ``make signoff-1.2``, ``make signoff-1.1``, ``make signoff-1.0``, ``make
  handoff`` and the hand-off checks were not run for this release, since the
  layouts did not change.
