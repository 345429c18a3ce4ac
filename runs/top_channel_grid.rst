SRAM pin edges and the channel grid
===================================

Two faults of run top-dense are taken up here: the M4 spacing markers at
the SRAM pin edges, and the spine and edge strips that met the M9 straps
over the partitions through one VDD strap of M8. Run part-pinedge is the
partition with the first fix, and run top-channel the top with both, built
by ``make`` at commit 520f62c and signed off as whole runs at that commit.

M4 spacing at the SRAM pins
---------------------------

The top's DRC windows found 66 markers of M4.S.2 in two columns, at
x 140.698 and 140.734 um in the west partitions and at 258.434 and
258.470 um in the east ones::

  fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (140.70, 65.86) ...

In the partition's frame these lie at x 135.514 and 135.550 um, on the pin
edge of the west odd map SRAM, which is mirrored (MY) and ends at
x 135.574 um. A core M5 strap of VSS runs over that edge (x 135.456 to
135.576 um), and where it crosses each of the SRAM's VSS rails the tool put
an M4-M5 via whose M4 pad ends at x 135.514 um. The SRAM's signal pins
start at 135.550 um, so pad and pin stand 36 nm apart. The earlier reading
in ``signoff/pending``, the 24 nm gap inside the SRAM abstract between a pin
and the end of its own rail (at 135.526 um), did not fit the markers, whose
edges are the via pad and the pin.

Both levels now remove, once the grid is built, every M4-M5 via of the
supply nets whose M4 pad lies within 40 nm of an SRAM signal pin on M4 with
any overlap in y (``flow/sram_grid.tcl``). The pdn logs read::

  SRAM pin edges: 34 M4-M5 vias removed within 0.040 um of a signal pin   (rdu_part)
  SRAM pin edges: 0 M4-M5 vias removed within 0.040 um of a signal pin    (twill_rdu)

The other M5 straps over that SRAM still cross every rail, and the grid
check finds both nets connected. Run part-pinedge kept every figure of
part-gates (setup +52.5 ps at SS, hold +3.5 ps at FF, drop 0.70%), and its
DRC also passed on another draw of windows (``--only drc --seed 7``).

M8 across the channels
----------------------

The core grid's M8 is cut by the partitions' halo, which was 2 um on every
side. With the M8 straps at their fixed place between the M6 pairs, a strap
crossed the whole die only in the south band (VSS), in channel 3 (VDD) and
in the north band (VSS). The spine's VDD therefore reached the M9 straps
over the partitions through one M8 strap and through the thin M6 of the
channels, and the report queue SRAMs at the north end of the spine drew
their 3.35 mW each 110 um from it.

The partition grid's halo is now 0.5 um above and below (2 um still at the
sides). M8 then crosses the die in every channel and band:

.. list-table::
   :header-rows: 1

   * - place
     - top-dense
     - top-channel
   * - south band
     - VSS
     - VSS
   * - channel 1
     - none
     - VSS
   * - channel 2
     - none
     - VDD
   * - channel 3
     - VDD
     - VDD
   * - north band
     - VSS
     - VDD and VSS

A channel of 9.984 um holds one full strap of each net only where the M8
pattern happens to fall right, because the tool keeps about 1 um between
the core straps and the halo as well. The partitions' feed points did not
change (609 a net).

We also tried, in a solver study outside the project's scripts, M8 straps
of 1.6 um over every M6 pair as well as in every gap, alternating the nets.
That blocks the stacks of the other net on each covered pair and halves
them (290 a net in a slot), and the drop rose to 5.8% on VDD. It was not
kept.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - top-dense
     - top-channel
   * - drop/VDD, worst node
     - 3.96% (27.7 mV, north end of the spine)
     - 2.68% (18.8 mV, u_part3)
   * - drop/VSS, worst node
     - 2.87% (20.1 mV, u_part5)
     - 2.82% (19.7 mV, u_part5)

The worst nodes are now the partitions' own terminals, which the solver
places at the middle of each partition. West partitions are worst on VDD
and east ones on VSS, because the middle of a west partition lies 32 um
from the nearest VDD bump column and that of an east one 32 um from the
nearest VSS column. Centring the bump array on the die already gives the
smallest of these distances for both nets.

Each partition enters with the 30.27 mW of its own sign-off run, and 24.93 mW
of that is its six SRAMs. The command adds ``power.macro_mw`` (1.5 mW per
256x128, 0.6 mW per 128x64 register file and per 256x32) to the SRAM
models' own Liberty power, 17.73 mW in a partition (2.55 mW per 256x128,
4.97 mW for the register file, 2.55 mW for the 256x32). The requirements
give the SRAM power itself as those figures, 7.2 mW a partition, which
with the 5.34 mW of the partition's logic makes 12.5 mW. The report queue
SRAMs likewise draw 3.35 mW each against 0.8 mW. The limit, as the command
applies it, thus takes about 2.4 times the partitions' current that the
requirements state. We did not compute the drop at the requirements'
figures, since the command offers no setting that replaces the Liberty
power.
