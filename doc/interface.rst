Interface
=========

This manual gives what is seen at the ports of ``pme_top`` and ``pme_slice`` and
in the AXI4-Lite registers, with the formats of every word that crosses a port.
The function behind them is given in the specification. Bit fields are written
``[msb:lsb]``. Signed fields are two's complement. A field that is not listed
reads as zero and is ignored on write.

Top-level ports
---------------

Every functional input of the top except ``rpt_ready`` is registered at the
pin, and every output comes from a register. ``rpt_ready`` reaches the enable of
the egress output register through two gates, so that the register reloads in
the cycle in which its beat is taken. The egress passes its take to the
combiner through a register, and the combiner offers a report's next beat once
the egress has loaded the one before. With ``rpt_ready`` held high the beats of
one carrier leave every second cycle, so a four-beat report takes seven cycles.
After a beat that waited on the port, the next beat of its report can leave in
the next cycle. The beats of the two carriers can alternate.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     - north
     - register clock, 491.52 MHz, rising edges on every other ``clk`` edge
   * - ``aresetn``
     - in
     - 1
     - async
     - north
     - register-file reset, active low, asserted asynchronously
   * - ``ing_iq``
     - in
     - 256
     - clk
     - west
     - lane k in ``[32k+31:32k]``, I in the upper 16 bits, Q in the lower 16
   * - ``ing_valid``
     - in
     - 8
     - clk
     - west
     - one valid per lane
   * - ``ing_sym_start``
     - in
     - 2
     - clk
     - west
     - per carrier, marks the first RE of an OFDM symbol
   * - ``ing_slot``
     - in
     - 2
     - clk
     - west
     - per carrier, marks the first RE of a slot (with ``ing_sym_start``)
   * - ``ing_re_index``
     - in
     - 24
     - clk
     - west
     - per carrier (``[12c+11:12c]``), subcarrier index of the RE counted from point A
   * - ``ing_gap``
     - in
     - 2
     - clk
     - west
     - per carrier, high during a measurement gap or processing window
   * - ``rpt_data``
     - out
     - 64
     - clk
     - east
     - report beat
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - east
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - east
     - report beat accepted when high with ``rpt_valid``
   * - ``s_axi_*``
     - in/out
     -
     - aclk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb`` honoured
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode, opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     -
     - west
     - scan chains 0 to 7 run through slice k, 8 is the top's ``clk`` chain, 9 its ``aclk`` chain

Lane k serves antenna k mod 4 of carrier k div 4. For carrier c,
``ing_sym_start[c]``, ``ing_slot[c]`` and ``ing_re_index[12c+11:12c]`` are read
only in a cycle in which at least one of the carrier's four lane valids is
high. ``ing_gap[c]`` is a level and is read every cycle.

The AXI ports are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The protection signals are not
implemented.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``ing_*``
     - func
     - input delay 410 ps against ``clk``
   * - ``rpt_data``, ``rpt_valid``
     - func
     - output delay 510 ps against ``clk``
   * - ``rpt_ready``
     - func
     - input delay 510 ps against ``clk``
   * - ``s_axi_*``
     - func
     - 915 ps in and out against ``aclk``
   * - ``scan_in``, ``scan_out``
     - shift
     - 1000 ps in and out against the 5 ns shift clock

Budgets count from the mean clock arrival at the port registers. Every port is
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 8 fF, which stands for the
pin of the abutting neighbour and about 30 um of wire. The ``clk`` and ``aclk``
ports may differ in arrival by at most 20 ps, which the SDC carries as extra
uncertainty between the two clocks.

Slice ports
-----------

All slice ports are on the south edge of the slice in R0, on M5, inputs in
the west half and ``lag_*`` in the east half, ``clk`` in the middle. Every
functional input goes straight to one register and every output comes straight
from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``cap_data``
     - in
     - 32
     - RE, I in ``[31:16]``, Q in ``[15:0]``
   * - ``cap_valid``
     - in
     - 1
     - RE valid; the slice never refuses a capture
   * - ``job_data``
     - in
     - 48
     - job-channel beat
   * - ``job_valid``
     - in
     - 1
     - beat valid
   * - ``job_ready``
     - out
     - 1
     - beat accepted when high with ``job_valid``
   * - ``lag_data``
     - out
     - 64
     - lag-power beat
   * - ``lag_valid``
     - out
     - 1
     - lag-power beat valid
   * - ``lag_ready``
     - in
     - 1
     - lag-power beat accepted when high with ``lag_valid``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains

