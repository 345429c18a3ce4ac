Hand-off views
==============

Chip integration takes Twill-RDU as one folder, ``build/handoff``, which
``make handoff`` builds from the final databases of both levels. Nothing in
it is committed. We ran it in a clean clone of commit 744e9f5, with a build
folder of its own, right after ``make signoff`` in the same clone had built
layouts part-leaf (partition) and top-leaf (top) from the files of that
commit and given SIGNOFF PASS at both levels. No flow stage ran again. From
an empty ``build/handoff`` the target took 2 min 23 s of wall time, with
every timer session on 3 threads, and it passed.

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
   * - ``spares`` (release 1.2)
     - ``LEVEL.csv``: every spare cell by set, type, master and place
     - ``scripts/spare_list.py``
   * - (top)
     - ``manifest.txt``: every file with its sha256, size, stage, the hash
       of that stage's inputs and the commit
     - ``scripts/handoff_manifest.py``

From release 1.2 the manifest takes the stamps of the stages that wrote each
level's files, the ECO's stages included (``eco_final``, ``views``, ``gds``),
so every copied view carries the hash of its stage's inputs. The hand-off
steps keep no stamps and show ``-``. The numbers below are those of release
1.0's hand-off.

The manifest lists 59 files at commit 744e9f5 with a clean working tree.
The top's GDS is the file that the top's sign-off run checked: its hash
(``55e971633bfd4376...``) equals that of ``build/twill_rdu/final.gds``. The
target holds the merged top to the top's DEF, and the top's netlist must
instantiate ``rdu_part`` eight times::

  u_part3    (    5.184,   369.984) N   GDS r0   west
  u_part4    (  219.648,     9.984) FN  GDS m90  east
  rdu_part in build/handoff/gds/twill_rdu.gds equals build/handoff/gds/rdu_part.gds: 191 cells, 339846 shapes in the cells themselves
  GDS PASS: 8 slots of rdu_part as the DEF places them

