Hand-off views
==============

Chip integration takes Twill-RDU as one folder, ``build/handoff``, which
``make handoff`` builds from the final databases of both levels. Nothing in
it is committed. We ran it at commit 0eb1a76, with a clean working tree, on
the final databases of layouts part-slvt (partition) and top-strip-feed
(top). The flow's stages were up to date, so no stage ran again. From an
empty ``build/handoff`` the target took 4 min 21 s of wall time, with every
timer session on 3 threads, and it passed.

Contents
--------

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - written by
   * - ``gds``
     - ``rdu_part.gds``, ``twill_rdu.gds`` (the eight partitions merged)
     - the flow's GDS stage, copied
   * - ``lef``
     - ``rdu_part.lef`` (the abstract the top was built with),
       ``twill_rdu.lef``
     - the final views, copied
   * - ``lib``
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib`` for
       SS, TT and FF, and ``sram_arcs.txt``
     - the final views, copied; the note from ``scripts/handoff_sram_arcs.tcl``
   * - ``netlist``
     - ``rdu_part.v``, ``twill_rdu.v``
     - the final stage, copied
   * - ``spef``
     - ``rdu_part.spef``, ``twill_rdu.spef``
     - the final stage, copied
   * - ``sdc``
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift``, and
       ``LEVEL_views_CORNER.sdc``
     - ``scripts/handoff_sdc.tcl``
   * - ``budgets``
     - ``rdu_part_MODE_CORNER.sdc``, ``slots.txt``
     - ``scripts/handoff_sdc.py``, ``scripts/handoff_flat.tcl``
   * - ``timing``
     - ``flat_timing.txt`` and the path reports of each mode and corner
     - ``scripts/handoff_flat.tcl``
   * - (top)
     - ``manifest.txt``: every file with its sha256, size, stage, the hash
       of that stage's inputs and the commit
     - ``scripts/handoff_manifest.py``

The top's GDS is the file that the top's sign-off run checked, and its
hash equals that of ``build/twill_rdu/final.gds``. The target holds the
merged top to the top's DEF, and the top's netlist must instantiate
``rdu_part`` eight times::

  u_part4    (  219.648,     9.984) FN  GDS m90  east
  rdu_part in build/handoff/gds/twill_rdu.gds equals build/handoff/gds/rdu_part.gds: 181 cells, 328773 shapes in the cells themselves
  GDS PASS: 8 slots of rdu_part as the DEF places them

``doc/images/twill_rdu_gds.png`` is drawn from the hand-off GDS of this run
(``make images``).

Parasitics
----------

The final stage extracts each level once, with the platform's
``rcx_patterns.rules``. That file holds a single process corner, so SS, TT
and FF would come out the same, and one SPEF of each level serves all three
corners. Sign-off extracts afresh with the same rule set. We did not compare
its extraction with the flow's.

Constraints
-----------

