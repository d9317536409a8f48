Buffer protocol models
======================

The capture and replay rules of the slice's buffer manager are model-checked
in Murphi before the buffer manager's RTL is written. Two models are kept in
``murphi/``. ``commands.m`` holds the messages between the top and one slice,
and every unit steps on its own, so every relative delay of the links is
explored. ``pipeline.m`` holds the buffer manager of one slice cycle by cycle:
its single rule is one clock edge, and it updates every stage from the state
at the start of the cycle. Both are checked with Rumur 2025.02.02 (Debian
package ``rumur``). The generated C is compiled with ``gcc -O2 -mcx16`` and
runs on 4 threads.

``murphi/run.sh`` generates, compiles and runs both models under
``build/murphi/`` with a time-out of 300 s each. It prints the state count and
verdict of each model and exits non-zero on an error, a deadlock, a violated
invariant or liveness property, a time-out or a missing tool.
``murphi/run.sh --faults`` applies each sed patch in ``murphi/faults/`` to a
copy of its model and exits non-zero unless every copy fails with the error
named on the patch's ``# expect:`` line. Generated C and logs stay in
``build/murphi/``.

Sizes
-----

Both models run at the smallest size at which requests collide. In a ring of
three words, a held window of two words leaves one word for the next window
before that window's capture reaches the held words, and a window of three
words fills the ring.

.. list-table::
   :header-rows: 1

   * - parameter
     - silicon
     - ``commands.m``
     - ``pipeline.m``
   * - ring
     - 1,024 words
     - 3 words
     - 3 words
   * - REs per word
     - 8
     - one capture step is one word
     - 3
   * - window capacity
     - 8,192 REs
     - 3 words
     - 9 REs
   * - window numbers
     - not fixed by the rules
     - 2
     - 2
   * - words read by a pass
     - up to 819
     - 2
     - 2
   * - passes per job
     - from the job table
     - 1 or 2, chosen at OPEN
     - 2 on window 0, 1 on window 1
   * - lag beats per pass
     - 4 to 8
     - 2
     - 2
   * - passes outstanding per carrier
     - 2
     - 2
     - 2
   * - write buffer
     - 2 words
     - not modelled
     - 2 words
   * - read-ahead
     - 2 words
     - not modelled
     - 2 words
   * - slices per carrier
     - 4
     - 1
     - 1

Three REs per word is the fewest at which the SRAM port is not fully used when
capture and replay both run at full rate (one read and one write every three
cycles). At two REs per word any burst of reads would leave the write buffer
behind for good, which is a product of the scaling and not of the design.

Command model
-------------

The top side contains the window scheduler, the window gate, the job arbiter
and the combiner. The scheduler opens a free window once no window captures
and gives the OPEN the mirror as its base. The gate passes words of the window
only after the slice has accepted its OPEN, and at most one word beyond the
capacity. The gap can end at any time. CLOSE carries the window's word count,
and RELEASE is sent once the window is closed and the combiner has the last
lag beat of the window's last pass. The arbiter issues every pass of a job
before it chooses another job, keeps at most two passes outstanding, counts a
pass finished at its last lag beat, and sends nothing while a CLOSE or RELEASE
is due.

The job channel holds two commands in order, the ingress path one word and the
lag stream one beat. The slice side contains the window table (state, base,
word count, damaged bit), capture with both drop rules, the ring, the running
and queued pass slots, and the holding register with its beats.

A message that the receiving state does not expect is an error:

.. list-table::
   :header-rows: 1

   * - receiver
     - errors
   * - slice, OPEN
     - OPEN of a held window, OPEN while another window captures, OPEN base
       differs from the write pointer
   * - slice, CLOSE
     - CLOSE of a window that is not capturing, CLOSE count differs from the
       slice count
   * - slice, RELEASE
     - RELEASE of a window that is not closed, RELEASE while a pass on the
       window is outstanding
   * - slice, PASS
     - PASS into a full queued slot, PASS on a window that is not held
   * - slice, capture
     - word arrives with no window capturing
   * - combiner
     - lag beat with no pass outstanding, lag beat out of issue order, lag
       beat out of lag order

Pipeline model
--------------

The inputs of each cycle are one RE valid, one command of the top and
``lag_ready``. An RE can be valid only while the gate of a window is open, and
at most one RE beyond the capacity. The top part of the rule follows the same
scheduler and arbiter rules as the command model. The slice errors are the
same, with two more: write buffer overflow, and a read-ahead word that does
not belong to the running pass.

