The flow's own checks on bad inputs
===================================

The flow stops on a constraint that names nothing, an unconstrained endpoint
or a supply pin on no net. The floorplan check holds the placed design to the
floorplan and scan targets, and ``make equivalence`` proves the placed partition
against the RTL. Each was run once on a copy with one fault, in
``build/flow_scratch``, against the good database of part-outline-53 or
top-placed.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - outcome
   * - floorplan check, rdu_part
     - ``signal_layers`` set to M2-M7 in a copy of the settings
     - exit 1, ``FAIL routing_layer: setting M7, database M6, specification M6``
   * - floorplan check, rdu_part
     - ``map_odd_west`` turned R0 in a copy of the settings, database unchanged
     - exit 1, ``FAIL macro_slots: 6 macros, off their slots: map_odd_west``
   * - ``make ci-flow`` and floorplan check
     - ``map_odd_west`` turned R0 in a copy of the settings, flow run on it
     - exit 1, ``FAIL sram_pins_face_logic: blocked: {g_merge\[1\].u_merge.g_map\[0\].u_memory.u_macro}``
   * - floorplan check, twill_rdu
     - M9 offset moved by 4.2 um in a copy of the grid script
     - exit 1, ``FAIL supply_stacks: 378 stacks on the M6 straps of u_part0, 4 slots with another pattern``
   * - ``make ci-flow``
     - an SDC that adds a multicycle path to a pin that does not exist
     - the floorplan stage stops, ``the constraints name objects that do not exist``
   * - ``make ci-flow``
     - an SDC without the output delay of ``init_done``
     - the placement stage stops, ``unconstrained endpoints, listed in 3_place_unconstrained.rpt``
   * - placement stage
     - ``global_connect`` taken out of copies of the scan and placement scripts
     - stops, ``12786 supply pins on no net``
   * - GDS merge (``scripts/def_to_gds.py``)
     - the LVT cell layouts left out, and only ``fakeram*`` allowed empty, on
       the DEF of part-ports
     - exit 1, ``ERROR: 82 cells have no layout: AND2x2_ASAP7_75t_L ...``,
       with ``fakeregfile_128x64`` among them, and no GDS written
   * - ``make equivalence``
     - one AND2 of the placed netlist changed to an OR2
     - exit 2 (no answer) after 653 s of a 900 s budget, so the target fails

Synthesis only warns on the missing pin, so the layout stage is the one that
stops. The equivalence run on the faulty netlist found no difference within
its budget and gave no answer; with the reset named (``rst_n`` low for two
cycles) the same job gave NOT-EQUIVALENT in 4 minutes and pointed at the
shift-history sweep logic next to the changed gate. We keep the stronger claim
without a reset in ``make equivalence``, which passes in 26 s on the good netlist,
and cap its search at 300 s, so a fault fails the target within about 5
minutes.

The SRAM pin check first looked only one halo (2 um) in front of the pins, and
passed the turned SRAM, whose pins then faced the 4 um gap between the pairs.
It now asks for 8 um free of macros (``sram_pin_room``), which every SRAM of
both levels has. Not shown failing: the overlap and die-edge part of the
macro check, and the tap rule, which the early sign-off run judges.