Handshake. Because every input goes straight to a register, the job and lag
channels use a ready latency of two cycles. A beat is transferred in every
cycle in which its valid is high, and the receiver must take it. The sender may
raise valid in cycle t only if ready was high in cycle t - 2. A receiver that
lowers ready in cycle t can therefore still receive beats in cycles t and
t + 1. The slice lowers ``job_ready`` only during reset and while a PASS waits for its
queued slot.

One set of slice port budgets must hold in all eight placements (the integration
notes give the measured slack of every port in each placement). Inputs ``cap_*``,
``job_data``, ``job_valid``, ``lag_ready`` and ``rst_n`` have an input delay of
0 to 500 ps against ``clk``. Outputs ``job_ready``, ``lag_data`` and
``lag_valid`` have an output delay of 0 to 500 ps. Each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The budgets are derived in the
specification.

Compressed RE format
--------------------

The slice stores REs in 128-bit words of two 60-bit groups. Group 0 holds the
word's REs 0 to 3 and group 1 its REs 4 to 7.

.. list-table::
   :header-rows: 1

   * - word bits
     - contents
   * - ``[59:0]``
     - group 0
   * - ``[119:60]``
     - group 1
   * - ``[127:120]``
     - zero

.. list-table::
   :header-rows: 1

   * - group bits
     - contents
   * - ``[59:56]``
     - shared exponent e, 0 to 9
   * - ``[14j+13:14j+7]``
     - I mantissa of RE j of the group (signed, 7 bits)
   * - ``[14j+6:14j]``
     - Q mantissa of RE j of the group (signed, 7 bits)

Job-channel beats
-----------------

A beat is 48 bits. Its type is in ``[47:44]``. A PASS command takes three
beats, PASS0, PASS1 and PASS2, in that order, and is queued when PASS2
arrives. Window commands may come between the beats of a PASS. A beat of any
other type is ignored.

.. list-table::
   :header-rows: 1

   * - type
     - command
     - fields
   * - 0x1
     - OPEN
     - ``[43:42]`` window, ``[41:32]`` base word address
   * - 0x2
     - CLOSE
     - ``[43:42]`` window, ``[41:28]`` RE count (0 to 8,192), ``[27]`` damaged
   * - 0x3
     - RELEASE
     - ``[43:42]`` window
   * - 0x8
     - PASS0
     - ``[43:42]`` window, ``[41:29]`` RE offset, ``[28:17]`` REs per symbol,
       ``[16:13]`` symbols, ``[12]`` comb (0 for 2, 1 for 4), ``[11:10]`` comb
       offset, ``[9:8]`` symbol sequence, ``[7:4]`` job, ``[3]`` last pass,
       ``[2]`` parity
   * - 0x9
     - PASS1
     - ``[43:32]`` PRS identity, ``[31:24]`` slot, ``[23:20]`` first symbol,
       ``[19:8]`` first sequence index, ``[7:0]`` pass number
   * - 0xA
     - PASS2
     - ``[43:28]`` phase base, ``[27:12]`` phase step

Lag-power beat
--------------

A slice sends one beat per lag at the end of every pass, lag 0 first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[43:0]``
     - power of the lag (unsigned)
   * - ``[46:44]``
     - lag index, 0 to ``LAGS`` - 1
   * - ``[47]``
     - last lag of the pass
   * - ``[51:48]``
     - job
   * - ``[52]``
     - last pass of the job
   * - ``[53]``
     - damaged
   * - ``[54]``
     - incomplete
   * - ``[62:55]``
     - pass number
   * - ``[63]``
     - parity (the carrier)

Report beats
------------

A report has four beats: a lead beat, a time-stamp beat and two further peak
beats, in that order. Every beat names its carrier and job, because a lead
beat of one carrier can come between the continuation beats of the other. The
lag identity of a peak is ``{pass number, lag index}``.

