Gerlach-PME specification
=========================

Gerlach-PME is the positioning measurement engine of an NR handset modem. It
captures PRS resource elements (REs) from the OFDM demodulator during
measurement gaps and processing windows, stores them compressed, and replays
them through delay-search correlators. Each correlator reports the power of a
set of delay hypotheses (lags), and the engine reports the largest peaks of
every job to the positioning DSP.

The engine is built in ASAP7 at 983.04 MHz (period 1017.25 ps), eight times the
122.88 MHz sample rate. It is one top level, ``pme_top``, that holds eight
copies of one hardened partition, ``pme_slice``. A slice serves one receive
antenna of one carrier (four antennas by two carriers). Ports, formats and
registers are given in the interface manual.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - planned cells
   * - ``pme_slice``
     - capture compressor, buffer manager with four 256 x 128 SRAMs, replay
       sequencer, descrambler, correlator bank of ``LAGS`` lags and its power
       unit
     - 24,000
   * - ``pme_top``
     - ingress registers and window gate, two window schedulers, job arbiter,
       two antenna combiners, report egress, AXI4-Lite slave and register file,
       bus stations, reset synchronizers, eight slices
     - 22,500 of its own

Slices ``u_slice_0`` to ``u_slice_7`` are numbered 4c + a for carrier c and
antenna a, and slice k is fed by ingress lane k.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1017.25 ps
     - every slice and all top logic except the AXI slave
   * - ``aclk``
     - 2034.5 ps
     - AXI4-Lite slave and register file

``aclk`` is divided by two from the source of ``clk`` outside the engine, so
its rising edges coincide with every other ``clk`` rising edge. Every path
between the two clocks is timed as a single-cycle path of 1017.25 ps, and no
path between them is a multicycle or false path. A transfer of an event between
them uses a request toggle and data that are held until the transfer is seen.

The modes are ``func`` (both clocks at speed) and ``shift`` (scan shift, both
clocks at 5 ns). Setup closes at SS (0.63 V, 100 C) with 5% on-chip variation
and 30 ps of setup uncertainty, hold at SS and FF with 8 ps. The SRAM has a
typical timing view only, so its arcs take a 10% derate, and every figure that
rests on it is an estimate.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - behaviour
   * - ``rst_n``
     - asserted asynchronously, released through a two-stage synchronizer,
       then pipelined to every slice so that all eight leave reset in the same
       cycle. Resets all ``clk`` logic. The register file keeps its programs.
   * - ``aresetn``
     - asserted asynchronously, released through its own synchronizer. Resets
       the AXI slave and the register file only.

Either reset clears both ends of every transfer between the domains, so
``rst_n`` is also synchronized into ``aclk`` and ``aresetn`` into ``clk`` for
that purpose alone. A transfer in flight when a reset is asserted is dropped.

While either reset is asserted, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low, so the AXI slave takes no access. A write taken
before ``rst_n`` is asserted is still applied and answered. Its clears of
JOB_DONE, JOB_LOST and EVENTS take effect, and a job that it starts is dropped
by the reset and sets JOB_LOST.

While ``rst_n`` is asserted ``rpt_valid`` is low, ingress REs are ignored and
every slice holds ``job_ready`` and ``lag_valid`` low. After ``rst_n`` alone:

* every window is free and every job that was busy is dropped. Its JOB_BUSY bit
  clears and its JOB_LOST bit is set, and EVENTS[0] is set.
* the window and job programs, cell priorities and the hold bits keep their
  values. Arm requests are dropped.
* LANE_MISMATCH and DROPPED_WORDS are zero. The slot counts, symbol counts and
  core cycle count restart from zero.

While ``aresetn`` is asserted no window is armed, and the core goes on with the
jobs it has already issued. A job is issued when the arbiter copies its program
into the ``clk`` domain at its first pass, and the programs of the windows that
were opened were copied at OPEN. A job that has not been issued is dropped in
every cycle of ``aresetn``, also when its start arrives during it, and a job is
issued only outside ``aresetn``. A job therefore either runs all its passes to
its report, which leaves on ``rpt_*`` as usual, or is dropped entirely.