.. list-table::
   :header-rows: 1

   * - stage
     - state
     - behaviour
   * - capture
     - RE count of the capturing window
     - REs of the word being assembled are counted in the window. A completed
       word is checked against the held windows and is dropped or enters the
       write buffer. At the capacity further REs are dropped.
   * - write buffer
     - 2 entries (address, window, word index)
     - The oldest entry is written when no read is due.
   * - committed pointer
     - computed from the write buffer and window table
     - For a window, the index of its oldest word still in the write buffer,
       else its number of completed words, dropped words included.
   * - SRAM
     - 3 words
     - One access a cycle, a read first. Read data enters the read-ahead at
       the edge after the read cycle.
   * - read-ahead
     - 2 entries and one read in flight
     - A read is due when the entries and the read in flight are fewer than
       two and the read does not stall. Reads for the queued pass start once
       every read of the running pass has been issued.
   * - pass slots
     - running, queued
     - The running pass takes one RE a cycle from the head of the read-ahead.
       The queued pass moves up in the cycle the running slot empties.
   * - holding registers
     - beats of one pass
     - Filled at the end of a pass if they were empty at the start of the
       cycle, else the pass waits at its end with its sums.
   * - lag output register
     - one beat
     - Loaded from the holding registers when empty or when its beat is taken
       in that cycle.

CLOSE flushes in its own cycle. After any RE of that cycle, a partly filled
word is padded and goes through the drop check into the write buffer, and the
final end is the RE count rounded up to whole words.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - ``commands.m``
     - ``pipeline.m``
   * - ownership
     - invariant that every word a held window's capture wrote still holds it
     - error on any SRAM write over a word of another held window, or over an
       earlier word of its own window
   * - data
     - error when a pass reads a word that is not its own, unless it lies at
       or beyond the final end (incomplete) or was dropped (damaged); a pass
       that read a dropped word must carry the damaged flag
     - the same, checked when the word's last RE is taken
   * - order
     - the combiner takes beats in issue order and, within a pass, in lag
       order
     - the same
   * - progress
     - liveness properties "every pass finishes" and "every window is
       released", and deadlock detection
     - invariant that the running pass never waits on itself for 4 cycles,
       and deadlock detection

In the pipeline model a cycle in which the running pass neither takes an RE
nor ends counts as idle, unless the pass waits on the top. It waits on the top
when the word it needs belongs to a capturing window and has not been
captured, or when it waits at its end while ``lag_ready`` is low. Any other
wait must end without help from the top. The longest found is three cycles:
the write of the window's last word after CLOSE, then the two-cycle read into
the read-ahead. A Rumur liveness property in place of this counter took about
130 s for the pipeline model, nearly all of it in the liveness proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on 4 threads, over four runs
     - verdict
   * - ``commands.m``
     - 4,837,599
     - 13,063,554
     - 45 to 49 s
     - no error
   * - ``pipeline.m``
     - 3,698,088
     - 13,867,632
     - 26 to 28 s
     - no error

About 30 s of the command model's time is the liveness proof.

Each broken variant in ``murphi/faults/`` fails in under a second:

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - reported
   * - ``commands-third-pass``
     - the arbiter keeps three passes outstanding
     - PASS into a full queued slot
   * - ``commands-no-refill``
     - the queued slot is not free in the cycle its pass moves up
     - PASS into a full queued slot
   * - ``commands-close-before-last-word``
     - CLOSE leaves while the last word is on its way
     - CLOSE count differs from the slice count
   * - ``commands-stall-after-close``
     - a read at or beyond the final end stalls after CLOSE
     - deadlock
   * - ``pipeline-no-close-stall``
     - a read below the final end does not stall after CLOSE
     - pass read a word that its window did not commit
   * - ``pipeline-dropped-word-stall``
     - the committed pointer stops at a dropped word
     - the running pass never idles on its own (invariant failed)

Findings
--------

Each finding is a testbench case and a rule of the specification.

#. Refill of the queued slot. Two PASS commands sent back to back reach an
   idle slice while the first is still in the queued slot, since it moves to
   the running slot only at the next edge. The arbiter has two passes
   outstanding, as the rules allow, and the slice finds the queued slot full.
   The queued slot must accept a PASS in the cycle in which its pass moves to
   the running slot, or the PASS must wait in a staging register. The models
   check the first of these. The first version of the command model failed
   this way (OPEN, then both passes of one job), and the pipeline model fails
   the same way when the check uses the slot as it stood at the start of the
   cycle.
