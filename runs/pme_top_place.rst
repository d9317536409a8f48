pme_top placement
=================

The top was placed on the slice's placed abstract (177.6 x 119.1 um, timing
views written from the placed slice, so every slice arc is an estimate).

Runs 1 to 4 had the first RTL (38,413 cells at synthesis) and a west strip of
24 um. The global placer left 11,000 to 12,000 cells over the slices, and
legalizing them up to 99 um away pushed WNS to -3.0 ns. Fences for the stations
and the combiners brought the combiners' cells over the slices from 6,000 to 64.
The routability mode of the placer inflated the cells by 68% and diverged
(GPL-0307), so it is off. Run 4 still could not legalize 54 cells (DPL-0036).
On its nearly legal database setup missed by 1,232 ps, and a trial global route
overflowed in 112,348 tiles, mostly in the east strip.

::

    u_peaks/u_report   -1,232 ps  about 40 levels (4-input 46-bit sum, three compares, insertion)
    window state/base/count      -480 to -1,093 ps, 25 to 31 levels, from register-file flops
    arbiter phase/pass_number    about -720 ps, 31 levels
    AXI read data                -465 ps, one read multiplexer over about 2,000 bits

The RTL was then pipelined (combiner sum and peak in two stages, held data
registered on ``clk``, a registered arbiter scan, channel holding registers, a
two-stage AXI read, and ``rpt_ready`` into the output enable only), which took
the synthesized slack without wires from -135 ps to +306 ps and the count to
36,027 cells. The west strip was widened to 40 um, because the west units take
about 4,000 um2.

Run 5 has both changes. After global placement and the resizer, before
legalization:

::

    worst slack max -620.8
    tns max -52037.3
    worst slack min 2.4
    carrier[0].u_window/window_damaged[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  949.5 1570.2 -620.8 (VIOLATED)

The worst path starts at ``u_window/word_address`` and spends about 400 ps in a
chain of five ``BUFx6f`` placed by the resizer before 20 levels of the drop
check against the held windows. The window unit's cells are spread between the
west strip and the stations, so its own paths cross the die.

Detailed placement, with a displacement limit of 120 x 60 um, ran for 50
minutes and left 4 of 33,782 cells unplaced, all in combiner 0's fence:

::

    Total Placement Failures:          4
    [INFO DPL-0035]  east\[0\].u_combiner/place17303
    [ERROR DPL-0036] Detailed placement failed.

On that nearly legal database setup misses by 1,093.5 ps (TNS -189.6 ns),
because legalization moved cells that global placement had left over the
slices up to the displacement limit away from their drivers:

::

    carrier[0].u_channel/command_slot[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  948.5 2041.9 -1093.5 (VIOLATED)
    u_finished_transfer/held[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  949.9 1976.1 -1026.2 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5 (before legalization)
   * - cells at synthesis
     - 38,413
     - 36,027
   * - outline
     - 792.2 x 254.6 um
     - 808.2 x 254.6 um
   * - WNS before legalization
     -
     - -621 ps
   * - WNS after legalization
     - -1,232 ps
     - -1,093 ps
   * - TNS after legalization
     - -1,040 ns
     - -189.6 ns
   * - unplaced cells
     - 54
     - 4

Next, to reach the placement target of -51 ps: placement blockages over the
slices, so that global placement leaves no cell there and legalization moves
nothing far, fences for the window units next to their carrier's gate
registers, and a register between the drop check's address compare and the
damaged flag.

.. image:: pme_top_place_5.png