A job is issued 28 ``clk`` cycles after the handshake of its JOB_START at the
earliest, so ``aresetn`` asserted before then drops it. A later ``aresetn``
can drop the job or let it run, because the moment of issue is not visible at
the ports. The job is issued after exactly 28 cycles when its window is
opening, capturing or closed, its carrier has no current job and no other job
is pending. A choice among other jobs that is under way when the start arrives
can delay the issue to 47 cycles. A job whose window is not open yet, or whose
carrier has jobs chosen before it, waits for them.

After ``aresetn`` alone:

* the programs, the hold bits, JOB_DONE, JOB_LOST and EVENTS read zero.
  LANE_MISMATCH and DROPPED_WORDS are held at zero while ``aresetn`` is
  asserted and count from its release.
* JOB_BUSY shows every job whose run the core still runs, until its report has
  been sent and its end has reached the register file (see Job arbiter), so it
  is not zero while such a run goes on. A JOB_START of such a job is ignored and
  sets EVENTS[2], as for any busy job. Its JOB_DONE bit is set if the run
  finishes after ``aresetn`` is released.
* jobs that were dropped count as finished for the release of their window.
  Windows that were armed but not yet opened are free. Windows that are open or
  closed stay held until their last job has finished, and are then released,
  because the hold bits are now clear. WIN_STATUS shows them as they are.

A slice receives ``rst_n`` as a synchronous reset on its own port, registers it
once and uses the registered value. Its cycle parity (used by the report rule
below) counts from the first cycle in which that register is high. All slices
have the same parity in every cycle.

Data flow
---------

Each lane carries one RE per cycle at most. The window gate of a carrier
decides which REs belong to the carrier's capture window and drives one
``cap_valid`` for all four slices of the carrier, so the four always store the
same REs at the same addresses. Each slice compresses its REs and writes them
into its buffer. The arbiter issues passes over a window to the carrier's four
slices in the same cycle. Each slice replays the stored REs, descrambles them
with the PRS sequence and correlates them against ``LAGS`` delay hypotheses,
then sends one lag-power beat per lag. The carrier's combiner adds the four
antennas' powers, keeps the three largest peaks of the job, and the report
egress sends the report.

Ingress and window gate
-----------------------

Every west input is registered at the pin. The gate of carrier c works on the
registered inputs. A cycle in which at least one of the carrier's four lane
valids is high is an RE cycle of the carrier.

The carrier's slot count (16 bits) increments in every RE cycle with
``ing_slot[c]``. Its symbol count (4 bits) is set to zero by ``ing_slot[c]``
and otherwise increments in every RE cycle with ``ing_sym_start[c]``. The
counts of an RE include its own strobes, so the RE with ``ing_slot[c]`` has
symbol count 0, and the first slot after ``rst_n`` has slot count 1. The core
cycle count (23 bits) increments every cycle from the release of ``rst_n``.

A window opens at the RE cycle with ``ing_sym_start[c]`` whose symbol count is
the window's first symbol, while ``ing_gap[c]`` is high, once its OPEN command
has been accepted by all four slices. That RE is the window's first. The window
stays open for its programmed number of symbols, counted by
``ing_sym_start[c]``, and closes before the RE that starts the next symbol
after them. It also closes in the first cycle with ``ing_gap[c]`` low. A
window of zero symbols opens at the first RE of its first symbol and closes at
once, with an RE count of zero.

Symbol i of the window (i = 0 for the first) has the comb RE offset
``koff(i) = (comb offset + k'(i)) mod comb``, with ``k'(i)`` from the pattern
(0, 1) for comb 2 and (0, 2, 1, 3) for comb 4, taken at index i mod comb. An RE
of symbol i is captured when all four lane valids are high, its RE index lies
in the window's PRB range (first PRB x 12 up to, not including, (first PRB +
PRB count) x 12), and the RE index mod comb equals ``koff(i)``. Combs 6 and 12
are not supported.

An RE cycle inside an open window in which the carrier's lane valids differ is
counted in LANE_MISMATCH and marks the window damaged. Nothing of that cycle is
captured.

