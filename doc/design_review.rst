==================================
Icefield-L2S slice design review
==================================

1 Findings
==========

Findings R1 to R14 came from a review of the plan against the requirements,
made before design work started. Each was shown with a failing case worked
through the plan. Findings S1 to S6 came from a second review of the plan, and
two of them changed the architecture, with a third outbound channel (S1) and
forwards in slot order (S3). Findings L1 to L6 were found after the plan was
fixed, while the protocol was model-checked and the RTL was written, L6 by the
message model. Their fixes are part of the specification.

The table below gives each finding with the test or run that covers it. Runs
named "bench run" are runs of the top-level testbench. Their status comes from
the sign-off command's bench check on the testbench of commit ff6f63c and the
RTL of commit c0f3dac, in which all eleven runs pass. The assertions named are
immediate assertions in the RTL, and a failed assertion fails a bench run.
Model results are those recorded in Protocol model checking, section 3.
Sign-off checks refer to the whole sign-off run of the layout of commit
a31a5d5 (RTL of commit 1b64e85), which ended with SIGNOFF PASS (run record
010). That run also repeated every bench run, and the later bench commits
78aeaf9 and 5a4d8fd pass as well.

.. list-table::
   :header-rows: 1
   :widths: 28 7 25 22 18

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
     - passes (bench run same_line, commit ff6f63c). Pipeline model: lookups
       and remote_requests pass, partial_without_interlock counterexample as
       expected.
   * - R2. A write miss was acknowledged when it entered the outbound queue,
       and a later read miss of the line sent its fill request on another
       channel and returned the old line.
     - high
     - Fill requests and forwards share the ordered request channel, ACK
       follows the forward's transfer, and every write of an epoch is
       performed before the next boundary.
     - bench run same_line (write miss then read with the request channel held
       for 20 cycles), testbench check on every cycle that no ACK is valid
       before its forward has been transferred
     - passes (bench run same_line, commit ff6f63c), with the ACK check active
       in every run
   * - R3. A forward to a home line of another chiplet had no inbound path,
       so the home and later remote readers kept the old line.
     - high
     - Inbound channel 0 carries forwarded writes, which are performed at the
       tag slot and forwarded to memory.
     - bench run boundary (write arriving at the home, boundary, reads at the
       home and a third chiplet), message model in Protocol model checking
     - passes (bench run boundary, commit ff6f63c). Message model: epochs and
       channels pass.
   * - R4. Two back-to-back reads of one missing line both allocated, and a
       lookup one slot ahead of the walker's write refetched a kept line, so
       a set held one line twice.
     - high
     - The compare at T0 covers the miss table and T1 and T2, and the walked
       state is judged at T0.
     - bench run same_line (R4 same-line reads to a full set, stale entry
       replaced in its own way, lookups beside the walker), RTL assertion in
       the tag pipeline that no set read holds one tag valid in two ways,
       pipeline model
     - passes (bench run same_line, commit ff6f63c), assertion not violated.
       Pipeline model: lookups, way_disables, walks and walks_one_way pass,
       compare_without_flight counterexample as expected.
   * - R5. Every second access to a missing line stalled the south port,
       which fell to half rate with one such access per 100.
     - medium
     - Reads join the open entry with up to four ids, and a write marks it
       deliver-only.
     - bench run same_line (two to six reads of one missing line, a write to a
       line with a read outstanding, four readers in the last miss entries),
       bench run workload (read mix with three reads in 100 to a missing line)
     - passes (bench runs same_line and workload, commit ff6f63c). The workload
       run measures read_bytes_per_cycle on hits only. Its rate for the mix
       with joined misses is printed as a note and has no limit.
   * - R6. With a boundary held behind a loaded walk, a write of the next
       epoch was noticed into the filter about to be frozen, and the line
       survived one epoch too long.
     - high
     - Notices carry their epoch parity. Filter q takes only parity q while
       open, and a notice for a closed filter waits.
     - bench run boundary (R6 next-epoch notices while walk-start is held),
       message-model stale-data check on every south read
     - passes (bench run boundary, commit ff6f63c). Message model: epochs,
       joins, notice_reset, core_reset and both_resets pass.
   * - R7. After a notice reset, a read in a set not yet walked probed the
       lost filter and returned stale data.
     - high
     - In a clear-all walk the probe reports every line.
     - bench run reset_notice (notice, notice reset, boundary, read before
       the walker reaches the set)
     - passes (bench run reset_notice, commit ff6f63c)
   * - R8. A long notice reset stalled the boundary and all requests behind
       it, and toggles reset on one side gave false handshakes.
     - medium
     - Walks during a notice reset are clear-all and freeze nothing, both
       toggles restart from zero, and both filters are cleared before
       notice_ready rises.
     - bench run reset_notice (reset held across a boundary, pulsed during a
       walk and during its clear), message model, crossing check of the
       sign-off run
     - passes (bench run reset_notice, commit ff6f63c). Message model:
       notice_reset and both_resets pass, reset_clear_opens_none counterexample
       as expected. Crossing check passes (6 of 6 items, whole sign-off run of the layout of commit a31a5d5).
   * - R9. A fill was installed into a way disabled after its lookup, and
       the line came back as a duplicate when the way was enabled again.
     - high
     - Install checks the current disable mask and delivers only when the
       way is disabled. With every way disabled, misses are delivered only.
     - bench run config (R9 fill into a way disabled after lookup, way disables
       clear their ways), RTL assertion in the tag pipeline that no tag read
       after the clear walk's DONE finds a valid entry in a disabled way,
       pipeline model
     - passes (bench run config, commit ff6f63c), assertion not violated.
       Pipeline model: way_disables passes.
   * - R10. A home entry was usable on tag and home alone, so a home line
       written on another chiplet stayed valid across the boundary.
     - high
     - Home entries follow the version rule and filter test of replicas.
     - bench run boundary (R10 home line written elsewhere), message-model
       check as in R6
     - passes (bench run boundary, commit ff6f63c). Message model as in R6.
   * - R11. Two outbound entries over a six-cycle credit loop carried one
       write every three cycles.
     - medium
     - Queue space is reserved at T0, and each request queue has four
       entries, enough for one write a cycle.
     - bench run workload (write_bytes_per_cycle)
     - bench run passes (workload, commit ff6f63c). The run itself does not
       judge write_bytes_per_cycle. The goals check of the whole sign-off run of the layout of commit a31a5d5
       reads 64 bytes a cycle and passes.
   * - R12. A walk started right after another took about 600 cycles,
       because of the previous clear and two crossings.
     - medium
     - The 530-cycle limit counts an unloaded walk, with the previous walk
       and its clear complete.
     - bench run walk (unloaded walks, failing above 530 cycles, and
       back-to-back walk time), bench run workload (walk_cycles)
     - passes (bench runs walk and workload, commit ff6f63c). The back-to-back
       walk time is printed and has no limit. The goals check of the
       whole sign-off run of the layout of commit a31a5d5 reads walk_cycles 523 and passes.
   * - R13. Gated registers on port paths under a hand-built trunk would miss
       the port skew limit.
     - medium
     - Port registers are ungated, and the tree builder balances gated and
       ungated sinks under a skew bound.
     - sign-off clocks check after clock tree synthesis (port_skew_ns)
     - clocks check passes (16 of 16 items, whole sign-off run of the layout of commit a31a5d5). Insertion
       delay over every register and macro clock pin spans 37.7 ps at SS
       (make clock-report, run record 010).
   * - R14. Five hold buffers on each of 2,588 macro inputs with the tree need
       about 17,000 buffers, not 12,000, and the sign-off utilization divides
       by the whole core.
     - low
     - Budget of 17,000 (about 56,000 cells, first outline 318 x 212 um), and
       utilization measured over the core less the keep-out by a project
       script. The outline fixed at RTL freeze is 347.4 x 231.6 um.
     - project utilization figure (core less the keep-out) on the placed and
       routed layouts, cell count of the signed-off layout
     - 59.9% at 318 x 212 um and 51.8% at 342 x 228 um after placement (run
       004). 52.0% at 347.4 x 231.6 um on the routed layout of commit 7dabd28.
       51.6% on the signed-off layout of commit a31a5d5, whose synthesis has
       58,488 cells by the sign-off count.
   * - S1. Two slices writing each other's home lines fill both outbound
       request channels, and each home's inbound write must be forwarded to
       memory on the full channel, so neither drains.
     - high
     - A third outbound channel carries requests to memory, which drains it
       on its own, and inbound requests need only channels 1 and 2.
     - bench run backpressure (slice request channel held while remote reads
       and writes complete), deadlock check of the message model
     - passes (bench run backpressure, commit ff6f63c). Message model: channels
       passes, shared_memory_channel deadlock as expected.
   * - S2. The walker has only the tag and set of an entry, so it could not
       compute a hash over the whole line address.
     - high
     - Both hashes use byte address bits [39:11], which a tag entry and its
       set hold.
     - bench run boundary (stale replicas across a boundary with the hash over
       bits 39:11, read by the walker and by inline probes)
     - passes (bench run boundary, commit ff6f63c)
   * - S3. A forward entered its queue at acceptance, ahead of the fill
       request of an earlier read miss of the same line, so the read returned
       the data of the later write.
     - high
     - Forwards, fill requests and forwarded reads enter the queues at T2 in
       slot order, with space reserved at T0.
     - bench run same_line (R5 write to a line with a read outstanding, a read
       miss followed by a write of the line in the next cycle, and forwards and
       fill requests in tag-slot order)
     - passes (bench run same_line, commit ff6f63c)
   * - S4. A read in the new epoch joined a miss opened in the old one and
       returned data fetched before the boundary.
     - high
     - A boundary makes every open miss deliver-only, and a later read opens
       a new entry.
     - bench run boundary (read miss, boundary, read of the same line, and a
       fill from before the walk-start), message model
     - passes (bench run boundary, commit ff6f63c). Message model: joins
       passes, joins_across_walk_start counterexample as expected.
   * - S5. After a core reset a remote write arrived before the own chiplet
       was known and was forwarded to the wrong chiplet's memory.
     - high
     - fab_in_ready[0] stays low until OWN_CHIPLET is applied, and south
       reads and writes before it get ERROR.
     - bench run reset_core (requests in the first cycle after the reset
       answered with ERROR, fab_in_ready[0] low until OWN_CHIPLET), bench run
       config (requests before own chiplet fail)
     - passes (bench runs reset_core and config, commit ff6f63c)
   * - S6. A fill requested before a core reset arrived after it and was taken
       by a new miss with the same entry number.
     - high
     - The fabric discards replies to requests from before the reset, with
       rst_core_n held until none remains, and the slice drops a fill for an
       entry that is not open.
     - bench run reset_core (stale fill offered after the reset), message
       model, system contract in the integration notes
     - passes (bench run reset_core, commit ff6f63c). Message model: core_reset
       and both_resets pass. The system contract is stated in Integration
       notes, section 2.4.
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
     - passes (bench run reset_core, commit ff6f63c). Message model: core_reset
       and both_resets pass, walk_start_before_done counterexample as expected.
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
     - passes (bench run reset_notice, commit ff6f63c). Message model:
       notice_reset and both_resets pass.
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
     - passes (bench runs same_line, config, random seeds 1 and 2, commit
       ff6f63c)
   * - L4. An EPOCH packet changed the epoch number and left the miss table
       and the filters alone. A read of the new epoch joined a miss opened
       under the old number, and the next walk trusted a filter that had
       gathered notices under the old numbering.
     - medium
     - EPOCH makes both filters untrusted, so the next two walks are
       clear-all, and makes every open miss deliver-only. It waits for an
       idle walker and for the closing clear of the last walk, which would
       otherwise mark its filter trusted again.
     - bench run config (cases 'L4 EPOCH makes open misses deliver-only',
       'L4 EPOCH untrusts both filters, notices gathered before it' and
       'L4 EPOCH behind a walk waits for it, closing clear untrusted')
     - the third case failed on the RTL of commit c0f3dac (the closing clear
       made a filter trusted after EPOCH); with commit 1b64e85 all three pass
       (bench, testbench commit 78aeaf9)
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
     - passes (bench run reset_core, commit ff6f63c). Message model: core_reset
       and both_resets pass, reset_drops_requests counterexample as expected.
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
     - passes (bench runs reset_core and reset_notice, commit ff6f63c). Message
       model: notice_reset, core_reset and both_resets pass,
       clear_all_without_freeze counterexample as expected.

