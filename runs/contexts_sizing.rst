Context count after the first synthesis
=======================================

The specification lets the architects set ``CONTEXTS`` between 64 and 128
after trial synthesis, so that the partition comes nearest its estimate of
24,000 cells. We synthesized ``rdu_part`` at both ends of the range with the
SS libraries, the functional constraints and the project's synthesis settings
(register names kept), in the run that gave the first partition netlist.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - cells
     - registers
     - synthesis timing estimate at 1111 ps
   * - 128
     - 21,074
     - 6,393
     - met, 2 ps spare
   * - 64
     - 14,644
     - 4,441
     - met, 1 ps spare

The slot state, tags and aging classes scale with the count, and the rest of
the partition does not, so about 100 cells go with each context. 128 is 2,926
cells below the estimate and 64 is 9,356 below it, so ``CONTEXTS`` stays at
128, its planned value, and the retry depth is four contexts per die. A value
of 96 also elaborates, but it was not synthesized, since it lies further from
the estimate than 128. After the scan swap the placed partition has 22,850
cells and 4,080 taps (run part-outline-53).

Neither count was padded or cut: the RTL is the same in both runs but for the
parameter.
