Hand-off views
==============

Chip integration takes Twill-RDU as one folder, ``build/handoff``, which
``make handoff`` builds from the final databases of both levels. Nothing in
it is committed. This record is that of release 1.4's hand-off, made from
layouts part-1.4 (partition) and top-1.4 (top), which the flow had built
from synthesis with their spare sets placed in the global-route stage. No
flow stage ran again. The target exited with status 0 and every one of its
checks passed. Its console log holds no timing, and by the times of its
files the run took about 4 min 30 s.

The physical and timing checks of the sign-off command passed on the same
files at both levels (21 checks of the partition and 19 of the top, none
failed). The sign-off runs are listed in the table Runs behind the figures
of the Twill-RDU integration notes.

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
   * - ``spares``
     - ``LEVEL.csv``: every spare cell by set, type, master and place (68
       sets and 884 cells in the partition, 51 sets and 663 cells at the
       top)
     - ``scripts/spare_list.py`` (the spare check on ``final.def``), copied
       from ``build/LEVEL/spares.csv``
   * - (top)
     - ``manifest.txt``: every file with its sha256, size, stage, the hash
       of that stage's inputs and the commit
     - ``scripts/handoff_manifest.py``

The manifest lists 61 files. It takes the stamps of the flow stages that
wrote each level's files (``final``, ``final_views``, ``gds``), so every
copied view carries the hash of its stage's inputs, and the hand-off steps
keep no stamps and show ``-``. In the development build its header named
a commit with uncommitted changes. The hand-off of the release run, from a
clean clone, names commit 643462f with a clean working tree, and that
folder is the one to hand on.

The two GDS files are those that the sign-off runs checked. The partition's
hash (``d9d1bdef3d2d5375...``) is the one in the report of run part-1.4's
sign-off, and the top's (``4563f50a6df408a6...``) equals that of
``build/twill_rdu/final.gds`` and the one in the report of run top-1.4's
sign-off. The target holds the merged
top to the top's DEF, and the top's netlist must instantiate ``rdu_part``
eight times::

  u_part3    (    5.184,   369.984) N   GDS r0   west
  u_part4    (  219.648,     9.984) FN  GDS m90  east
  rdu_part in build/handoff/gds/twill_rdu.gds equals build/handoff/gds/rdu_part.gds: 178 cells, 332436 shapes in the cells themselves
  GDS PASS: 8 slots of rdu_part as the DEF places them