.. list-table::
   :header-rows: 1

   * - bits
     - lead beat
     - time-stamp beat
     - peak beat
   * - ``[63:62]``
     - 00
     - 01
     - 10
   * - ``[61]``
     - carrier
     - carrier
     - carrier
   * - ``[60:57]``
     - job
     - job
     - job
   * - ``[56:55]``
     - damaged (56), incomplete (55)
     - window
     - rank, 1 for the second peak and 2 for the third
   * - ``[54:44]``
     - lag identity of the largest peak
     - ``[54:39]`` slot count, ``[38:35]`` symbol
     - lag identity
   * - ``[43:0]``
     - power of the largest peak
     - ``[34:23]`` RE index, ``[22:0]`` core cycle
     - power

Registers
---------

The register file is in the ``aclk`` domain and is cleared by ``aresetn``.
Addresses are byte offsets, and address bits [1:0] are ignored. Registers are
32 bits wide and are accessed as whole words, with ``wstrb`` selecting the
bytes written. An access is taken only at its handshake, and every access taken
gets exactly one response, unless ``aresetn`` is asserted before the response
has been taken. A write to a
read-only register or an unlisted offset inside a listed block is ignored and
answered OKAY. An access outside every listed block is answered SLVERR and
reads zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - JOB_START
     - write, reads zero
     - ``[15:0]`` a 1 starts job j
   * - 0x004
     - JOB_BUSY
     - read
     - ``[15:0]`` job started and not yet finished (see Job arbiter and Resets
       in the specification)
   * - 0x008
     - JOB_DONE
     - read, write 1 to clear
     - ``[15:0]`` job finished since last cleared
   * - 0x00C
     - JOB_LOST
     - read, write 1 to clear
     - ``[15:0]`` job busy when ``rst_n`` was asserted
   * - 0x010
     - EVENTS
     - read, write 1 to clear
     - ``[0]`` ``rst_n`` asserted while the register file was out of reset (so
       also at power-up when ``aresetn`` is released first), ``[1]`` window
       program rejected, ``[2]`` job start rejected
   * - 0x014
     - LANE_MISMATCH
     - read
     - ``[15:0]`` carrier 0, ``[31:16]`` carrier 1: cycles with unequal lane
       valids inside a window, saturating
   * - 0x018
     - DROPPED_WORDS
     - read
     - ``[15:0]`` carrier 0, ``[31:16]`` carrier 1: words dropped over a held
       window, saturating
   * - 0x020
     - CELL_PRIORITY0
     - read/write
     - priority of cell k in ``[4k+3:4k]``, cells 0 to 7
   * - 0x024
     - CELL_PRIORITY1
     - read/write
     - cells 8 to 15
   * - 0x040 + 0x10 i
     - WIN_CONFIG
     - read/write
     - window i = 4c + w: ``[8:0]`` first PRB, ``[17:9]`` PRB count, ``[18]``
       comb (0 for 2, 1 for 4), ``[20:19]`` comb offset, ``[24:21]`` first
       symbol, ``[28:25]`` symbols
   * - 0x044 + 0x10 i
     - WIN_CONTROL
     - read/write
     - ``[0]`` arm (write 1 to arm, reads 1 while armed), ``[1]`` hold
   * - 0x048 + 0x10 i
     - WIN_STATUS
     - read
     - ``[2:0]`` state (0 free, 1 armed, 2 opening, 3 capturing, 4 closed),
       ``[16:3]`` RE count, ``[17]`` damaged, ``[27:18]`` base word. A free or
       armed window keeps the count, damaged flag and base of its last opening,
       which are zero after ``rst_n``
   * - 0x100 + 0x20 j
     - JOB_CONFIG0
     - read/write
     - job j: ``[1:0]`` window, ``[2]`` carrier, ``[6:3]`` cell, ``[14:7]``
       passes, ``[18:15]`` symbols, ``[19]`` comb, ``[21:20]`` comb offset,
       ``[23:22]`` symbol sequence, ``[27:24]`` first symbol
   * - 0x104 + 0x20 j
     - JOB_CONFIG1
     - read/write
     - ``[12:0]`` RE offset, ``[24:13]`` REs per symbol
   * - 0x108 + 0x20 j
     - JOB_CONFIG2
     - read/write
     - ``[11:0]`` PRS identity, ``[19:12]`` slot, ``[31:20]`` first sequence
       index
   * - 0x10C + 0x20 j
     - JOB_CONFIG3
     - read/write
     - ``[15:0]`` phase base, ``[31:16]`` phase step
   * - 0x110 + 0x20 j
     - JOB_CONFIG4
     - read/write
     - ``[15:0]`` deadline, in slots of the job's carrier