``doc/images/twill_rdu_gds.png`` is drawn from the hand-off GDS of this run
(``make images`` in the same clone). All five pictures in ``doc/images``
came out byte for byte equal to the committed ones.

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
changes with the corner (``u_ingress.g_tag_die[26].g_tag_slot[2].slot_tag[15]``
at SS and ``u_formatter.g_channel[0].u_backlog.g_entry[0].value[44]`` at FF
in the partition's ``func``), so every corner has its own file. The mode
files are read as sign-off reads them, parasitics first. The view files are
read as the final views were written, constraints first.

Each file is then read alone in a fresh session, and what the timer holds
must be what it held when the file was written. All 18 constraint files
passed, for example::

  sdc/twill_rdu_func_slow.sdc read alone: the same 7354 statements as when it was written
  sdc/rdu_part_shift_fast.sdc read alone: the same 1749 statements as when it was written

Port budgets
------------

The partition is closed to one budget set in every slot. The files
``budgets/rdu_part_MODE_CORNER.sdc`` hold the clock and port delays of the
partition's sign-off constraints: 667 ps and 0 on the spine side, 495 ps
and -35 ps on both channels, as the budget note derives them, and in
``shift`` 6.0 ns and 0 on ``scan_en``. The target shows by two diffs, and
fails on either, that they are the same ones:

- each budget file, read alone, gives the timer the same 1,158 clock and port
  delays as the partition's sign-off constraints,
- its delays equal the port limits of ``signoff/rdu_part.toml``: 1,154 in
  ``func``, where ``scan_en`` is held by case analysis and has no budget, and
  1,156 in ``shift``.

::

  budgets/rdu_part_func_slow.sdc read alone: the same 1158 clock and port delays as the sign-off constraints
  budgets/rdu_part_shift_fast.sdc read alone: the same 1158 clock and port delays as the sign-off constraints
  build/handoff/budgets/rdu_part_func_slow.sdc: the 1154 port limits of signoff/rdu_part.toml
  build/handoff/budgets/rdu_part_shift_slow.sdc: the 1156 port limits of signoff/rdu_part.toml

In a trial on earlier layouts, one delay changed by hand in a budget file
failed the first diff, and one limit changed in a copy of the configuration
made the two tables of the second differ. That trial was not repeated on
these layouts.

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
     - +45.9
     - +214.3
     - +24.2
     - +13.5
     - 0
   * - shift
     - +999.6 (``rst_n``); +2,340.6 clocked
     - +1,037.7
     - +24.2
     - +13.5
     - 0

TNS is 0 in every session, no endpoint is unconstrained and every loaded
net has parasitics. Setup at FF (+293.9 ps in ``func``, +1,057.3 ps in
``shift``) and hold at SS (+40.2 ps in both) are given as WNS and TNS only.
TT adds nothing new: its setup and hold slacks lie between those of SS and
FF.

- Setup at SS binds inside the scheduler of ``u_part3``, ``u_part4`` and
  ``u_part6`` (``u_formatter.credit_two[0]`` to
  ``u_scheduler.g_die[31].u_slots.state[6]``, +45.9 ps), the same path as in
  the partition's own sign-off (+57.8 ps). The ``rst_n`` bound is a group of
  its own (+999.6 ps at SS).
- At TT the worst setup paths are ``egr_ready`` into the egress port
  register (+214.3 ps).
- In ``shift`` the worst clocked setup path is ``scan_en`` into an SE pin
  of ``u_part5`` (+2,340.6 ps at 10 ns); ``scan_en`` has 5.0 ns of input
  delay there.
- Hold at FF binds on scan inputs inside the partitions
  (``g_merge[0].u_merge.lanes[26]`` to the SI pin of ``lanes[63]``,
  +13.5 ps) in both modes; at TT on ``u_egress.egr_die[2]`` to the SI pin of
  ``egr_tag[3]`` (+24.2 ps).
- No worst path starts or ends at an SRAM.

The figures equal those that ``make check-flat`` gave in the same clone
within ``make signoff``.

.. list-table:: Partition slots in ``func``, slack in ps (``runs/handoff/slots.txt``)
   :header-rows: 1

   * - slot
     - clk pin at SS, late
     - setup, spine / channel
     - clk pin at FF, early
     - hold, spine / channel
   * - u_part0 (west)
     - 303.9
     - +134.5 / +46.8
     - 198.8
     - +20.9 / +43.2
   * - u_part3 (west)
     - 304.5
     - +133.2 / +47.5
     - 199.2
     - +22.2 / +42.8
   * - u_part4 (east)
     - 303.4
     - +157.2 / +46.1
     - 198.4
     - +24.0 / +43.8
   * - u_part7 (east)
     - 304.7
     - +152.1 / +47.3
     - 199.4
     - +24.5 / +42.6
   * - all eight
     - 303.4 to 306.0
     - +80.7 / +46.1 at least
     - 198.4 to 200.3
     - +20.9 / +41.3 at least

The eight clock pins lie within 2.6 ps at SS. The worst channel setup is
``ch0_cmd_ready`` in every slot (+46.1 to +48.7 ps), the path that binds the
top's own sign-off (``ch8_cmd_ready`` into ``u_part4``, +44.9 ps). The budget
note asks a channel path to keep 22 ps of setup slack inside the partition,
and the real paths keep +46.1 ps or more in all eight slots. The worst
spine-side setup is ``scan_out[1]`` of ``u_part2`` (+80.7 ps). The worst
spine-side hold is ``u_part0/scan_in[8]`` (+20.9 ps), where the top's
sign-off run, with the partitions by their views, reads ``scan_in[64]``
into ``u_part3/scan_in[8]`` at +8.0 ps. In ``shift`` the hold table is the
same, and every setup slack is above 2.3 ns (``scan_en``) and above 8.9 ns
on the other ports.

Liberty and the SRAM models
---------------------------

The kit's SRAMs have one typical Liberty view, derated by 10% each way at
every corner. ``lib/sram_arcs.txt`` lists the arcs of the timing views whose
worst path starts or ends at an SRAM, or crosses a partition pin whose own
arc does. None of the 1,083 port arcs of the partition and 4,888 of the top
(setup and hold sides counted apart) does, at any corner, so the views hold
no estimate of that kind. The SRAM paths inside each level, and so the flat
figures, still rest on the typical views.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run of ``make handoff``
     - wall time
   * - from an empty ``build/handoff``, clean clone of commit 744e9f5
     - 2 min 23 s
   * - earlier trial, nothing changed (the manifest is always rewritten)
     - 14 s
   * - earlier trial, after the partition's FF Liberty view was touched
     - 1 min 31 s (the top's nine constraint files and their read-back)

Not checked
-----------

- DRC and LVS of the merged GDS were not run again by the target. They are
  the top's sign-off run's, on the same file.
- The LEF abstracts and Liberty views were not compared with the GDS or with
  flat timing, and no chip-level session was run on them.
- The budget diff against ``signoff/rdu_part.toml`` asks for equality,
  where sign-off accepts a tighter SDC.
- The flow's SPEF was not compared with the one that sign-off extracts.
- The worst paths are listed for setup at SS and TT and hold at TT and FF.
  Setup at FF and hold at SS are given only as WNS and TNS.
