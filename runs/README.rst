Runs
====

Each row is a run that decided something. Timing is setup at SS with 5% OCV,
30 ps of setup uncertainty, scan flops and clock gates in, and ideal clocks
before the tree. Hold is the worst hold slack of the same run. Overflow is the
global-route overflow, where global routing ran.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `pme_slice synthesis <pme_slice_synth.rst>`_
     - pme_slice
     - synthesis
     -
     -
     -
     -
     -
     - 46,409 cells at LAGS = 6, 37,424 at LAGS = 4
   * - `pme_slice place 1 <pme_slice_place.rst>`_
     - pme_slice
     - detailed placement
     - -67.0
     - -2,844
     -
     - 1,997
     -
     - 187.5 x 125.6 um (LAGS = 6)
   * - `pme_slice place 3 <pme_slice_place.rst>`_
     - pme_slice
     - detailed placement
     - -25.2
     - -133.9
     - 11.9
     - 0
     -
     - 177.6 x 119.1 um, 51.2%
   * - `pme_slice run 4 <pme_slice_route.rst>`_
     - pme_slice
     - clock tree, trial global route
     - -12.5 placed, 0 after the tree
     - -36.5 placed, 0 after the tree
     - 9.2
     - 11,459 (trial)
     -
     - 52%
   * - `pme_slice run 5 <pme_slice_route.rst>`_
     - pme_slice
     - global route (failed)
     - 0 after the tree
     - 0 after the tree
     - 9.6
     - 399
     -
     - 52%
   * - `pme_slice run 8 <pme_slice_route.rst>`_
     - pme_slice
     - global route, stopped in hold repair
     - 0.1
     - 0
     - -107.7
     - 0
     -
     - 53%
   * - `pme_slice run 9 <pme_slice_route.rst>`_
     - pme_slice
     - detailed route, stopped after its first pass
     - -88.5
     - -3,892
     - -106.7
     - 0
     - 17,835 after the first pass
     - 52%
   * - `pme_top place 4 <pme_top_place.rst>`_
     - pme_top
     - detailed placement (54 cells not legal)
     - -1,232
     - -1,040,000
     - 1.2
     - 112,348 (trial)
     -
     - 792.2 x 254.6 um
   * - `pme_top place 5 <pme_top_place.rst>`_
     - pme_top
     - detailed placement (4 cells not legal)
     - -1,093.5
     - -189,646
     - 2.4
     -
     -
     - 808.2 x 254.6 um
   * - `pme_slice run 10 <pme_slice_route.rst>`_
     - pme_slice
     - GDS and whole sign-off run
     - -34.7 routed, -5.3 after the ECO
     - -234.6 routed, -5.3 after the ECO
     - -0.7 routed, met after the ECO
     - 0
     - 0 after routing; sign-off DRC passed
     - 177.6 x 119.1 um, 52.6%, 39,400 cells
   * - `pme_top run 6 <pme_top_route.rst>`_
     - pme_top
     - detailed placement (legal)
     - +53.0 before legalization, -128.7 after
     - -3,498 after legalization
     -
     -
     -
     - 808.2 x 254.6 um
   * - `pme_top run 7 <pme_top_route.rst>`_
     - pme_top
     - global route, stopped with overflow (25% reserve)
     -
     -
     - 8,895 hold buffers in the tree stage
     - 158 tiles after 15 extra rounds
     -
     - 808.2 x 254.6 um
   * - `pme_top run 8 <pme_top_route.rst>`_
     - pme_top
     - global route; detailed route in its first pass
     - -513.0 after the tree, -156.9 after repair at global route
     - -43,562 after the tree, -1,414 after repair
     - 1,040 endpoints failing after 10,053 hold buffers; 1,812 at global route
     - 0 (10% reserve)
     -
     - 808.2 x 254.6 um, 50,567 cells
   * - `pme_slice run 11 <pme_slice_route.rst>`_
     - pme_slice
     - detailed route, stopped with one violation
     - -10.4 at global route
     - -16.3 at global route
     - met at global route
     - 0
     - 1 (stopped)
     - rebuilt from commit e0f8100
   * - `pme_slice run 10, second ECO <pme_slice_route.rst>`_
     - pme_slice
     - GDS and whole sign-off run, recorded
     - +5.3
     - 0
     - -1.4 (one SRAM write enable)
     - 0
     - 0 after routing the patch; sign-off DRC passed
     - 177.6 x 119.1 um, 89 slew pins over at SS, drop 0.86%
   * - `pme_slice run 12 <pme_slice_route.rst>`_
     - pme_slice
     - detailed route to pass 15; ECO in detailed routing when the pass ended
     - -10.4 at global route, -2.3 routed (flow's final report)
     - -16.3 at global route, -4.2 routed
     - met at global route and routed
     - 0
     - 1 short after pass 15
     - rebuilt from commit e0f8100 on a new machine
   * - `pme_top run 10 <pme_top_route.rst>`_
     - pme_top
     - detailed route (one pass), fill, final report; GDS merge waiting for the slice
     - -513.0 after the tree, -462.3 at global route, -358.6 routed (flow's final report)
     - -43,562 after the tree, -123,711 at global route, -143,503 routed
     - -181.7 at global route; 1,365 endpoints failing routed
     - 0 (10% reserve, 14 extra rounds)
     - 61,808 after the one pass
     - 808.2 x 254.6 um, on slice run 10's views
   * - `pme_slice runs 13 and 14 <pme_slice_route.rst>`_
     - pme_slice
     - GDS and views after the ECO; run 14's sign-off run stopped before DRC
     - -10.4 at global route, -5.0 routed, +9.4 after the ECO
     - 0 after the ECO
     - -1.7 at FF in sign-off (7 SRAM pins)
     - 0
     - 12,674 after the first pass, 0 after the route and the ECO
     - pins fixed from the pin table; run 14 repeated run 13 exactly
   * - `pme_slice run 15 <pme_slice_route.rst>`_
     - pme_slice
     - GDS and whole sign-off run, recorded
     - +9.7
     - 0
     - -1.5 at FF (11 SRAM pins)
     - 0
     - 0 after the ECO; sign-off DRC, LVS and routing passed
     - 58 hold buffers at SRAM inputs; no slew pin over; drop 0.68%
   * - `pme_slice run 16 <pme_slice_route.rst>`_
     - pme_slice
     - GDS and whole sign-off run, recorded
     - +9.7
     - 0
     - -0.8 at FF (one scan input)
     - 0
     - 0 after the ECO; sign-off DRC, LVS and routing passed
     - 69 hold buffers at SRAM inputs in two rounds
   * - `pme_slice run 17 <pme_slice_route.rst>`_
     - pme_slice
     - GDS, views and whole sign-off run, recorded: SIGNOFF PASS
     - +9.9
     - 0
     - +4.4 at FF
     - 0
     - 0 after the ECO; sign-off DRC, LVS and routing passed
     - 71 hold buffers (69 SRAM pins, 2 scan inputs); drop 0.68%; views/ from this run
   * - `pme_slice run 18 <pme_slice_route.rst>`_
     - pme_slice
     - global route (failed), repaired RTL
     - met at placement
     -
     -
     - 2,047 (over the fourth SRAM)
     -
     - placement density 0.60
   * - `pme_slice run 19 <pme_slice_route.rst>`_
     - pme_slice
     - detailed route, final, ECO and abstract stages, repaired RTL
     - -24.8 routed, 0.0 in the ECO's own session
     - -112.6 routed
     - -4.8 routed, -0.6 in the ECO's own session
     - 0
     - router: 14,284 after pass 0, 103 after pass 14, in the second channel's mouth; ECO route 2,415, 108 after its 15 passes
     - placement density 0.55
   * - `pme_slice run 20 <pme_slice_route.rst>`_
     - pme_slice
     - global route (failed), repaired RTL
     -
     -
     -
     - 1,957 (over the fourth SRAM)
     -
     - as run 19 with a soft blockage below each channel mouth (not kept)
   * - `pme_slice run 21 <pme_slice_route.rst>`_
     - pme_slice
     - routed, ECO, abstract, whole sign-off run; repaired RTL
     - -14.8 at global route, -27.8 routed, +7.8 at sign-off
     - -215.2 routed
     - +5.0 routed, +4.0 at sign-off (FF)
     - 0
     - router: 13,770 after pass 0, none after pass 7; third ECO route none after its pass 5; whole sign-off run SIGNOFF PASS
     - SRAM channels 18 um (from 15), placement density 0.55
   * - `pme_top run 11 <pme_top_route.rst>`_
     - pme_top
     - global route, stopped in the setup repair after it
     - -135.3 register to register after the tree, -532.1 at global route after the balance, -483.6 after 50 minutes of repair
     - -361,489 at global route after the balance
     - hold repair in the tree stage stopped at -104.0 (195 buffers)
     - 0 (10% reserve, 20 extra rounds)
     -
     - 808.2 x 254.6 um, on slice run 13's views
   * - `pme_top run 12 <pme_top_route.rst>`_
     - pme_top
     - one pass of detailed routing, GDS with slice run 17, whole sign-off run (DRC unfinished)
     - -485.4 at SS in sign-off (1,659 endpoints)
     - -379,600
     - -351.4 at SS, -348.0 at FF
     - 0 (10% reserve, 20 extra rounds)
     - 59,064 after the one pass; LVS 2,043 shorts; routing 39 of 42 rule items failed
     - 808.2 x 254.6 um, on slice run 13's views, merged with slice run 17
   * - `pme_top run 13 <pme_top_route.rst>`_
     - pme_top
     - tree stage; global route stopped (EST-0104 in the repair after the balance)
     - -140.1 after the balance, -6.7 after repair (placement parasitics)
     -
     - met after the tree stage's repair (1,810 buffers)
     - 77 tiles after 20 extra rounds, 30 rounds used
     -
     - 824.2 x 254.6 um, west strip 56 um, clock plan; slice run 17's views
   * - `pme_top run 14 <pme_top_route.rst>`_
     - pme_top
     - tree stage; global route with no overflow, stopped in the repair after the balance (DPL-0036)
     - -200.3 after the balance, -59.8 after repair (placement parasitics)
     -
     - met after the tree stage's repair (3,079 buffers)
     - 0 (30 rounds, 9 min 46 s)
     -
     - 824.2 x 254.6 um, bus lanes (610 nets, 1,953 repeaters); slice run 17's views
   * - `pme_top run 15 <pme_top_route.rst>`_
     - pme_top
     - global route (no overflow, 3 min); detailed route stopped at half its first pass
     - -35.9 after the tree stage's repair, -98.7 on the global routes after repair
     -
     - met after the global-route repair (276 buffers)
     - 0 (6 rounds)
     -
     - 824.2 x 254.6 um, lanes on gcell rows (609 nets, 1,643 repeaters); slice run 17's views
   * - `pme_top run 16 <pme_top_route.rst>`_
     - pme_top
     - global route (no overflow)
     - -31.9 after the tree stage's repair, -26.6 on the global routes after repair
     - -144.4
     - +8.5 on the global routes
     - 0 (7 rounds)
     -
     - as run 15, lane nets untouched by the repairs, BUFx12f repeaters
   * - `pme_top run 17 <pme_top_route.rst>`_
     - pme_top
     - tree stage; global-route stage cut by the end of the session
     - -35.9 after the tree stage's repair
     -
     - met after the tree stage's repair (2,976 buffers)
     -
     -
     - as run 16, drop repeaters, no lane within 13 um of its row's outer edge
   * - `pme_top run 18 <pme_top_route.rst>`_
     - pme_top
     - global route (no overflow); detailed route stopped in pass 3
     - -35.9 after the tree stage's repair, -12.9 on the global routes after repair
     - -84.9
     - +4.9 on the global routes
     - 0 (13 rounds)
     - router: 63,543 after pass 0, 27,530 after pass 2
     - as run 17, lane runs and nets of 60 um or more routed in the clock layers
   * - `pme_top run 19 <pme_top_route.rst>`_
     - pme_top
     - global route (no overflow); detailed route stopped after pass 0
     - -53.4 after the tree stage's repair, -20.5 on the global routes after repair
     - -190.5
     - +8.3 on the global routes
     - 0 (18 rounds)
     - router: 69,830 after pass 0
     - as run 18, one site of padding in every legalization
   * - `pme_top run 21 <pme_top_route.rst>`_
     - pme_top
     - global route (no overflow); detailed route stopped in pass 10
     - -61.3 after the tree stage's repair, +6.3 on the global routes after repair
     - 0
     - +9.5 on the global routes
     - 0 (8 rounds)
     - router: 26,259 after pass 0, 976 after pass 3, 41 after pass 9
     - as run 18, the west strip's cells spread over its height by one affine map, 30% reserve on M2 and M3 over the strip
   * - `pme_top run 22 <pme_top_route.rst>`_
     - pme_top
     - global route (no overflow)
     - -61.3 after the tree stage's repair, +3.1 on the global routes after repair
     - 0
     - +10.0 on the global routes
     - 0 (5 rounds)
     -
     - as run 21 without the reserve over the strip (scratch checkout)
   * - `pme_top run 23 <pme_top_route.rst>`_
     - pme_top
     - detailed route to zero router violations (14 passes), final stage, ECO stage
     - -108.6 after the tree stage's repair, -12.6 on the global routes after repair, -52.9 routed (sign-off slack check before the ECO), -0.13 in the ECO's own session after its swaps
     - -18.0 on the global routes, -466.4 routed
     - +9.9 on the global routes; -69.4 at FF routed (415 endpoints, aclk register file to the clk arbiter)
     - 0 (6 rounds)
     - router: 23,014 after pass 0, 524 after pass 3, 0 after pass 13; routing and clocks checks pass before the ECO
     - as run 21, the strip's cells spread to an even cell area per unit of height
   * - `pme_top run 24 <pme_top_route.rst>`_
     - pme_top
     - tree stage (stopped in its global-route stage)
     -
     -
     -
     -
     -
     - as run 23 with aclk led along clk's trunk and branches (commit 1165de0, reverted)
   * - `pme_top run 25 <pme_top_route.rst>`_
     - pme_top
     - global route, and one detailed-route pass for the clock study, repaired RTL on slice run 17's views
     - -3.05 on the global routes after repair
     - -9.6 on the global routes
     - +9.7 on the global routes
     - 0
     - 26,055 after the one pass
     - 824.2 x 254.6 um; bus lanes with the shortest nets left in the channel beyond a row's slots (623 nets, 1,954 repeaters); grid estimate with the slices' power
   * - `pme_top run 26 <pme_top_route.rst>`_
     - pme_top
     - global route, detailed route stopped in its second pass; repaired RTL on slice run 19's views, not a sign-off candidate
     - -201.4 after the tree, +0.06 after its repair; +1.5 on the global routes after repair
     - 0 on the global routes
     - +10.0 on the global routes
     - 0
     - 25,876 after pass 0
     - setup repairs by sizing, threshold voltage and pin swaps only (ODB-0373 at a lane stop otherwise)
   * - `pme_top run 27 <pme_top_route.rst>`_
     - pme_top
     - tree stage, three placements; repaired RTL on slice run 21's views
     - -432.1, -413.3 and -545.0 (stopped) after the tree stage's repair
     -
     -
     -
     -
     - placer buffers inside modules gave lanes to module nets (fixed: none kept); the arbiter's copy enables buffered as chains of 30 stages (open)
   * - `pme_top run 28 <pme_top_route.rst>`_
     - pme_top
     - routed and final stage; ECO stage stopped in its route (DRT-1231); repaired RTL on slice run 21's views
     - -35.3 on the global routes after repair; -138.3 at sign-off (final stage, signoff run --only slack)
     - -255.8 on the global routes; -3,597 at sign-off
     - -44.7 at FF at sign-off (+3.4 on the global routes)
     - 0
     - 0 after seven passes
     - IR with the slices' current 2.80% on each rail (open); slew 120 pins over at SS (open); clocks pass
   * - `pme_top run 29 <pme_top_route.rst>`_
     - pme_top
     - routed and final stage from run 28's placement (aclk groups 35 ps late, global-route repair with buffers); ECO stage not finished
     - -14.6 on the global routes after repair; -146.6 at sign-off (final stage, signoff run --only slack)
     - -52.8 on the global routes; -2,628 at sign-off
     - -38.4 at FF at sign-off (+10.0 on the global routes)
     - 0
     - 0 after seven passes
     - routing, LVS, placement, grid, macros, clocks pass; slew 125 pins over at SS (open); run 28: DRC pass, IR 0.62% by the own check (2.80% by the sign-off's, tool: row)
   * - `pme_top run 30 <pme_top_route.rst>`_
     - pme_top
     - laid out again from synthesis; global route with calibrated capacitance and resistance-aware layers; routed and final stage; ECO stage stopped in its route
     - -105.5 on the global routes (calibrated estimate); -22.0 at sign-off (final stage, signoff run --only slack)
     - -421.2 on the global routes; -148.3 at sign-off
     - -28.9 at FF, -33.9 at SS (port-fed ingress inputs) at sign-off (+10.0 on the global routes)
     - 0
     - 0 after seven passes
     - routing, LVS, placement, grid, macros, clocks pass; no pin over the slew limit; IR 0.61% by the own check (2.80% by the sign-off's, tool: row); DRC stopped unfinished
   * - `pme_top run 30, ECO and threshold-voltage round <pme_top_route.rst>`_
     - pme_top
     - ECO stage (gated-clock delay at the program registers, 1,863 hold buffers, 1,365 nets routed again) and eco_vt (Vt swaps only, no route); the top's final layout
     - +5.4 before the ECO's route (own reading); -10.4 at sign-off after it; +3.5 at sign-off after eco_vt (whole signoff run)
     - 0 after eco_vt
     - +1.3 at FF at sign-off after eco_vt (-1.6 after the ECO)
     - 0
     - 0 after seven passes of the ECO's route
     - whole signoff run SIGNOFF OPEN, open on ir only (2.80% by the sign-off's check, tool: row; 0.61% by the own check); DRC, LVS, routing, clocks, power (307.5 mW) and every function and logic group pass; own flat timing misses aclk hold at FF by 3.2 ps on 2 endpoints