The time stamp of a window is taken at its first RE: slot count, symbol count,
the RE index and the core cycle count. That core cycle count is the number of
``clk`` edges from the first edge at which ``rst_n`` is high to the edge that
takes the RE into the pin register, less one. The reset synchronizer can take
the release of ``rst_n`` one edge late, which makes the count one less.

A captured RE reaches the capture register of every slice exactly four
``clk`` edges after it was presented at the west pins: pin register, gate
register, station beside the slice, capture register.

Window scheduler
----------------

Each carrier has four windows. A window is free, armed, opening, capturing or
closed, and is held from its OPEN command to its RELEASE command.

* A write of 1 to WIN_CONTROL arm arms a free window. The arm reaches the
  scheduler 8 ``clk`` cycles after the handshake of the write and is ignored if
  the window is not free by then.
* While ``ing_gap[c]`` is high and no window of the carrier is opening or
  capturing, the scheduler takes the lowest armed window, copies its program
  into the ``clk`` domain, and sends OPEN with the carrier's write pointer as
  base. The window is then opening.
* The window captures as the gate rules above say, and then is closed. Two
  cycles after its last RE left the gate, so that a word dropped at the flush
  can still mark it damaged, the scheduler sends CLOSE with the window's RE
  count and its damaged flag.
* A closed window whose hold bit is clear and on which no job is busy is
  released: the scheduler sends RELEASE and the window is free.

The scheduler issues one command at a time, CLOSE first, then RELEASE of the
lowest window, then OPEN, and a command waits until the job channel has room
after the beat sent before it. A window therefore opens at the first RE of its first symbol that is
taken into the pin register 14 or more ``clk`` cycles after the handshake of
its arm write, and 12 or more cycles after the RE, or the cycle with
``ing_gap[c]`` low, that closed the carrier's previous window. It never opens
at an earlier symbol. A PASS beat sent just before delays the OPEN by up to 2
cycles, and every other CLOSE or RELEASE that goes before it by 4 cycles.

A closed window on which no job is busy is free 4 cycles after the handshake of
the write that clears its hold bit, so an arm in the same write takes effect
unless another command goes first. A window whose hold bit is clear is free 3
cycles after the last beat of its last job's report is taken (see Job
arbiter). Each CLOSE or RELEASE of the carrier that goes first delays this by
up to 4 cycles, to at most 20 cycles after the handshake or 19 after the beat.

The scheduler keeps an exact mirror of the slices' write pointer and counts.
The RE count of a window stops at 8,192. A captured RE beyond that is not
passed on, and marks the window damaged. At CLOSE the pointer rounds up to the
next whole word, so the next window starts on a word boundary.

Job channel
-----------

Each carrier has one job channel to its four slices, through a station beside
each slice. A beat is sent only when all four stations can take it, so the
four slices always receive the same beat in the same cycle. The scheduler has
priority over the arbiter. Window commands never wait behind a pass, only for
the room taken by a beat already sent.

Job arbiter
-----------

A job is started by JOB_START and is then busy until its report has been sent
or a reset drops it. The report has been sent when its last beat is taken at
``rpt_*`` (``rpt_valid`` and ``rpt_ready`` high together), not when that beat
is loaded into the egress output register, and that ends the job in the
``clk`` domain. The end reaches the register file 10 or 11 ``clk`` cycles after
the beat and sets JOB_DONE, and JOB_BUSY clears one ``aclk`` cycle later. From
then a JOB_START of the job is taken, and one before is rejected. While the end
of the other carrier's job, whose last beat was taken in the 8 cycles before,
is still crossing, both come up to 8 cycles later, at most 18 and 20 cycles
after the beat. A job is lost if ``rst_n`` is asserted before its end has
reached the register file, so also when its last beat was taken up to 18
cycles before or still waits on ``rpt_data``. JOB_LOST is then set, and the run
does not set JOB_DONE.

A busy job that has not had a pass issued is pending.

