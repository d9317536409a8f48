pme_slice synthesis and the choice of LAGS
==========================================

The first synthesis of the whole slice ran at the planned ``LAGS`` = 6 with the
flow's settings (Yosys through ORFS, ``SYNTH_ARGS = -noabc``, empty adder map,
hierarchy kept). It gave 46,409 cells against the planned 24,000. Each lag came
to about 4,700 cells with its sine table, against the planned 2,800. The four
9 x 10 multipliers of a lag, mapped as gates without ABC, take most of them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, LAGS = 6
     - cells, LAGS = 4
     - plan
   * - capture compressor
     - 2,325
     - 2,325
     - 1,500
   * - buffer manager (without compressor)
     - 5,588
     - 5,715
     - 2,500
   * - replay sequencer
     - 1,715
     - 1,735
     - 900
   * - descrambler
     - 1,645
     - 1,646
     - 1,600
   * - job channel
     - 1,367
     - 2,002
     -
   * - correlator control and clock gates
     - 945
     - 1,016
     -
   * - lags with their tables
     - 28,516
     - 18,866
     -
   * - power unit
     - 4,487
     - 4,042
     -
   * - correlator bank in all
     - 33,948
     - 23,924
     - 17,000 at L = 6
   * - slice
     - 46,409
     - 37,424
     - 24,000

``LAGS`` was then set to 4, the smallest accepted value, because it brings the
slice nearest the planned 24,000. The slice is still about 56% over the plan.
The job-channel count grew between the two runs because a staging register for
a waiting PASS was added. Nothing was padded or cut to reach a size.

The locked planned size of the slice is 48,000 cells, twice the estimate of the
requirements, so the size check cannot tell a slice of 24,000 from one of
48,000. This is listed as an open item.