#. CLOSE and the last RE. REs and commands reach the slice over different
   paths. A CLOSE that arrives before the window's last RE finds the slice one
   word short, and the RE then arrives with no window capturing or falls into
   the next window. The CLOSE of a window must reach the slice's decode no
   earlier than the cycle in which the window's last RE reaches the capture
   register, and an RE that arrives in the same cycle as its window's CLOSE
   belongs to that window. The scheduler therefore delays CLOSE by the
   difference between the ingress and job channel latencies.
#. Dropped words and the committed pointer. If only written words advance the
   committed pointer, a read of a dropped word stalls forever. In the trace
   window 1 captures 7 REs and fills the ring, window 0 opens at the same
   base, its only word is dropped, and a pass on window 0 waits for word 0
   after CLOSE. A dropped word must advance the committed pointer as if it had
   been written, in capture order.
#. Reads after CLOSE. Without the post-CLOSE stall a pass reads the window's
   last word before the write buffer has written it. In the trace the word is
   completed or padded in the cycle of CLOSE, and the pass reads it in the
   next cycle and gets the old SRAM content with no flag. The rule that a read
   below the final end stalls until the flush has committed the word is
   needed as stated.
#. Write buffer depth. A one-word write buffer overflows when a word is
   completed, a read takes the port in the next cycle, and CLOSE pads a word
   in that same cycle. The case does not depend on the REs per word, so two
   words are the fewest with which capture never waits. With two words no
   overflow was found.
#. RELEASE ahead of a buffered write. A RELEASE can arrive while the window's
   last word is still in the write buffer, when reads for a pass on another
   window hold the port and the released window's passes did not read that
   word. The write lands after the RELEASE. It is harmless, because words of
   later windows queue behind it, and the ownership check holds. RELEASE must
   not cancel the buffered writes of its window.
#. Longest wait of replay on itself. A stalled read waits at most three cycles
   for data that needs no further capture (one for the flushed word's write
   and two for the read). The bound holds for the modelled stages (one write
   ahead of the read, one cycle of read latency, a read-ahead register), and
   the RTL's figure follows from its own stages.

Decisions
---------

The rules leave the following open. The models take these choices, and the
specification must state them.

#. A window that reaches its capacity stops the write pointer at its base plus
   the capacity, and the mirror stops with it. The next window then opens at
   the full window's base, and all its words are dropped while the full
   window is held.
#. The RE count in CLOSE and the slice's own count must be equal, because the
   mirror is exact, and both models treat a difference as an error. The final
   end can then come from either.
#. The stall test compares word indices relative to the window's base (0 to
   the capacity), not ring addresses, because the end of a full window has the
   same address as its base.
#. An OPEN counts as accepted when the slice has decoded it, and the gate
   passes the window's REs from the next cycle.
#. A job can be issued once its window's OPEN has been accepted, so passes can
   run while the window captures.
#. RELEASE waits until every job that names the window has finished. Each
   model has one job per opening of a window.
#. The incomplete flag is set by any read at or beyond the final end. The
   damaged flag of a pass is the window's damaged bit at the pass end, which
   stays set until RELEASE.
#. The end stall looks at the holding registers as they stood at the start of
   the cycle. A pass that ends in the cycle in which the last beat leaves the
   holding registers waits one cycle, since the rules state no bypass.
#. The read-ahead counts the read in flight, and the word being consumed holds
   its entry until its last RE has been taken.
#. Reads for the queued pass start once the last read of the running pass has
   been issued, so passes chain without a bubble.
#. The drop test is made once per word, when the word is completed or padded,
   against the final extents of the closed held windows.

Left out
--------

* The carrier parity of the last lag beat of a pass is not modelled.
* One slice stands for the four of a carrier, which receive the same REs and
  commands in the same cycle. Lane valids that differ are not modelled.
* Every pass reads the first two words of its window. Pass offsets, other
  lengths and passes that start inside a word are not modelled.
* Each command is one message. The beat framing of the job channel is not
  modelled.
* The compressor's 4-RE groups are folded into the word assembly.
* The latencies of the bus stations and the combiner path are not modelled.
  In the pipeline model the combiner takes a beat in the cycle it leaves the
  slice.
* The descrambler, correlator bank and lag powers are not modelled. A beat
  carries its pass, lag and flags only.
* Resets, the fault path of ``job_ready`` and the register file are not
  modelled.
* Larger sizes were cut. The command model with a ring of four words and a
  choice of pass lengths passed 30 million states without finishing in
  120 s. The pipeline model with four REs per word and a choice of one or two
  passes per job reached 27 million states and did not finish in 280 s.
  Three window numbers were not tried.