Each carrier has a current job. When it has none, the arbiter chooses among
the pending jobs of the carrier whose window is opening, capturing or closed:
the highest cell priority (the priority of the job's cell in CELL_PRIORITY, a
larger value ranking higher) first, then the earliest deadline, then the lowest
job number. A deadline is compared with the carrier's slot count as a signed
16-bit difference. The choice is made over the jobs pending at its start and
takes at most 20 cycles.

At the first pass of the chosen job its program is copied into the ``clk``
domain. The arbiter then issues the job's passes one after another, each as a
PASS command, until all are issued, and only then chooses another job. At most
two passes of a carrier are outstanding: one issued pass is running in the
slices and one is queued. A pass is finished when the combiner receives its
last lag beat.

Pass p of a job (p = 0 to passes - 1) carries the job's fields with pass
number p, last pass set for p = passes - 1, parity equal to the carrier, and
phase base equal to (phase base + p x ``LAGS`` x phase step) mod 2^16.

Slice
-----

Capture compressor
~~~~~~~~~~~~~~~~~~

REs are grouped by four in capture order. For a group of REs with I and Q
values v (eight 16-bit values), the exponent e is the smallest value from 0 to
9 for which every ``v >>> e`` lies in -64 to 63. Each mantissa is
``v >>> e``, an arithmetic shift that rounds towards minus infinity. Two
groups make a word. The first RE of a window is RE 0 of a new word.

Buffer
~~~~~~

Four 256 x 128 single-port SRAMs hold 1,024 words (8,192 REs). The word
address is ten bits: bits 9 and 8 select the SRAM and bits 7 to 0 the row. The
buffer is a ring written in capture order, so a window occupies word addresses
base to base + length - 1 modulo 1,024.

Capture writes a whole word at a time through a write buffer. One SRAM access
is made per cycle over the four macros. A replay read goes first and a write
waits in the write buffer, which holds two words. Replay needs one word every
eight cycles and capture at most one, so the write buffer never overflows,
although both of its entries are used when a flush follows a completed word
while a read holds the port.

The slice keeps a table of four windows of its carrier with state, base,
length, the count of words committed to the SRAM and a damaged flag.

* OPEN sets the window capturing with the given base. Its count and damaged
  flag clear.
* CLOSE marks the window closed and sets its length to the RE count rounded up
  to whole words. It flushes the compressor and write buffer behind the last RE
  that reached the capture register before the CLOSE: a partly filled group is
  padded with zero REs and a partly filled word with zero groups, and the word
  is written. The CLOSE damaged bit marks the window damaged.
* RELEASE sets the window free. A word of the window still in the write buffer
  is written all the same, which is harmless because no other window owns it.

Ownership and drops. A word whose address lies inside another held window is
dropped: it is not written, the write pointer still advances, and the window
being captured is marked damaged. A window holds at most 8,192 REs, and an RE
beyond that is dropped and marks the window damaged.

Overtake. A replay read of word offset n of a capturing window waits until the
window's committed count exceeds n. After CLOSE a read below the window's
length still waits until the flush has committed that word, and a read at or
beyond the length does not wait, returns what the SRAM holds and marks the pass
incomplete. So a pass that reads a window as it is captured gives the same
result as a pass that starts after the flush, and no wait depends on a capture
that will never come, because every window is closed at its last symbol or at
the end of the gap.

Replay sequencer
~~~~~~~~~~~~~~~~

The slice holds a running and a queued pass. A PASS enters the queued slot,
and moves to the running slot when that is empty and the queued pass's first
descrambler state is ready, which takes 24 to 94 cycles after the pass was
queued. A PASS that finds the queued slot taken waits in a staging register,
and window commands behind it are still carried out. So when a job's second
pass follows its first at once, no command waits. Only the beats of a further
PASS, while one is staged, make ``job_ready`` fall, and the arbiter never
sends them because at most two passes are outstanding.

The two slots follow the loop-buffer scheme of "Design and Optimization of a
VLIW Loop Instruction Prefetch Structure", section 3.2. The running slot plays
the part of its ``looptime`` and ``lp_length`` registers and the queued slot that
of ``lp_time_reg`` and ``lp_length_reg``. A pass that ends with another queued
moves the queued one up (its TWO_2_ONE case), and a PASS that arrives in the
cycle in which the running pass ends is queued in that same cycle while the
queued pass moves up (its LOOP_CONFLICT2 case), so no pass is lost or delayed.

