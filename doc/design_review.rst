==================================
Icefield-L2S slice design review
==================================

1 Findings
==========

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. Each finding was shown with a failing case
worked through the plan. A second review covered the completed protocol, and
its cases S1 to S6 include the two changes to the architecture that followed
from it, a third outbound channel (S1) and forwards in slot order (S3), which
were reviewed as part of this table. Cases L1 to L5 were found after the plan was
fixed, while the protocol was model-checked and the RTL was written, and the
fixes that they brought into the architecture are part of the specification.
Runs named "bench run" are runs of the top-level testbench, and the status
column gives the state of the covering run.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding and failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1. A partial write reads in slot n and writes back later, so a read,
       write or fill of the same set in the next slot sees or overwrites a
       stale line.
     - high
     - The write-back uses the data access of slot n+2, and slot n+1 takes no
       operation on the same set. No bypass.
     - bench run same_line (partial write followed by read, partial write,
       full write and fill of the same way), pipeline model in Protocol model
       checking
     - not yet run
   * - R2. A write miss was acknowledged when it entered the outbound queue,
       and a later read miss of the line sent its fill request on another
       channel and returned the old line.
     - high
     - Fill requests and forwards share the ordered request channel, ACK
       follows the forward's transfer, and every write of an epoch is
       performed before the next boundary.
     - bench run same_line (write miss then read with the request channel
       held for 20 cycles), assertion that no ACK precedes its forward
     - not yet run
   * - R3. A forward to a home line of another chiplet had no inbound path,
       so the home and later remote readers kept the old line.
     - high
     - Inbound channel 0 carries forwarded writes, which are performed at the
       tag slot and forwarded to memory.
     - bench run boundary (write at a replica, boundary, reads at the home
       and elsewhere), message model in Protocol model checking
     - not yet run
   * - R4. Two back-to-back reads of one missing line both allocated, and a
       lookup one slot ahead of the walker's write refetched a kept line, so
       a set held one line twice.
     - high
     - The compare at T0 covers the miss table and T1 and T2, and the walked
       state is judged at T0.
     - bench run same_line (duplicate-line cases), assertion of one valid
       entry per tag in the enabled ways of a set, pipeline model
     - not yet run
   * - R5. Every second access to a missing line stalled the south port,
       which fell to half rate with one such access per 100.
     - medium
     - Reads join the open entry with up to four ids, and a write marks it
       deliver-only.
     - bench run same_line, bench run workload (read_bytes_per_cycle with
       reads that join open misses)
     - not yet run
   * - R6. With a boundary held behind a loaded walk, a write of the next
       epoch was noticed into the filter about to be frozen, and the line
       survived one epoch too long.
     - high
     - Notices carry their epoch parity. Filter q takes only parity q while
       open, and a notice for a closed filter waits.
     - bench run boundary, message-model property that no hit in epoch e+1
       returns a line written elsewhere in epoch e
     - not yet run
   * - R7. After a notice reset, a read in a set not yet walked probed the
       lost filter and returned stale data.
     - high
     - In a clear-all walk the probe reports every line.
     - bench run reset_notice (notice, notice reset, boundary, read before
       the walker reaches the set)
     - not yet run
   * - R8. A long notice reset stalled the boundary and all requests behind
       it, and toggles reset on one side gave false handshakes.
     - medium
     - Walks during a notice reset are clear-all and freeze nothing, both
       toggles restart from zero, and both filters are cleared before
       notice_ready rises.
     - bench run reset_notice (reset held across a boundary, pulsed during a
       walk and a clear), crossing check of the sign-off run
     - not yet run
   * - R9. A fill was installed into a way disabled after its lookup, and
       the line came back as a duplicate when the way was enabled again.
     - high
     - Install checks the current disable mask and delivers only when the
       way is disabled. With every way disabled, misses are delivered only.
     - bench run config (way disables), assertion of no valid tag in a
       disabled way after DONE
     - not yet run
   * - R10. A home entry was usable on tag and home alone, so a home line
       written on another chiplet stayed valid across the boundary.
     - high
     - Home entries follow the version rule and filter test of replicas.
     - bench run boundary, message-model property as in R6
     - not yet run
   * - R11. Two outbound entries over a six-cycle credit loop carried one
       write every three cycles.
     - medium
     - Queue space is reserved at T0, and each request queue has four
       entries, enough for one write a cycle.
     - bench run workload (write_bytes_per_cycle)
     - not yet run
   * - R12. A walk started right after another took about 600 cycles,
       because of the previous clear and two crossings.
     - medium
     - The 530-cycle limit counts an unloaded walk, with the previous walk
       and its clear complete.
     - bench run walk (unloaded walk and back-to-back walk times), bench run
       workload (walk_cycles)
     - not yet run
   * - R13. Gated registers on port paths under a hand-built trunk would miss
       the port skew limit.
     - medium
     - Port registers are ungated, and the tree builder balances gated and
       ungated sinks under a skew bound.
     - sign-off clocks check after clock tree synthesis (port_skew_ns)
     - not yet run
   * - R14. Five hold buffers on each of 2,588 macro inputs with the tree need
       about 17,000 buffers, not 12,000, and the sign-off utilization divides
       by the whole core.
     - low
     - Budget of 17,000 (about 56,000 cells, first outline 318 x 212 um), and
       utilization measured over the core less the keep-out by a project
       script. The outline is now 342 x 228 um.
     - cell count and project utilization figure at the first full placement
     - failed at 318 x 212 um (59.9%), 51.8% at 342 x 228 um
   * - S1. Two slices writing each other's home lines fill both outbound
       request channels, and each home's inbound write must be forwarded to
       memory on the full channel, so neither drains.
     - high
     - A third outbound channel carries requests to memory, which drains it
       on its own, and inbound requests need only channels 1 and 2.
     - bench run backpressure (channel 0 held with inbound writes flowing),
       deadlock check in Protocol model checking
     - not yet run
   * - S2. The walker has only the tag and set of an entry, so it could not
       compute a hash over the whole line address.
     - high
     - Both hashes use byte address bits [39:11], which a tag entry and its
       set hold.
     - bench run boundary (walker and inline probes of noticed lines)
     - not yet run
   * - S3. A forward entered its queue at acceptance, ahead of the fill
       request of an earlier read miss of the same line, so the read returned
       the data of the later write.
     - high
     - Forwards, fill requests and forwarded reads enter the queues at T2 in
       slot order, with space reserved at T0.
     - bench run same_line (read miss then write of the line in the next
       cycle)
     - not yet run
   * - S4. A read in the new epoch joined a miss opened in the old one and
       returned data fetched before the boundary.
     - high
     - A boundary makes every open miss deliver-only, and a later read opens
       a new entry.
     - bench run boundary (read miss, boundary, read of the same line),
       Protocol model checking
     - not yet run
   * - S5. After a core reset a remote write arrived before the own chiplet
       was known and was forwarded to the wrong chiplet's memory.
     - high
     - fab_in_ready[0] stays low until OWN_CHIPLET is applied, and south
       reads and writes before it get ERROR.
     - bench run reset_core (own-chiplet gate)
     - not yet run
   * - S6. A fill requested before a core reset arrived after it and was taken
       by a new miss with the same entry number.
     - high
     - The fabric discards replies to requests from before the reset, with
       rst_core_n held until none remains, and the slice drops a fill for an
       entry that is not open.
     - bench run reset_core (stale fill dropped), system contract in the
       integration notes
     - not yet run
   * - L1. After a core reset the first walk is clear-all and leaves the
       filter of the ending epoch open. A slice that finished that walk early
       was sent the next WALK_START and wrote a line, and the notice of that
       write entered the open filter of a slice still walking. The closing
       clear discarded it, the filter became trusted, and the line survived
       the following boundary.
     - high
     - The system sends the WALK_START of epoch E+1 to any slice only after
       every slice has sent the DONE of epoch E (integration notes, system
       contracts). Every walk freezes its ending filter while the notice
       domain is up, also a clear-all walk, and only a walk that holds its
       freeze clears the filter at its end (L6).
     - message model in Protocol model checking, bench run reset_core (core
       reset in mid-traffic with a walk active or idle)
     - not yet run
   * - L2. A notice reset during a walk that had frozen its filter clears and
       reopens that filter. Notices of the next epoch entered it, and the
       closing clear of the walk discarded them while marking the filter
       trusted.
     - high
     - A walk during which the core sees the notice domain in reset is
       clear-all from then on, drops its freeze and skips its closing clear,
       so the filter stays untrusted and its next walk is clear-all too.
     - bench run reset_notice (notice reset pulsed in mid-traffic, during a
       walk and during the clear after it, R8 walk-start while the notice
       domain is held in reset), message model in Protocol model checking
     - not yet run
   * - L3. A set held an invalid way 0 and, in way 2, a stale entry of line X.
       A read of X missed, victim choice took the first invalid or stale way,
       and the fill installed X in way 0 beside the stale copy in way 2, so
       the set held X twice.
     - high
     - The stale entry's way comes first, and the miss is delivered only when
       that way is disabled. Then the first enabled invalid way, then round
       robin over the enabled ways.
     - bench run same_line (R4 stale entry replaced in its own way, R4
       same-line reads to a full set), bench run config (way disables clear
       their ways and steer victims), bench runs random
     - not yet run
   * - L4. An EPOCH packet changed the epoch number and left the miss table
       and the filters alone. A read of the new epoch joined a miss opened
       under the old number, and the next walk trusted a filter that had
       gathered notices under the old numbering.
     - medium
     - EPOCH makes both filters untrusted, so the next two walks are
       clear-all, and makes every open miss deliver-only. It waits for an
       idle walker.
     - bench run config (epoch number)
     - not yet run
   * - L5. A core reset while a remote write waited in the outbound queue for
       memory discarded the write, which the writing chiplet had already
       acknowledged.
     - high
     - A core reset is applied only when the slice is quiesced, with no write
       to or from it in flight. The fabric drops messages in flight to the
       slice and discards replies to requests sent before the reset
       (integration notes, system contracts).
     - bench run reset_core (core reset in mid-traffic, stale fill dropped),
       message model in Protocol model checking
     - not yet run
   * - L6. A clear-all walk left its ending filter open. Every slice sent its
       DONE, the system started writes of the next epoch, and their notices
       entered the open filter before the closing clear, which discarded
       them. The filter became trusted, and a line written in that epoch
       survived the next walk. Found by the message model after L1 and L2
       were fixed.
     - high
     - Every walk freezes its ending filter while the notice domain is up,
       so notices of the next epoch wait at the notice port for the clear. A
       walk that holds no freeze skips its clear. A walk that starts while
       the notice side restarts after a core reset freezes once that side is
       up.
     - message model in Protocol model checking (clear_all_without_freeze
       must stop on stale data; notice_reset, core_reset and both_resets
       pass), bench runs reset_core and reset_notice
     - not yet run
