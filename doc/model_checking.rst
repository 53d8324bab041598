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
expect is an error. A remote READ that misses at the home slice is forwarded
to memory on channel 2 with the requester as its reply address. The channel-2
queue of a chiplet also stands for the requests that its memory holds, and
memory may perform a later request ahead of an earlier one as far as its
order rule allows: the requests of one line in the order received, or any
order for the variant. A core reset may
assert only while the system's quiescence rule holds, and the replies
addressed to the slice are discarded until it is released. Besides the data
checks, every open miss entry must at all times have its READ or its FILL in
flight, so that a request lost anywhere is caught in the state that loses it.

The pipeline model holds the tag slot of one set cycle by cycle, from the
grant at T0 to the responses at T4. It contains the tag and data ways, the
miss table with its waiting ids, one fill staging entry, the outbound queues
and the response queue as counts of entries, the walker, and the frozen
filter as the set of lines that it reports. Its only stalls are those of the
specification: the place reservation at T0, the free miss entry and join room
of a READ, the partial-write interlock, the empty pipeline and idle cycle of a
configuration packet, the wait of fill installs between a walker read and
write, the walker's wait for the freeze acknowledge, and the walker's yield of
every other slot. Remote requests wait while a configuration packet waits
only for T1 and T2 to empty, and remote and south requests that can both go
take turns. A FILL takes one slot for each waiting id, and its first slot
closes the entry to further READs when it reaches T2. A checker counts,
for every copy of a line, the writes granted after the copy was current. A
READ or merge that returns a copy missing an earlier write, a copy of another
line, or a line written elsewhere in the ended epoch is an error. Four
configurations also count the remote requests granted ahead of the south
request at the head of its queue, and stop when the count passes a limit. A
configuration packet counts every remote request granted while it waits only
for T1 and T2 to empty. A south READ or WRITE counts the remote requests that
take the last channel-2 place that it needs while it could go. The count
starts again when the south request is granted.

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

The configurations for the wait limits have one way, one line, and no way
disables, notice resets or partial writes. packet_behind_remote has WALK_START
packets and one south request outstanding, and south_behind_remote_writes has
no walks.

No configuration of the pipeline model contains EPOCH, OWN_CHIPLET or SEEDS
packets, core resets, ERROR responses, false matches of the 16-bit join
compare, or the order of messages within an outbound channel, which the
message model covers. One response queue stands for the data and status
queues, so an overflow of one of them that the other would not share, as with
ERROR responses before OWN_CHIPLET, is left to the testbench.

The message model configurations for the core reset of a home slice have
three chiplets and one line homed on chiplet 0. Every chiplet reads and
writes it, and chiplet 0 alone is reset, up to twice, with no boundaries and
no notice resets. Those for the order of memory have two chiplets and two
lines, both homed on chiplet 0, so that the memory of chiplet 0 receives
requests of both lines. Chiplet 1 may be reset once, and there are no
boundaries. Because the channel-2 queue stands for memory as well, the model
cannot tell a forwarded READ still in the slice from one held by memory. It
therefore does not separate the discard rule from the quiescence rule, and
shows only that quiescence covering forwarded READs removes the loss.

3 Results
=========

The table below gives every configuration with its result as expected. The
message model results come from the last full run of ``make model`` on
2026-12-22, from 21:55 to 22:20 UTC. The pipeline model gained the hold of
remote requests behind a waiting packet and the turn between remote and south
requests after that run, and all its configurations ran again on the same
day, from 22:31 to 22:38 UTC. Configurations with an expected error switch
one rule back to an earlier form of the specification, or one interlock off,
and must stop on that error. The states of such a configuration vary from run
to run, because the four threads reach the error in different orders.