A pass reads REs base x 8 + RE offset + i (modulo 8,192) of its window for i = 0
to symbols x REs per symbol - 1, one RE per cycle, so passes chain without a
bubble. RE i belongs to symbol s = i div (REs per symbol) and is its RE number
n = i mod (REs per symbol).

Descrambler
~~~~~~~~~~~

The PRS sequence is the length-31 Gold sequence c(m) of TS 38.211 (Nc = 1600),
with ``c_init`` per symbol as for the PRS:

``c_init = (2^22 floor(id / 1024) + 2^10 (14 slot + l + 1)(2 (id mod 1024) + 1) + (id mod 1024)) mod 2^31``

where id is the PRS identity and l = first symbol + s. RE n of symbol s takes
the bits a = c(2(m0 + n)) and b = c(2(m0 + n) + 1), with m0 the first sequence
index. The generator jumps the two registers ahead by Nc + 2 m0 steps for each
symbol, a hardwired power of the state matrix at a time, while the previous
symbol is replayed. If a symbol has fewer REs than the jump takes cycles, the
pass waits at the symbol boundary.

Correlator bank
~~~~~~~~~~~~~~~

For RE n of symbol s, with mantissas mI and mQ and group exponent e, the
descrambled RE is ``dI = sa mI + sb mQ`` and ``dQ = sa mQ - sb mI`` with
``sa = 1 - 2a`` and ``sb = 1 - 2b``. Lag l (0 to ``LAGS`` - 1) has the phase
step ``theta(l) = (phase base + l x phase step) mod 2^16``, and the RE the phase
``phi = ((koff(q) + comb n) theta(l)) mod 2^16``, where q = symbol sequence + s
and koff is the comb offset of the window gate. With ``k = phi[15:6]``,
``C = COS(k)`` and ``S = SIN(k)``, the rotated RE is ``rI = dI C - dQ S`` and
``rQ = dI S + dQ C``, and the accumulators take ``accI += rI 2^e`` and
``accQ += rQ 2^e`` with no rounding. ``SIN(k) = round(511 sin(2 pi (k + 0.5) /
1024))`` and ``COS(k) = SIN((k + 256) mod 1024)``.

Each lag has its own clock gate, open while its accumulators work, and the
power unit has one.

At the end of a pass the accumulators are copied into the power unit's holding
registers and cleared, and the next pass accumulates from the following cycle.
If the holding registers still hold beats that have not left, the next pass
waits at its end with its sums in the accumulators until the last beat has
left, so results survive backpressure of any length.

The power of lag l is ``((accI >>> 16)^2 + (accQ >>> 16)^2) >> 4``. Its beat
carries the pass's job, pass number, last-pass flag and parity, the window's
damaged flag as it is at the end of the pass, and the incomplete flag of the
pass. Beats leave in lag order, at most one every two cycles, because the squarer
is shared by the in-phase and quadrature sums. The beat of the last lag is first presented
only in a cycle whose parity equals the carrier, so the lead beats of the two
carriers never meet at the egress.

Antenna combiner
----------------

The combiner of a carrier takes one beat from each of the four slices in the
same cycle. It adds the four powers and keeps ``(P0 + P1 + P2 + P3) >> 2`` as
the lag's combined power. It keeps the three largest combined powers of the
job with their lag identities. A new value ranks above an equal one that came
before it only when it is larger. Damaged and incomplete flags are ORed over
the job. At the last beat of the job's last pass it signals the pass finished
and hands the report to the egress.

Report egress
-------------

The egress chooses the next beat only when its output register frees, so a
waiting lead beat always goes before every continuation beat. A lead beat of
carrier 0 goes before one of carrier 1 when both wait. A beat on ``rpt_data``
stays until it is taken. A report's own beats go in
order: lead, time stamp, second peak, third peak. A carrier's combiner waits
with its next report until the egress has loaded the last beat of its previous
one into the output register.

