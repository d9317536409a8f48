Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it by
reading. A second review of the plan added five cases. Every finding below was
taken into the specification. The last column names the bench run (``+test=``),
model or flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Window commands wait behind a queued pass on the shared job channel.
       CLOSE of the window that a stalled pass reads can never enter, and the
       carrier hangs.
     - serious
     - The slice carries out window commands on arrival. At most two passes are
       outstanding per carrier, counted at the combiner, so ``job_ready`` falls
       only on a fault. The scheduler has priority on the channel.
     - ``close_stall``, ``overtake``, command model
   * - A ``clk``/``aclk`` transfer has one end in each reset domain, so a
       reset of one side repeats or takes a transfer.
     - serious
     - Either reset clears both ends of every transfer. Each reset is
       synchronized into the other domain for that purpose.
     - ``core_reset``, ``register_reset``
   * - Windows counted in single REs leave REs in the compressor and write
       buffer, and later windows start inside a word.
     - serious
     - Windows start on word boundaries. CLOSE flushes with padding and the
       pointer and mirror round up to a word.
     - ``close_stall`` and ``lanes`` (lengths not a multiple of 8), pipeline
       model
   * - Lane valids that differ within a carrier move one slice's addresses
       away from the mirror.
     - serious
     - One ``cap_valid`` per carrier, the AND of the four lane valids inside the
       window. A mismatch is counted and marks the window damaged.
     - ``lanes`` (unequal lane valids)
   * - A window longer than the ring overwrites its own start.
     - serious
     - A window program over 8,192 REs is rejected. A window that reaches 8,192
       REs drops the rest and is marked damaged.
     - ``ring_limit`` (a window of 8,192 REs and oversized programs)
   * - Report egress arbitration makes the report latency 4 or 5 cycles.
     - serious
     - Lead beats preempt continuation beats, and the slices of carrier c end a
       pass only on cycles of parity c, so lead beats never meet.
     - ``same_cycle``, latency script
   * - The ``clk`` and ``aclk`` trees are not balanced, so every crossing bit
       needs hold buffers.
     - minor
     - The ``aclk`` tree is built to the ``clk`` insertion delay at the register
       file. The port offset allowed is stated and modelled in the SDC.
     - flat timing at SS and FF (clock tree stage)
   * - The slice's IR share leaves out the drop along its M5 straps.
     - minor
     - The top's via stacks land on the slice's M5 straps at most 20 um apart,
       and the slice's IR check is fed at exactly those points.
     - the slice's ``ir`` check (routed stage)
   * - The top cell budget is short.
     - minor
     - The top is planned at about 22,500 cells, the register file is held in
       clock-gated words, and the west strip is about 24 um wide.
     - cell count at first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - CLOSE ends the stall of a pass waiting on the last word of a window
       whose length is not a multiple of 8, so the pass reads the old word
       before the flush writes it and is flagged incomplete.
     - serious
     - After CLOSE a read below the final length waits until the flush has
       committed the word. Only reads at or beyond it skip the wait and flag
       the pass incomplete.
     - ``close_stall`` (4,914-RE window), pipeline model
   * - A registered scan enable beside each slice stops the slices from
       capturing test responses.
     - serious
     - ``scan_en`` and ``test_mode`` reach the slices through buffers only.
     - scan shift and capture simulation (scan stage)
   * - ``aresetn`` alone erases the programs of jobs and windows that the core
       still needs, so a multi-pass job never reports and its window stays held.
     - serious
     - Programs are copied into the ``clk`` domain at a job's first pass and at
       a window's OPEN. Unissued jobs erased by ``aresetn`` count as finished.
     - ``register_reset``
   * - A finished pass overwrites lag powers still waiting to leave under
       backpressure.
     - serious
     - A pass waits at its end, with its sums in the accumulators, until the
       holding registers have sent their last beat.
     - ``backpressure``, pipeline model
   * - Choosing a job per pass mixes the peaks of two jobs.
     - serious
     - All passes of a job are issued before another job is chosen.
     - ``priority``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The first top placement missed setup by 1.2 ns in the combiner, whose
       single stage after the input register added four 46-bit powers, compared
       the sum with three peaks and inserted it.
     - serious
     - The combiner adds in one stage and compares and inserts in the next, so
       the report leaves five cycles after the last lag beat instead of four.
       Five is within the bound, every path from a slice's last beat to
       ``rpt_data`` keeps one length, and the parity rule still keeps the two
       carriers' lead beats apart.
     - latency script, ``same_cycle``, top placement