The listed blocks are 0x000 to 0x027, 0x040 to 0x0BF and 0x100 to 0x2FF.
A read takes two ``aclk`` cycles from the address to ``s_axi_rvalid``. Reads
of WIN_CONTROL arm, WIN_STATUS and the two counters show state of the ``clk``
domain, sampled at the ``aclk`` edge after the one that accepts the address.

A write of WIN_CONFIG whose window would hold more than 8,192 REs (symbols x
PRB count x 12 / comb) is rejected: the register keeps its value, the response
is SLVERR and EVENTS[1] is set. A JOB_START bit for a job that is busy, or whose
passes, symbols or REs per symbol are zero, is ignored and sets EVENTS[2]; the
other bits of the same write take effect.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read of one register in the same ``aclk`` cycle
     - the read returns the value before the write
   * - AW and W on different cycles
     - the slave waits for both and accepts them together
   * - a new access while a response waits
     - a write waits until the write response has been taken, and a read until
       the read response has. A read is taken while a write response waits,
       and a write while a read response waits
   * - JOB_CONFIG written while the job is busy
     - written; the job runs with the values copied at its first pass, so a
       write after that has no effect on it
   * - JOB_CONFIG written in the ``aclk`` cycle in which the arbiter copies it
     - the copy holds the values before the write
   * - JOB_START of a job whose report is being sent
     - rejected (EVENTS[2]) until JOB_BUSY has cleared after the last beat
   * - two jobs pending for one carrier
     - higher cell priority first, then the earlier deadline, then the lower
       job number; a job started while a choice is being made waits for the next
       choice
   * - a high-priority job started while a job of several passes runs
     - every pass of the running job is issued first
   * - WIN_CONTROL arm of a window that is not free
     - ignored
   * - WIN_CONTROL hold cleared while jobs on the window are busy
     - RELEASE waits for the last of them
   * - WIN_CONTROL hold set again while a closed window with no busy job is
       being released
     - the window stays closed if the set reaches the scheduler before the
       RELEASE is issued, and is otherwise free, with the hold bit set for its
       next opening. With no other CLOSE or RELEASE of the carrier due, it is
       always free, because the next write comes 8 or more cycles after the
       clear. Otherwise either can occur for a set whose handshake comes less
       than 17 cycles after that of the clear
   * - JOB_START naming a closed window whose last jobs are reporting
     - the job binds to the window if its hold bit is set or the handshake
       comes 6 or more cycles before the last beat of the window's last report
       is taken. From 11 cycles after that beat the window has been released,
       and the job waits for its next opening. Between the two either can
       occur, and with no other CLOSE or RELEASE of the carrier due the window
       is released for any handshake later than 6 cycles before the beat
   * - OPEN or RELEASE at a slice while a pass runs on another window
     - carried out at once; the pass is not delayed
   * - RELEASE of a window while a pass reads it
     - cannot happen: RELEASE follows the last pass on the window
   * - capture write and replay read on one SRAM cycle
     - the read goes first and the write waits in the write buffer
   * - two carriers' lead beats at the egress
     - with ``rpt_ready`` high they never meet (parity rule). Under
       backpressure the beat already on ``rpt_data`` stays until it is taken,
       and of the lead beats still waiting carrier 0's goes first
   * - a lead beat and a continuation beat at the egress
     - the lead beat goes first, also when the continuation beat waited longer
   * - lag beats of four slices of one carrier
     - taken together, one set per cycle