Backpressure passes back without loss: the egress holds the combiner, the
combiner holds the stations, the stations hold ``lag_ready`` low, and a slice
holds its next pass at its end.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - path
     - registers
     - cycles
     - bound
   * - west pins to every slice's capture register
     - pin register, gate, station, capture
     - 4, equal for all slices
     - 5
   * - slice output register to ``rpt_data`` (west-most slice, ``rpt_ready``
       high)
     - station, combiner input, combiner sum, combiner peak, egress output
     - 5
     - 5

A pass of 6,552 REs (four comb-2 symbols of a 100 MHz carrier) takes 6,552
cycles of replay plus the pipeline fill and the lag beats, so consecutive
reports of one carrier whose jobs are each one such pass come at most 6,700
cycles apart.

Slice port budgets
------------------

Every slice input goes straight to a register and every output comes straight
from one. The station that drives an input or takes an output stands beside
the slice pin, so about 100 ps of the period serve the wire and buffers
outside and inside. Each side gets 500 ps, which leaves more than 400 ps for
the wire inside the slice after clock-to-output or before setup, so the same
budget holds in all eight placements.

Floorplan
---------

The outlines are derived from the first synthesis of each level.

The slice holds 37,420 standard cells at ``LAGS`` = 4. At 0.121 um2 a cell
after synthesis, 0.007 um2 for the scan flops and about 10% for the clock
tree and repair, they take 0.14 um2 each, 5,240 um2 in all. The four SRAMs
take 4 x 16.72 x 84.0 = 5,618 um2. At 53% utilization the core is 20,490 um2,
which at an aspect ratio of 1.5 gives a core of 175.4 x 116.9 um and, with a
1.08 um margin, an outline of 177.6 x 119.1 um.

The SRAMs stand against the north edge of the slice, flush with its west
edge, as two facing pairs, MY then R0, with an 18 um channel inside each pair
into which all SRAM pins open. The pairs span 2 x (2 x 16.72 + 18) = 102.9 um.
The buffer manager sits in the channels and below them, and the correlator bank
fills the south band and the east part of the slice, near the ``lag_*`` pins.
No logic lies west of the SRAM row, because a cell there could reach the first
channel only across a macro. The slice routes on M1 to M5. Its supply pins are
M5 straps at a 5.4 um pitch, so the top's via stacks can land on every strap.

The top places the slices in two rows of four, the upper row (carrier 0) in R0
and the lower row (carrier 1) mirrored about the X axis (MX), so that the pins
of every slice face the 12 um channel between the rows at the same x offsets.
The columns are 12 um apart. The west strip holds the ingress, the schedulers,
the arbiter and, at its north end, the AXI slave and register file. Its width
is 56 um. The top's first synthesis gave 38,413 cells (planned 22,500), of which
about 23,000 belong to the west units, about 4,000 um2, which a strip of 24 um
at 70% density could not take, so the strip was first made 40 um wide. On that
strip, top run 12's single detailed-routing pass left three quarters of its
markers there, where the register file and the arbiter put 46% of the area
under cells; at 56 um the same cell area takes 33%, and top run 13's cells
took 31.1% of the strip after its tree stage (counted by a one-off OpenROAD
script). The global placer packs every region to its one target density
(0.70), so those cells still filled only 120 um of the strip's 250 um height,
and top run 18's detailed route left 95% of its markers in that block, on M2
to M4. After global placement the strip's cells are therefore spread over its
height, in y only and in their order (``flow/pme_top/west_spread.tcl``), and
the global route keeps 30% of M2 and M3 in reserve over the strip (10%
elsewhere). In top run 21, with the cells spread by one affine map, the share
of the strip's occupied 4 um bins that are 90% or more covered fell from 37%
to 7%, setup on the global routes was met, and the router's violations after
its first pass fell from 63,543 to 26,259 and to 41 after its tenth; the last
ones lay where that map had held the outermost cells at the strip's north
end, so the cells are now spread to an even cell area per unit of height. The east strip of 22 um holds
the combiners and the report egress. With the slice outline above, the top is
824.2 um wide (4 x 177.6 + 3 x 12 + 56 + 22, with the columns on the M5 track
grid) and 2 x 119.1 + 12 plus margins = 254.6 um high, an aspect ratio of 3.24.
Top signals route on M1 to M7 and cross the slices on M6
and M7. M8 and M9 carry only the supply mesh.