2 Review of the architecture changes
====================================

Findings A1 to A5 came from a review, by reading, of the changes made to the
architecture after the first review: the third outbound channel, forwards and
fill requests in slot order with queue places reserved at T0, deliver-only
marking at walk start and EPOCH, fab_in_ready[0] held until the own chiplet is
applied, every walk freezing its ending filter, and EPOCH waiting for the
closing clear. Each was shown by a directed bench case, and where a model
could show it, by a configuration of a protocol model, run on the design as it
stood (RTL of commit 078a4e6). Findings C1 to C3 came from a reading of the
signed-off results of run record 010.

The table below gives each finding with the test that covers it. Bench
statuses come from the sign-off command's bench check in the whole sign-off
run of commit d3c5ae8 (run record 011), in which every bench run passed, and
model results from Protocol model checking, section 3.

.. list-table::
   :header-rows: 1
   :widths: 28 7 25 22 18

   * - Finding and failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - A1. A core reset of a home slice loses other chiplets' reads. The
       home slice forwards a remote READ to memory with the reply to the
       requester, and then its core reset asserts, which the old contract
       allowed with no write in flight. The fabric discarded every reply to a
       request that the reset slice had sent, so the requester's miss entry
       never closed.
     - high
     - System contract (integration notes, section on resets): the system
       quiesces every request to or through the slice, forwarded remote
       READs included, and the fabric discards only replies addressed to the
       reset slice. No RTL change, since the slice keeps no state for a READ
       it forwards.
     - bench run reset_core (case 'A1 forwarded remote READ, then core
       reset'), message model configurations home_reset_forwards,
       home_reset_drops_forwards and home_reset_drops_reads
     - fixed in the contract. The bench case passes with the fabric model of
       the new contract and fails with the old discard rule.
   * - A2. Memory may answer a READ ahead of an earlier WRITE of the same
       line. A south WRITE of home line L misses and is forwarded on channel
       2, and a READ of L misses behind it. A memory that serves reads ahead
       of buffered writes returns the old line with version E, which is
       installed and never walked away.
     - high
     - System contract (integration notes, section on the fabric): memory
       performs the READs and WRITEs of one line from channel 2 in the order
       received and may reorder only across lines. The bench's memory model
       does the same. No RTL change, since both forwards already leave on
       channel 2 in slot order.
     - bench run protocol (case 'A2 WRITE miss then READ of a home line',
       four rounds), message model configurations memory_line_order and
       memory_reorders_line
     - fixed in the contract. The bench case passes, and fails with a memory
       that performs each WRITE late (+memory_writes_late).
   * - A3. A configuration packet starves under remote traffic. A packet
       needs T1 and T2 empty, and remote requests, which outrank south ones,
       granted every third cycle keep one of them busy in every cycle. The
       WALK_START never passes, and EPOCH after a core reset starves the same
       way.
     - high
     - While the packet at the head of the south queue waits only for T1 and
       T2 to empty, no remote request is granted. Fills and the walker run
       out by themselves (specification, section on slot arbitration).
     - bench runs config (case 'A3 WALK_START under remote READs', every
       third and every second cycle) and reset_core (case 'A3 EPOCH after a
       core reset under remote READs'), pipeline model configurations
       packet_behind_remote (passes) and packet_without_hold (starves, as
       expected)
     - failed on the RTL of commit 078a4e6 (waits of 844 and 846 cycles
       against a bound of 16). Fixed by commit 1380bc2: waits of 4, 5 and 6
       cycles.
   * - A4. South requests to home lines starve behind remote WRITEs for
       channel-2 places. Memory drains channel 2 at one message in four
       cycles while two chiplets send remote WRITEs every two cycles each.
       Every freed place goes to a remote WRITE, and the south READ of a home
       line, which needs a channel-2 place even when it would hit, never gets
       one.
     - high
     - When a remote request takes the slot while the south request could
       have gone, the next slot that both can take goes to the south request
       (specification, section on slot arbitration).
     - bench run backpressure (case 'A4 south READ behind remote WRITEs'),
       pipeline model configurations south_behind_remote_writes (passes) and
       south_without_turn (starves, as expected)
     - failed on the RTL of commit 078a4e6 (818 cycles against a bound of
       64). Fixed by commit ef2b024: 12 cycles.
   * - A5. ERROR responses seemed to have no data-queue place. After a core
       reset, with xbar_rsp_ready held low, nine WRITEs before OWN_CHIPLET
       would each reserve an outbound entry and an ACK place while the ERROR
       enters the 8-entry data queue. Op 3 had no row in the tag-slot table.
     - medium
     - Already handled in the RTL: a request answered with ERROR reserves a
       data-queue place and nothing else. The interface's tag-slot table now
       has rows for ERROR requests, op 3 and configuration kinds 5 to 15
       (commit cb604cf).
     - bench run reset_core (case 'A5 errors before own chiplet with
       responses held': nine and ten WRITEs, op 3 and kinds 5 to 15 before
       and after OWN_CHIPLET, 14 WRITEs after it)
     - already handled. Passes on the RTL of commit 078a4e6 and after.
   * - C1. The README gave setup, hold, power and IR figures that involve the
       macros without saying that they rest on typical-only SRAM views.
     - low
     - The README's targets table marks those figures as estimates, as the
       integration notes do.
     - README, section on targets
     - fixed (README of run record 011)
   * - C2. The routed layout held one-site fillers (FILLERxp5), and the
       generated list allowed them, while the specification said that the
       list removes every xp5 size.
     - medium
     - Fill, decap and tap cells have no Liberty view, no signal pin and no
       drive, so they lie outside the drive rule. The cell-list script writes
       them to a list of their own, and the routed-netlist check counts them
       apart (specification, section on cells).
     - own check celllist-final of make signoff, tests/test_celllist.py
     - fixed. outside_list 0 and physical_only 1,206,179, of them 31,527
       one-site fillers (run record 011)
   * - C3. Hold slack of +4.9 ps was the smallest margin of the run, and the
       record did not say where it was.
     - medium
     - make signoff writes the worst setup and hold path of each mode and
       corner with its class (reports/worst_paths.txt). The closing repair
       aims at 8 ps of hold and 15 ps of setup, with hold buffers from the
       restricted list.
     - own step worst-paths of make signoff, tests/test_worst_paths.py
     - fixed. Hold +10.5 ps on a scan shift path at FF, +13.4 ps on the
       worst path through an SRAM (run record 011, section 3)

3 Review of the power recovery
==============================

Findings P1 to P3 came from a reading of the release 1.1 plan, which recovers
power and area at the released outline, against the released design. Findings
H1 to H3 came from a reading of the release 1.0 hand-off. Statuses come from
the whole sign-off run and the release run of release 1.1 (run record 012).

The table below gives each finding with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 28 7 25 22 18

   * - Finding and failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - P1. The plan's first targets (126 mW, 85% of registers gated) could
       not be met, because registers that drive or capture a port stay
       ungated by the specification, and they alone are about a fifth of
       all registers.
     - medium
     - The targets are at most 130 mW and at least 65% of registers behind
       a clock gate, with every port register left ungated. Gating a port
       register would be an architecture change with its own review.
     - goal power_mw of the sign-off configuration, own check gating-final
       of make signoff, tests/test_power_checks.py
     - met. 125.5 mW at the workload and 15,287 of 20,853
       registers (73.3%) behind 69 gates, with 4,338 port registers
       ungated (run record 012)
   * - P2. The mutant bar had no margin against new clock gates. A mutant on
       a gate whose registers hold fixed data through the enabled cycle
       survives as mutant 11 does, and the locked testbench cannot take a
       new test.
     - medium
     - The mutants check runs on the first gated RTL commit, before layout
       work. A survivor stays listed with its change and the reason the
       bench cannot see it, and bench runs are only added.
     - sign-off mutants check on the first gated RTL commit and in the whole
       sign-off run
     - covered. On commit 6eb5ce2 the eleven runs caught 25 of 30,
       and with the random run at seed 4 added, 26 of 30. Survivors 0, 13,
       29 and 31 are listed with their reasons in the verification
       document (run record 012, section 6)
   * - P3. The model check's shift sessions held scan_en at 1 on every pin,
       so the timer passed no edge through a clock gate and lost every gated
       register, and the check skipped a port with a model arc but no flat
       slack without failing.
     - high
     - Finding H2 below.
     - make model-check, tests/test_views.py
     - fixed, as H2
   * - H1. The timing models read up to 11 ps better than flat timing
       (notice_ready -14.1 ps setup, +11.0 ps hold at SS), which was put
       down to derates left out of their setup and hold arcs, and the
       integration notes asked the chip to add up to 20 ps of hold margin.
     - high
     - The arcs hold the derates. The difference came from the check's flat
       sessions: they kept the clock ports' driving cell, which the models
       are written without, and read the parasitics before the constraints,
       so the output loads set later never reached notice_ready and the
       other outputs. Flat sessions now read the constraints without the
       driving cell and the parasitics after them. The bound is 2 ps at
       each group's worst port, and the notes ask for no extra margin.
     - make model-check, tests/test_views.py
     - fixed. Every group within +1.6 ps better on the release 1.1
       layout (run record 012, section 7). The check fails on a model with
       the hold arc of xbar_req_valid removed
   * - H2. In shift mode a clock gate whose test enable is held at 1 passes
       no edge in the timer, so gated registers had no flat slack, and the
       scan ports that they drive or capture passed unmeasured.
     - high
     - In the model check's flat and resolved shift sessions scan_en is
       held at 1 only on the scan flops' scan enable pins, and the gates'
       test enables are left free. The check fails a port that has a model
       arc and no flat slack where arcs are required.
     - make model-check, tests/test_views.py
     - fixed. On release 1.0, 19 of the 34 scan ports had a model arc
       and no flat slack in shift. None has on release 1.1, and the test
       with such a port fails the check
   * - H3. The protocol models had not run as a whole on a released commit.
     - low
     - make model runs every configuration on the release commit.
     - make model
     - run. All 33 configurations as expected on the release commit
       1482f73 (run record 012, sections 8 and 9)

4 Review of the FILTER_OFF ECO
==============================

Findings E1 to E5 came from a reading of the release 1.2 plan, which adds
configuration kind 5 (FILTER_OFF) as an ECO on the routed release 1.1
database, against the released design. Finding J1 came from a reading of the
release 1.1 hand-off. Statuses come from the runs of run record 013.

The table below gives each finding with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 28 7 25 22 18

   * - Finding and failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - E1. The locked case file of the configuration run expects ERROR for
       kind 5, so a patched bench that plays the locked case files fails on
       the patched RTL.
     - high
     - The ECO's bench copy plays the case files that make writes into the
       ECO copy with the patched reference model. The locked case files stay
       as they are for release 1.1.
     - make eco-sources, bench check of the ECO configuration
     - closed. The whole sign-off runs of commits f5a6b0a and 5bd3b84 passed the bench check (16 of 16, twelve runs on the RTL and both netlists) on the patched RTL and bench (run record 013, sections 5 and 11)
   * - E2. A core reset clears the filter-off bit while the link may still be
       faulty, and a model that drops notices only while the bit is 1 cannot
       see the stale hit of the third walk after the reset.
     - high
     - The protocol models hold the faulty link as a state that a core reset
       does not clear, and the system sends FILTER_OFF set after each core
       reset before its first WALK_START (integration notes, system
       contract). A configuration without that packet must find the stale
       hit.
     - make model (configurations with the faulty link), bench case 4
     - closed. filter_off_core_reset passes and filter_off_not_resent finds the stale hit, with every configuration as expected in make model (38 minutes). Bench case 4 sees the stale hit without FILTER_OFF and none with it
   * - E3. Repairs after the detailed route leave unrouted cells, and the new
       sink moves the hold of the existing registers on its leaf, which sit
       0.8 ps above the goal.
     - high
     - Every repair of the ECO runs inside an incremental route session, and
       the nets of new and resized cells are routed again before the round
       ends. A second round extracts and times the whole block and repairs
       hold at every end below 8 ps plus the correlation guard, existing ends
       included. The run record gives the hold of the ends on the touched
       clock nets before and after.
     - ECO stages 7_1_patch and 5_3_eco, routing and slack checks of the ECO
       configuration
     - closed. Both rounds ended with 0 router violations and every net routed. With the 3.5 ps guard the hold round found 7 ends under 11.5 ps and added 8 hold buffers inside its incremental route, and the leaf's registers moved by +0.3 to +3.4 ps (run record 013, sections 4 and 10). Sign-off hold is +10.2 ps in the whole run of commit 5bd3b84
   * - E4. Gating the walk start's clear-all decision on the bit as well as
       on the trusted registers makes the model's failing configuration pass
       and leaves a mutant that no test can catch.
     - medium
     - The bit enters only the trusted registers' next state. The walk start
       reads the trusted registers alone.
     - make model (configuration that trusts a filter while the bit is 1),
       mutants check of the ECO configuration
     - closed. clear_trusts_while_off and walks_trust_while_off find stale data. With the walk start also reading the bit, clear_trusts_while_off passed in a separate run (1,283,762 states). Mutants caught 28 of 30 and 20 of 20, and no survivor lies in the new logic
   * - E5. The walk's DONE leaves by the status queue and FILTER_OFF's DONE by
       the data queue, so their order at the port is free, and a bench that
       judges the application point by the order of the DONEs fails on a
       correct design.
     - medium
     - The interface document states that the order is free. The bench
       judges the application point by its effect on the next walk.
     - bench case 3 of the ECO bench
     - closed. The interface document, section on ordering, leaves the order free, and case 3 passes in the config and walk runs
   * - J1. Hold at sign-off is +8.8 ps against the 8 ps goal and rests on a
       2.5 ps correlation guard between the flow's extraction and sign-off's,
       measured once.
     - medium
     - The ECO's first round is timed on sign-off's own parasitics and aims
       at 8 ps, so it spends no guard. The second round aims at 8 ps plus the
       guard on the flow's extraction. make signoff measures the guard again
       on the ECO layout (own check hold-correlation) and fails if sign-off
       reads the hold of a register within 8 ps plus three guards of hold
       lower than the flow by more than the guard. The ECO's guard is 3.5 ps,
       set apart from the frozen flow's 2.5 ps.
     - own check hold-correlation, slack check of the ECO configuration
     - closed. The guard measured again on the ECO layout with 2.5 ps was 2.66 ps, at g_channel[0].u_data_path.t2_data_q[23]/D (flow +14.9 ps, sign-off +12.2 ps), so the check failed in the run of commit f5a6b0a (run record 013, section 6). On the release 1.1 layout the largest gap within 18.5 ps of hold was 3.02 ps, so the ECO's hold round now aims at 8 ps plus a 3.5 ps guard (commit 5bd3b84). In the whole run of commit 5bd3b84 the check passed (676 ends, largest gap 3.07 ps) and sign-off hold is +10.2 ps, and the new cones' ends read within 1.8 ps on both extractions (run record 013, sections 10 and 11)

5 Review of the release 1.3 plan
================================

Findings S1 to S5 came from a reading of the release 1.3 plan, which folds
FILTER_OFF into the RTL and adds spare cells to the base layers, against the
released design. Finding T1 came from a reading of the release 1.2 hand-off,
and K1 from the open limit of release 1.2's hold guard. Statuses come from
the runs of run record 014.

The table below gives each finding with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 28 7 25 22 18

   * - Finding and failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - S1. The pins stage placed pins with place_pins from the netlist, so
       the folded RTL moves them and the rebuilt abstract cannot equal the
       committed one.
     - high
     - The pin plan is an input of the flow: a pin table generated once
       from the abstract of release 1.2 by scripts/pin_table.py, which the
       pins stage places as fixed pins. The stage stops on a port without a
       row or a row without a port.
     - rebuilt check of the sign-off command (abstract against
       views/l2s.lef), tests/test_pin_table.py
     - closed. The pins stage fixes 2,506 pins from the table (commit 6e72fc1), and the rebuilt abstract equals views/l2s.lef byte for byte in every build of the folded RTL and in the whole run of commit 9190788 (rebuilt 3 of 3). The pin table tests pass, with failures on a truncated pin, a missing end, an unknown layer and a pin off the edge
   * - S2. Spare scan flops with a tied clock stop the scan stitching and
       chain ordering and fail the floorplan and scan checks, and the repair
       steps can remove or merge spare cells and tie cells that are not
       protected.
     - high
     - Stitching, chain ordering, the flow's setup gate and every scan and
       gate check leave out unused spares by their connections. Spare cells,
       tie cells and tie nets are dont_touch and LOCKED.
     - make check (scan_flops, scan_chains), own checks scan-final and
       spares (every group complete, every input on its own tie, no cell
       moved), tests/test_spares.py
     - closed. make check and floorplan-final pass with 58 unused spare flops left out by the rule (17 chains of 792 to 1,254 flops, 0 functional flops off a chain). With the spares only LOCKED, electrical repair added 1,951 tie cells and rewired 879 spare cells; with dont_touch, no spare cell, tie cell or tie net changed from 3_1_spares to 6_final, and the spares check passes (run record 014, section 3)
   * - S3. Spares told apart by name stay exempt from the scan check after a
       later change uses one, so a functional flop could sit off the chains
       unseen.
     - high
     - One rule, by connections: an unused spare has every input on a tie
       cell and every output unloaded. A connected spare is a functional
       cell, and the stitching clears its dont_touch and puts it on a chain.
     - tests/test_spares.py (a spare flop with its clock connected fails the
       scan checks when off the chains), trial layout with one spare flop
       connected (stitched into chain 1)
     - closed. The tests show a spare flop with its clock connected failing the scan checks off the chains, and a trial layout with spare_g030_flop_1 connected stitched it into chain 1. On the release 1.3 layout the spares check failed on a removed tie and on a cell moved from its group (run record 014, section 3)
   * - S4. A mapping chosen by function alone can fail with no legal repair,
       because a metal-only change can add, resize or swap no cell (release
       1.2 needed 33 isolation buffers and 8 faster-Vt swaps).
     - high
     - The FILTER_OFF mapping is timed by a trial connection on the routed
       layout; LVT logic, isolation and hold buffers in every group, groups
       within 15 um of each one-cycle driver, and a reach derived from a
       25 ps wire budget per connection.
     - trial of the specification's spare cell section (setup and hold of
       each changed register, one-cycle nets with and without isolation),
       own check spares (reach)
     - closed. On the placed groups of the release 1.3 layout the mapping keeps at least 85 ps of setup and 32 ps of hold, and isolation buffers hold the loss of the one-cycle nets to 6 and 7 ps against 33 and 99 ps direct (specification, section on spare cells). The spares check finds every control register within 22.4 um and every one-cycle driver within 12.0 um of a group
   * - S5. The Makefile included the ECO's make file and make ci ran the
       ECO's function checks, so a fold that left the ECO folder in place
       or removed it alone would not land green.
     - medium
     - The fold, the removal of eco1, its sign-off configuration and its
       timing models, and the Makefile change land in one commit (660e01e).
     - make ci on that commit
     - closed. make ci passed on the fold's tree (7 of 7 steps, 499 s), and .ci/run passed from a clean clone of commit a56f1e9 with an empty home and build folder (517 s)
   * - T1. Release 1.1 moved 2,471 of the 2,508 pin shapes of release 1.0,
       which its README denies.
     - high
     - README and integration notes corrected (what moved and what
       integration had to redo); pins fixed from release 1.3 on (S1).
     - comparison of the committed abstracts of 378e3f6 and 1482f73, rebuilt
       check
     - closed. The README's release 1.1 section and the integration notes (section on taking release 1.1) give the moved pins, 2,471 of 2,508, and the redone top connections (commit 6e72fc1)
   * - K1. The 3.5 ps hold guard rested on two measurements of one layout
       family, and the gap between the flow's extraction and sign-off's was
       not explained.
     - medium
     - The gap was traced net by net: the engines differ (coupling on a long
       segment's far node, less capacitance on low layers in sign-off's), not
       a flow setting. The guard follows from the measured gap with the
       window rule, and the hold correlation check runs in make signoff.
     - scripts/hold_gap_trace.tcl and hold_gap_table.py on the folded RTL's
       layout, own check hold-correlation
     - closed. The gap lies in the two extraction engines and no flow setting moves it (run record 014, section 5). On the release 1.3 layout the largest gap is 4.59 ps within 23.3 ps of hold, under the 5.1 ps guard, and the hold correlation check passed in make signoff of commit 9190788

