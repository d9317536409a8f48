pme_slice placement
===================

Run 1 placed the slice at ``LAGS`` = 6 on a 187.5 x 125.6 um outline with the
SRAM row centred on the north edge. Timing missed by 67 ps over 151 endpoints,
and a trial global route overflowed 1,997 times, 1,280 of them over the
west-most SRAM and 84 in the west channel. Logic placed in the strip west of
the SRAM row could reach the channel between the first pair only across a macro,
on M5 alone.

Run 3 had ``LAGS`` = 4 and the SRAM row flush with the west core edge, so no
logic lies west of it. ``scan_en`` and ``test_mode`` lost their input budget in
``func``, where sign-off holds them by case analysis. Both the RTL and the
floorplan changed between the runs, so the gain cannot be split between them.

::

    wns max -25.18
    tns max -133.90
    violating endpoints: 16
    u_correlator/g_lag[2].u_lag/product_is[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  964.00  989.18  -25.18 (VIOLATED)
    u_buffer/length[2][9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  958.11  980.16  -22.05 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - WNS
     - -67.0 ps
     - -25.2 ps
   * - TNS
     - -2,844 ps
     - -133.9 ps
   * - violating endpoints
     - 151
     - 16
   * - global-route overflow
     - 1,997
     - 0
   * - utilization
     -
     - 51.2%

The worst paths left are in the RTL. The shared ``data_i`` and ``data_q``
registers of the correlator drive the four 9 x 10 multipliers of every lag
(23 to 24 cell levels). The shared exponent drives a 27-bit shift and a 40-bit
add (19 to 24 levels). The decode of a window command in the job channel fans
out to 65 loads ahead of the window table's length update. All three are within
the placement target of -51 ps and are left for the clock-tree stage to judge.

Not run here: clock tree, routing, and any IR-drop analysis of the 5.4 um strap
pitch.

.. image:: pme_slice_place_3.png