The row channel's horizontal tracks (about 270 free on M2, which the channel's
own cells also use, 247 on M4 and 176 on M6) cannot take the long buses
between the strips and the stations: in top run 13's placement 540 to 606
nets crossed each column crossing inside the channel, and the global router
needed 30 rounds against overflow, in which it also rerouted the clock
distribution through detours (``runs/pme_top_capacity.rst``,
``runs/pme_top_clock_nets.rst``). The long buses therefore run in lanes over
the slice rows, where M6 has about 1,720 free horizontal tracks a row
(``flow/pme_top/bus_lanes.tcl``, after global placement): every net longer than
150 um whose pins between the strips all lie on one side of the channel (the
ingress lanes to the stations, the lag-power streams to the combiners and most
point-to-point job-channel nets) gets a lane over that side's slice row and a
BUFx12f repeater on that lane's cell row in each column channel and at each
strip edge that it passes; M7 takes it down to its station. The global router
counts M6 over the slices at half its tracks (a transition layer above their
M5 obstruction), 4 a gcell of 0.57 um, so a lane takes one gcell row clear of
the M6 straps, two lanes to a gcell row, spread over the slice row, and M6 is
routed without the platform's reserve. While the global router and the
repairs of its stage run, the lane runs between repeaters and every other
signal net whose pins span 60 um or more carry the net type CLOCK, for which
the router keeps to the clock layers (M5 to M7) on every net that reaches no
register clock pin, and they are signal nets again once their routes are
written (``flow/pme_top/signal_layers.tcl``). In a trial route of top run 18's
tree-stage database, 68 of the 1,034 lane runs beside the row channel
otherwise took more than 40 um of the channel's M2 and M4, and 4 did with the
type; on its global-route database the long nets in the clock layers took
setup from -76.8 ps to -43.4 ps before any repair, since the core reset and the
arbiter's nets to the east strip no longer ran on M2 to M4. The repairs
leave the nets behind a lane's first repeater as they are. The window
units' broadcasts, which reach the stations on both sides, stay in the channel
with the clock trunk and tree.

Clock tree
----------

``clk`` enters at the middle of the west edge. A repeater beside the port and
a run of repeaters, at most 100 um apart, carry it to the middle of the channel
between the rows, and from there a binary tree of three levels spreads it
along the channel to eight leaves, from the west strip to the east strip, so
that every leaf lies the same wire and number of buffers from the port. The
top's registers are split into groups: the west strip, each slice's station and
the east strip, each into its registers on port paths, its other free-running
registers and its clock gates. Each group has a root buffer at the centre of
its sinks, on the nearest leaf, and the tree builder builds one tree below each
root and below each clock gate, and nothing above them. Each slice clock pin
has a root of its own beside it, on the nearest leaf.

Each slice's port budgets count from its own registers' mean clock arrival,
which lies the slice's insertion delay (written with its timing views, 187.5 ps
at SS for slice run 21) behind its pin. Every group is therefore delayed at its
root, by a chain of delay buffers, to one common arrival: the latest group
without delay, or the latest slice pin without delay plus the slice's insertion,
whichever is later, and each slice pin to that arrival less the insertion. The
tree stage makes this balance on placement parasitics, and the global-route
stage makes it again on its routes. ``aclk`` has the same three groups in the
west strip, behind a repeater at its own port, and is delayed to the same
arrival, so that the register file's transfers see no skew. The procedures are
in ``flow/pme_top/clock_plan.tcl``.

Inside the slice, the registers of each SRAM channel have a subtree rooted at
the channel's south mouth, because over an SRAM only M5 is free and a branch
from the open area must enter the channel there. The SRAM clock pins are hung
on the register tree after it is built, through a branch buffer at their
channel's mouth and a leaf buffer beside each pin.