==========================  ========  ===============================  ============  ======
Configuration               Model     Expected                         States        Time
==========================  ========  ===============================  ============  ======
epochs                      messages  pass                             7,507,234     78 s
joins                       messages  pass                             4,938,980     49 s
notice_reset                messages  pass                             4,167,762     39 s
core_reset                  messages  pass                             2,732,224     26 s
both_resets                 messages  pass                             17,315,700    178 s
channels                    messages  pass                             84,402        1 s
shared_memory_channel       messages  deadlock                         378           0 s
joins_across_walk_start     messages  stale data                       9,047         0 s
clear_all_without_freeze    messages  stale data                       2,358,044     20 s
reset_clear_opens_none      messages  deadlock                         27,704        1 s
walk_start_before_done      messages  stale data                       297,842       3 s
reset_drops_requests        messages  fabric dropped                   16            0 s
home_reset_forwards         messages  pass                             1,048,768     12 s
home_reset_drops_forwards   messages  open miss entry                  131           0 s
home_reset_drops_reads      messages  open miss entry                  26            0 s
memory_line_order           messages  pass                             1,780,416     26 s
memory_reorders_line        messages  home copy current                1,580         0 s
lookups                     pipeline  pass                             4,925,418     19 s
remote_requests             pipeline  pass                             1,638,252     8 s
way_disables                pipeline  pass                             28,743,168    107 s
walks                       pipeline  pass                             35,737,932    131 s
walks_one_way               pipeline  pass                             12,986,186    39 s
walks_remote                pipeline  pass                             1,048,128     4 s
packet_behind_remote        pipeline  pass                             692,022       2 s
south_behind_remote_writes  pipeline  pass                             1,289,370     6 s
partial_without_interlock   pipeline  stale data                       117,284       0 s
compare_without_flight      pipeline  stale data                       158,099       1 s
fill_ignores_writes         pipeline  stale data                       80,159        0 s
reserve_after_slot          pipeline  queue overflow                   739           0 s
walker_without_interlock    pipeline  data of another line             1,719,822     4 s
writes_skip_unusable        pipeline  stale data                       545,477       1 s
packet_without_hold         pipeline  starved: a configuration packet  46,896        1 s
south_without_turn          pipeline  starved: a south request         40,448        0 s
==========================  ========  ===============================  ============  ======

The times count the model run only, 433 s for the message model and 323 s
for the pipeline model. With the build of each configuration the full run
took 25 minutes and the pipeline run 7 minutes, on a machine shared with
other jobs.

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

The home_reset_drops_forwards counterexample loses a remote read at a core
reset of its home slice. Another chiplet misses on the line homed on
chiplet 0, chiplet 0 misses as well and forwards the READ to memory with the
requester as its reply address, and chiplet 0 is then reset. The earlier rule
allowed this, because no write was in flight, and the READ is lost with the
reset slice's requests, whose replies the fabric discarded. The requester's
miss entry never closes. In home_reset_drops_reads the READ is still on its
way to chiplet 0 and the fabric drops it at the reset. In the slice each such
loss holds one of the 16 miss entries for good, and once all are held every
READ waits. home_reset_forwards passes with a quiescence rule that covers
every request to the slice and every READ that it forwarded, and with a
discard rule that covers only the replies addressed to the reset slice.

The memory_reorders_line counterexample installs a stale home line. Chiplet 0
writes its home line, which misses and is forwarded to memory on channel 2,
and then reads it, which misses and sends its fill request after the write.
Memory answers the READ first, with the line before the write and the
version E of the request, and the slice installs it. The home copy is then
current for the epoch but lacks the write, and no walk removes it, because a
chiplet sends no notice to its own slices. memory_line_order passes with
memory performing the requests of one line in the order received and
reordering requests of different lines. The counterexample runs without the
order check, which would otherwise stop it at the READ that overtakes the
write, one step before the install.

The models also needed five system contracts, which *Icefield-L2S slice
integration notes* state in sections 2.1, 2.3 and 2.4. The WALK_START of an
epoch reaches a slice only after every slice has sent the DONE of the
previous one. A core reset asserts only while no request to or through the
slice is in flight, forwarded READs included. The fabric discards during a
core reset only the replies addressed to the reset slice, and delivers
those addressed to other slices. Memory performs the READs and WRITEs of one
line from channel 2 in the order received. The notices for a slice whose
notice domain is in reset may be dropped and counted as delivered.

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

Both starvations of the slot arbitration have their rules in the model,
each behind a switch. In packet_without_hold a WALK_START
waits at the head of the south queue while remote requests arrive, and the
slot grants them ahead of the packet. The first takes the slot in which the
packet could have gone, and those that follow are granted at least every
other cycle, so T1 or T2 is always busy and the packet never finds both
empty. The model stops at the fourth remote request granted while the packet
waits. The turn does not help here, because the packet never becomes able to
go. packet_behind_remote passes with the hold, under which no remote request
is granted while the packet waits only for T1 and T2, so its count stays at
zero.

In south_without_turn a south READ of a home line waits for a channel-2 place
while remote requests keep arriving. Each time the fabric takes a channel-2
message, the freed place goes to the waiting remote request, and the model
stops when the READ has lost the fourth such place. south_behind_remote_writes
passes with the turn and a limit of three lost places. The turn bounds the
count at one, and the same configuration passes with a limit of one.

The model lets the walker take both slots after a partial WRITE, n+1 and n+2,
and passes, so the walker needs no distance from a partial write. A READ whose
stale entry lies in a disabled way is delivered only, so a set never holds two
valid entries of one line, in a disabled way or not.
