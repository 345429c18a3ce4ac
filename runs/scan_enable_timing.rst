Scan enable timing
==================

Both modes held ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in
``shift``. Its paths from the port through its buffer tree to every SE pin
and every clock gate's test enable were therefore timed in neither mode, and
a missing or broken tree could pass sign-off. Runs part-leaf and top-leaf
time it in ``shift``. They were built by ``make`` from the files of commit
596169b (top grid as of 0f31003) and signed off as whole recorded runs on
the build of commit 0f31003.

Constraints
-----------

``func`` keeps ``scan_en`` at 0. In ``shift`` it is an input of the 10 ns
test clock, counted from the mean register arrival like every other port:

.. list-table::
   :header-rows: 1

   * - level
     - input delay, max and min
     - reason
   * - ``twill_rdu``
     - 5.0 and 0 ns
     - the chip takes half the test period to bring it to the pin
   * - ``rdu_part``
     - 6.0 and 0 ns
     - the top takes 60% of the period to the partition pin, as on the
       other spine-side inputs

The same budgets stand under ``[[timing.port]]`` in ``signoff/*.toml``, which
the command's ``sdc`` check asks for. The timing views of both levels are
written with ``scan_en`` free, so that they carry its setup and hold arcs
for the shift mode of the level above. The ``func`` constraints also give
the minimum delay of 0 ns, which the layout flow sees when it frees the port
for its buffer tree and hold repair.

First run
---------

The first sign-off run of the partition with these constraints (a layout
that was not kept) failed on the port itself:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  fail hold/shift/FF: -0.034481 ns (at least 0), scan_en to u_ingress.write_data[15]$_DFF_P_/SE; 2 of 20112 endpoints miss
  fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 6] ns against the mean clock arrival at SS)

The flow's port buffering skips an input under case analysis, and its hold
repair could not see the path. The partition now frees ``scan_en`` for port
buffering and repair in the clock tree and global route stages
(``repair_free_inputs``), as the top already did, and the budgets went into
the sign-off configuration.

Results
-------

.. list-table:: Worst ``scan_en`` paths in shift (whole sign-off runs, and flat timing)
   :header-rows: 1

   * - figure
     - part-leaf
     - top-leaf
     - flat, both levels
   * - setup slack at SS
     - +2.659 ns, into ``u_formatter.g_channel[0].output_command[21]`` SE
     - +2.367 ns, into ``u_part5``
     - +2.341 ns, into the same flop of ``u_part5``
   * - delay from the pin to the SE pin at SS
     - 1.20 ns, 13 buffers
     - 1.23 ns to the ``scan_en`` pin of ``u_part5``, 21 buffers (see below)
     - 2.47 ns from the block pin, 22 buffers in the spine and 13 in the
       partition
   * - largest slew on the path at SS
     - 118 ps
     - 64.5 ps (see below)
     -
   * - hold at FF, worst of the mode
     - +10.3 ps (a channel input, as in ``func``)
     - +8.0 ps (an SI pin, as in ``func``)
     - +13.5 ps (an SI pin)

The tree reaches 6,393 SE pins and 148 clock gates in a partition through
301 buffers, and 5,214 SE pins, 42 clock gates and the eight partition pins
at the top through 731. Slew, capacitance and fanout pass in both modes at
both levels (sign-off ``electrical``).

The top's delay and slew were not read in the recorded run of top-leaf. They
were read later from the worst ``shift`` setup path at SS of the top's
sign-off run within ``make signoff`` in a clean clone of commit 744e9f5,
which rebuilt the same layout (setup +2.3669 ns, as recorded): the port's
input delay ends at 5.4762 ns, and the path reaches ``u_part5/scan_en`` at
6.7060 ns through 21 buffers, the largest slew on it 64.5 ps. The view's
setup time at that pin, 1.160 ns, holds the partition's own tree.