The timer writes every set of constraints as one plain SDC in a session of
one corner. The sessions read the files that ``signoff/LEVEL.toml`` names
for each mode, and ``constraints/LEVEL_views.sdc`` for the views, from
``constraints/`` as they stand. A port delay counts from the register
nearest the mean clock arrival at the time the constraints are read, and the
written file names that register as ``-reference_pin``. That register
changes with the corner (``u_ingress.g_tag_die[26].g_tag_slot[2].slot_tag[8]``
at SS and ``u_ingress.g_tag_die[17].g_tag_slot[0].slot_tag[1]`` at FF in the
partition's ``func``), so every corner has its own file. The mode files are
read as sign-off reads them, parasitics first. The view files are read as
the final views were written, constraints first.

Each file is then read alone in a fresh session, and what the timer holds
must be what it held when the file was written. All 18 constraint files
passed, for example::

  sdc/twill_rdu_func_slow.sdc read alone: the same 7352 statements as when it was written

Port budgets
------------

The partition is closed to one budget set in every slot. The files
``budgets/rdu_part_MODE_CORNER.sdc`` hold the clock and port delays of the
partition's sign-off constraints: 667 ps and 0 on the spine side, 495 ps
and -35 ps on both channels, as the budget note derives them. The target
shows by two diffs, and fails on either, that they are the same ones:

- each budget file, read alone, gives the timer the same 1,156 clock and port
  delays as the partition's sign-off constraints,
- its delays equal the 1,154 port limits of ``signoff/rdu_part.toml``.

::

  budgets/rdu_part_func_slow.sdc read alone: the same 1156 clock and port delays as the sign-off constraints
  build/handoff/budgets/rdu_part_func_slow.sdc: the 1154 port limits of signoff/rdu_part.toml

In a trial before the recorded run, one delay changed by hand in a budget
file failed the first diff, and one limit changed in a copy of the
configuration made the two tables of the second differ. A port that gets a
delay in the constraints but no limit in ``signoff/rdu_part.toml`` fails the
second diff too, as ``scan_en`` would in ``shift`` once it is timed there
with no entry of its own.

Flat timing
-----------

Both levels are timed flat, with the partition's netlist and parasitics
under each of the eight instances, on the hand-off netlists and parasitics,
with the top's sign-off constraints unchanged. The design is loaded by
``scripts/flat_design.tcl``, as in ``make check-flat``. Note that the port
delays then count from the mean over the registers of both levels, where
the top's own sign-off takes the spine's registers.

.. list-table:: Flat timing, slack in ps (``runs/handoff/flat_timing.txt``)
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at TT
     - hold at TT
     - hold at FF
     - failing endpoints
   * - func
     - +45.1
     - +241.2
     - +20.3
     - +7.5
     - 0
   * - shift
     - +970.5
     - +1020.2
     - +20.3
     - +7.5
     - 0

TNS is 0 in every session, no endpoint is unconstrained and every loaded
net has parasitics. TT adds nothing new: its setup and hold slacks lie
between those of SS and FF, and its worst hold path is the same as at FF.

- Setup at SS binds inside the scheduler of ``u_part3``, ``u_part4`` and
  ``u_part6`` (``hold_valid[0]`` to ``g_die[25].u_slots.state[4]``,
  +45.1 ps). The ``rst_n`` bound is a group of its own (+970.5 ps).
- In ``shift`` the worst clocked setup path is the same scheduler path,
  +8,934.1 ps at 10 ns.
- Hold at FF binds on scan inputs inside the partitions
  (``g_tag_slot[3].slot_tag[11]`` to the SI pin of ``slot_tag[6]``, +7.5 ps)
  in both modes.
- No worst path starts or ends at an SRAM.

The figures at SS and FF equal those that ``make check-flat`` gave on the
same layouts (record of run top-strip-feed).

.. list-table:: Partition slots in ``func``, slack in ps (``runs/handoff/slots.txt``)
   :header-rows: 1

   * - slot
     - clk pin at SS, late
     - setup, spine / channel
     - clk pin at FF, early
     - hold, spine / channel
   * - u_part0 (west)
     - 303.2
     - +153.8 / +90.7
     - 198.1
     - +21.5 / +32.3
   * - u_part3 (west)
     - 305.6
     - +133.4 / +93.0
     - 199.5
     - +15.2 / +30.9
   * - u_part4 (east)
     - 302.8
     - +151.5 / +90.0
     - 197.7
     - +20.5 / +33.0
   * - u_part7 (east)
     - 305.9
     - +124.0 / +93.1
     - 199.7
     - +17.1 / +30.7
   * - all eight
     - 302.2 to 305.9
     - +107.4 / +89.8 at least
     - 197.4 to 199.7
     - +15.2 / +30.7 at least

The eight clock pins lie within 3.7 ps at SS. The worst channel setup is
``ch1_cmd_ready`` in every slot (+89.8 to +93.1 ps). The budget note asks a
channel path to keep 22 ps of setup slack inside the partition, and the real
paths keep +89.8 ps or more in all eight slots. The worst spine-side hold is
``u_part3/scan_in[9]`` (+15.2 ps), on the path from the top's
``scan_in[65]``, which the top's sign-off run, with the partitions by their
views, reads at +4.1 ps. In ``shift`` the hold table is the same and every setup
slack is above 8.9 ns.

Liberty and the SRAM models
---------------------------

The kit's SRAMs have one typical Liberty view, derated by 10% each way at
every corner. ``lib/sram_arcs.txt`` lists the arcs of the timing views whose
worst path starts or ends at an SRAM, or crosses a partition pin whose own
arc does. None of the 1,082 port arcs of the partition and 4,887 of the top
(setup and hold sides counted apart) does, at any corner, so the views hold no estimate of that kind. The SRAM
paths inside each level, and so the flat figures, still rest on the typical
views.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run of ``make handoff``
     - wall time
   * - from an empty ``build/handoff``
     - 4 min 21 s
   * - again, with nothing changed (the manifest is always rewritten)
     - 14 s
   * - after the partition's FF Liberty view was touched
     - 1 min 31 s (the top's nine constraint files and their read-back)

Not checked
-----------

- The block is not signed off. The top ends SIGNOFF OPEN on its static
  drop, and the hand-off is built from those layouts as they are.
- DRC and LVS of the merged GDS were not run again. They are the top's
  sign-off run's.
- The LEF abstracts and Liberty views were not compared with the GDS or with
  flat timing, and no chip-level session was run on them.
- The budget diff against ``signoff/rdu_part.toml`` asks for equality,
  where sign-off accepts a tighter SDC.
- The flow's SPEF was not compared with the one that sign-off extracts.
- The worst paths are listed for setup at SS and TT and hold at TT and FF.
  Setup at FF and hold at SS are given only as WNS and TNS.
- The run was made in a build folder that held the final databases, not in
  a clean clone.
