..  ===========================================================================
..  model_checking.rst    Protocol model checking of the slice
..  ===========================================================================

=========================
Protocol model checking
=========================

1 Models
========

Two Murphi models stand in ``protocol/``. The message model holds up to
three chiplets, one or two lines, the ordered request channels, the memory
channel, fills, remote reads, notices with their epoch parity, walk starts
with their walks, and core and notice resets. A message that a state does not
expect is an error.

The pipeline model holds the tag slot of one set cycle by cycle, from the
grant at T0 to the responses at T4. It contains the tag and data ways, the
miss table with its waiting ids, one fill staging entry, the outbound queues
and the response queue as counts of entries, the walker, and the frozen
filter as the set of lines that it reports. Its only stalls are those of the
specification: the place reservation at T0, the free miss entry and join room
of a READ, the partial-write interlock, the empty pipeline and idle cycle of a
configuration packet, the wait of fill installs between a walker read and
write, the walker's wait for the freeze acknowledge, and the walker's yield of
every other slot. A FILL takes one slot for each waiting id, and its first
slot closes the entry to further READs when it reaches T2. A checker counts,
for every copy of a line, the writes granted after the copy was current. A
READ or merge that returns a copy missing an earlier write, a copy of another
line, or a line written elsewhere in the ended epoch is an error.

``make model`` (``protocol/run.sh``) builds each configuration with rumur,
compiles it with ``-O2 -mcx16`` and runs it on four threads with a limit of
five minutes. A time-out, or any result other than the expected one, fails
the run.

2 Configurations
================

The pipeline model with every source enabled has two ways, two lines, two
miss entries of two waiting ids, queues of two entries and two south requests
outstanding. It had not ended after two minutes and 29 million states, so it
runs as the six configurations below, each of which leaves some sources out.

==================  ===============================================================
Configuration       Left out
==================  ===============================================================
lookups             walks, way disables and remote requests (three south requests
                    outstanding)
remote_requests     walks, way disables and the second line
way_disables        walks, remote requests and partial writes
walks               way disables, remote requests and partial writes
walks_one_way       the second way, way disables and remote requests (filter false
                    positives included)
walks_remote        the second way, the second line and way disables (one south
                    request outstanding)
==================  ===============================================================

No configuration of the pipeline model contains EPOCH, OWN_CHIPLET or SEEDS
packets, core resets, false matches of the 16-bit join compare, or the order
of messages within an outbound channel, which the message model covers. One
response queue stands for the data and status queues.

3 Results
=========

The table below gives every configuration from the last full run of
``make model`` on 2026-12-22, from 15:19 to 15:36 UTC, in which every result
was as expected. The both_resets configuration was added with the late freeze
after a core reset and ran at 16:00 UTC, with notice_reset, core_reset and
clear_all_without_freeze again as expected. Configurations with an expected error switch one rule back to
an earlier form of the specification, or one interlock off, and must stop on
that error. The states of such a configuration vary from run to run, because
the four threads reach the error in different orders.

=========================  ========  ====================  ============  ======
Configuration              Model     Expected              States        Time
=========================  ========  ====================  ============  ======
epochs                     messages  pass                  7,507,234     63 s
joins                      messages  pass                  4,938,980     39 s
notice_reset               messages  pass                  4,167,762     29 s
core_reset                 messages  pass                  3,119,786     22 s
both_resets                messages  pass                  17,315,700    136 s
channels                   messages  pass                  84,402        1 s
shared_memory_channel      messages  deadlock              283           0 s
joins_across_walk_start    messages  stale data            4,382         0 s
clear_all_without_freeze   messages  stale data            2,543,244     16 s
reset_clear_opens_none     messages  deadlock              37,775        0 s
walk_start_before_done     messages  stale data            139,322       1 s
reset_drops_requests       messages  fabric dropped        16            0 s
lookups                    pipeline  pass                  4,925,418     20 s
remote_requests            pipeline  pass                  1,337,706     6 s
way_disables               pipeline  pass                  28,743,168    120 s
walks                      pipeline  pass                  35,737,932    141 s
walks_one_way              pipeline  pass                  12,986,186    47 s
walks_remote               pipeline  pass                  976,344       4 s
partial_without_interlock  pipeline  stale data            206,769       1 s
compare_without_flight     pipeline  stale data            233,634       1 s
fill_ignores_writes        pipeline  stale data            179,292       0 s
reserve_after_slot         pipeline  queue overflow        687           0 s
walker_without_interlock   pipeline  data of another line  4,376,299     13 s
writes_skip_unusable       pipeline  stale data            1,749,579     5 s
=========================  ========  ====================  ============  ======

The times count the model run only. With the build of each configuration the
whole run took 17 minutes.

4 Findings
==========

4.1 Message model
-----------------

The shared_memory_channel counterexample is the deadlock of two slices that
write each other's home lines when memory requests share the slice request
channel. It holds for the plan before the third outbound channel.

The joins_across_walk_start counterexample returns old data to a read that
joins a miss of the previous epoch. Marking every outstanding miss
deliver-only at walk start removes it.

The clear_all_without_freeze counterexample shows stale data when a clear-all
walk leaves the ending filter open. Notices of the next epoch then reach the
open filter after every slice has sent DONE, and the closing clear discards
them. Every walk now freezes its ending filter while the notice domain is up,
and a walk that holds no freeze skips its clear. A walk that starts while the
notice side restarts after a core reset freezes once that side is up. The
both_resets configuration holds core and notice resets together with this
late freeze.

The models also needed three system contracts, which the integration notes
state: walk start of the next epoch only after every slice has answered the
previous one, a core reset only when the slice is quiesced, and notices for a
slice whose notice domain is in reset counted as delivered.

4.2 Pipeline model
------------------

Each pipeline counterexample removes one stall of the specification.

* partial_without_interlock: a READ in the slot after a partial WRITE of its
  line reads the data before the merged line is written back.
* compare_without_flight: with the compare at T0 limited to the miss table, a
  WRITE in the slot after a READ miss of its line does not see the entry that
  the READ opens one cycle later. The FILL then installs the line without the
  write.
* fill_ignores_writes: a FILL whose first slot follows a WRITE of its line
  within two slots installs the line without the write, because the WRITE
  marks the entry deliver-only only at T2.
* reserve_after_slot: without the reservation at T0, the operations in T1 and
  T2 overfill the outbound queue.
* walker_without_interlock: a FILL installed between the walker's read and
  write of its set is overwritten with the entry that the walker read, so a
  READ of that entry returns the line of the FILL.
* writes_skip_unusable: a WRITE that updates only usable entries leaves an
  entry of the previous epoch unchanged before the freeze acknowledge. The
  walk keeps the entry, and a later READ returns it without the write.

The model lets the walker take both slots after a partial WRITE, n+1 and n+2,
and passes, so the walker needs no distance from a partial write. A READ whose
stale entry lies in a disabled way is delivered only, so a set never holds two
valid entries of one line, in a disabled way or not.