``doc/images/twill_rdu_gds.png`` is drawn from this GDS by ``make images``.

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
changes with the corner
(``u_ingress.g_tag_die[9].g_tag_slot[2].slot_count[1]`` at SS and
``g_merge[1].u_merge.lanes[16]`` at FF in the partition's ``func``), so
every corner has its own file. The mode files are read as sign-off reads
them, parasitics first. The view files are read as the final views were
written, constraints first.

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

.. list-table:: Flat timing, slack in ps (``build/handoff/timing/flat_timing.txt``)
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at TT
     - hold at TT
     - hold at FF
     - failing endpoints
   * - func
     - +43.9
     - +239.5
     - +23.5
     - +13.6
     - 0
   * - shift
     - +938.3 (``rst_n``); +1,511.4 clocked
     - +998.7 (``rst_n``); +2,673.8 clocked
     - +23.5
     - +13.6
     - 0

TNS is 0 in every session, no endpoint is unconstrained and every loaded
net has parasitics. Setup at FF (+315.8 ps in ``func``, +1,030.0 ps in
``shift``) and hold at SS (+40.3 ps in both) are given as WNS and TNS only.
TT adds nothing new: its setup and hold slacks lie between those of SS and
FF.

- Setup at SS binds inside the scheduler of ``u_part3``, ``u_part4`` and
  ``u_part5`` (``u_scheduler.reserved[1]`` to
  ``u_scheduler.g_die[27].u_slots.state[2]``, +43.9 ps). The partition's
  own sign-off binds on the same endpoint from ``u_scheduler.hold[1]``
  (+60.4 ps). The ``rst_n`` bound is a group of its own (+938.3 ps at SS).
- At TT the worst setup paths are ``egr_ready`` into the egress port
  register (+239.5 ps).
- In ``shift`` the worst clocked setup path is ``scan_en`` into an SE pin
  of ``u_part7`` (+1,511.4 ps at 10 ns); ``scan_en`` has 5.0 ns of input
  delay there.
- Hold at FF binds on scan inputs inside the partitions
  (``u_ingress.g_tag_die[5].g_tag_slot[1].slot_tag[0]`` to the SI pin of
  ``u_scheduler.g_die[0].u_slots.age_class[0]``, +13.6 ps) in both modes;
  at TT on ``u_egress.egr_data[51]`` to the SI pin of ``egr_data[33]``
  (+23.5 ps).
- No worst path starts or ends at an SRAM.

The figures equal those that ``make check-flat`` gave on copies of the same
netlists and parasitics (``build/final_timing``, whose files have the same
hashes).

.. list-table:: Partition slots in ``func``, slack in ps (``build/handoff/budgets/slots.txt``)
   :header-rows: 1

   * - slot
     - clk pin at SS, late
     - setup, spine / channel
     - clk pin at FF, early
     - hold, spine / channel
   * - u_part0 (west)
     - 303.7
     - +154.5 / +80.6
     - 198.6
     - +25.6 / +30.8
   * - u_part3 (west)
     - 302.3
     - +144.5 / +77.5
     - 197.0
     - +37.9 / +37.3
   * - u_part4 (east)
     - 303.3
     - +148.5 / +80.0
     - 198.2
     - +24.1 / +31.3
   * - u_part7 (east)
     - 302.5
     - +156.7 / +77.3
     - 197.2
     - +40.2 / +37.5
   * - all eight
     - 299.6 to 304.7
     - +114.3 / +76.7 at least
     - 194.9 to 199.5
     - +24.1 / +29.1 at least

The slot table of this hand-off gives inputs and outputs apart, and the
table above takes the worse of the two on each side. The eight clock pins
lie within 5.1 ps at SS. The worst channel setup is ``ch0_cmd_ready`` in six
slots and ``ch1_cmd_ready`` in ``u_part3`` and ``u_part7`` (+76.7 to
+81.7 ps), the path that binds the top's own sign-off (``ch8_cmd_ready``
into ``u_part4``, +79.9 ps). The budget note asks a channel path to keep
22 ps of setup slack inside the partition, and the real paths keep +76.7 ps
or more in all eight slots. The worst spine-side setup is ``scan_out[0]`` of
``u_part2`` (+114.3 ps). The worst spine-side hold is
``u_part4/scan_in[7]`` (+24.1 ps), where the top's sign-off run, with the
partitions by their views, reads ``scan_in[79]`` into
``u_part4/scan_in[7]`` at +14.6 ps. In ``shift`` the hold table is the
same, and every setup slack is above 1.5 ns (``scan_en``) and above 8.9 ns
on the other ports.

Liberty and the SRAM models
---------------------------

The kit's SRAMs have one typical Liberty view, derated by 10% each way at
every corner. ``lib/sram_arcs.txt`` lists the arcs of the timing views whose
worst path starts or ends at an SRAM, or crosses a partition pin whose own
arc does. None of the 1,085 port arcs of the partition and 4,888 of the top
(setup and hold sides counted apart) does, at any corner, so the views hold
no estimate of that kind. The SRAM paths inside each level, and so the flat
figures, still rest on the typical views.

Against the hand-off of release 1.0
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - part-leaf and top-leaf
     - part-1.4 and top-1.4
   * - flat setup at SS, ``func``
     - +45.9 ps
     - +43.9 ps
   * - flat hold at FF
     - +13.5 ps
     - +13.6 ps
   * - flat setup at SS, ``scan_en`` in ``shift``
     - +2,340.6 ps (``u_part5``)
     - +1,511.4 ps (``u_part7``)
   * - worst channel setup of any slot
     - +46.1 ps
     - +76.7 ps
   * - worst spine-side hold of any slot
     - +20.9 ps
     - +24.1 ps
   * - files in the manifest
     - 59
     - 61 (the two spare lists added)
   * - partition port arcs in the views
     - 1,083
     - 1,085

The ``scan_en`` slack fell by 0.83 ns. At the top its path to ``u_part7``
now passes 33 buffers in 1.75 ns, where the path to ``u_part5`` passed 21
in 1.23 ns, and the partition's own path from its pin grew from 1.20 ns to
1.51 ns. Shift still keeps more than 1.5 ns at 10 ns.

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
- The excerpts in ``runs/handoff`` come from the hand-off in the release
  run's clean clone of commit 643462f, whose flat timing table is byte for
  byte that of the development build.
