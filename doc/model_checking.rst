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

The message model also holds the FILTER_OFF packet (kind 5) and the notice
link of each slice. A link is good or faulty, and neither a core reset nor a
notice reset changes it. While it is faulty, every notice to the slice passes
through the notice port, where it may be lost. The filter-off bit is cleared
by a core reset and kept through a notice reset. A FILTER_OFF is queued in
order with the WALK_STARTs of its slice and holds the south requests behind
it. It is applied when no walk runs and the closing clear of the last walk is
done or skipped, in any state of the restart sequence, and a core reset
discards it with the other queued packets. Applying it makes both filters
untrusted. While the bit is set, a closing clear opens its filter without
making it trusted. A checker counts the walks after the bit is cleared, and
the first two must be clear-all walks.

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

For FILTER_OFF the pipeline model also holds the trusted registers, named by
role rather than by parity: the filter of the current epoch, which the next
walk probes, and the filter of the previous epoch, which the last walk froze
and its closing clear opened. A walk starts as a clear-all walk when the
filter that it probes is untrusted, and it does not read the bit. A filter
has missed notices when the link was faulty at any time since its freeze, and
only then may a WALK_START report fewer lines than were written elsewhere.
FILTER_OFF waits at the slot as WALK_START does and takes effect in the cycle
after its slot. Its DONE passes the pipeline to the response queue at T4, with
a place reserved at T0 as for EPOCH.

In both models the system sends FILTER_OFF set whenever it owes one, that is
after the link fails and after a core reset while the link is faulty, and it
sends the slice no WALK_START while it owes one. It sends FILTER_OFF clear only
while the bit is set, the link is good and nothing is owed.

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

The FILTER_OFF configurations have a faulty link at chiplet 1 only. The table
below lists what each of them leaves out.

=======================  ========  ====================================================
Configuration            Model     Left out
=======================  ========  ====================================================
filter_off_core_reset    messages  the third chiplet, notice resets, evictions and the
                                   order check (up to two core resets of chiplet 1)
filter_off_notice_reset  messages  the third chiplet, core resets, evictions and the
                                   order check (one notice reset of chiplet 1)
filter_off_walks         pipeline  the second way and line, way disables, remote
                                   requests and notice resets
filter_off_remote        pipeline  the second way and line, way disables, partial
                                   writes and notice resets (one south request
                                   outstanding)
=======================  ========  ====================================================

In the message model configurations chiplet 0 homes the line and writes it,
and chiplet 1 reads it, so every lost notice comes from a write at the home.
Remote writes forwarded to the home, faulty links at more than one slice, and
core and notice resets together with FILTER_OFF are left out. With a third
chiplet the core reset configuration ran past five minutes. Redundant packets,
a set while nothing is owed or a clear while the bit is clear, are not sent.

In the pipeline model a notice reset still only turns the active walk into a
clear-all walk and leaves the trusted registers, whose handling at a notice
reset the message model covers, so the FILTER_OFF configurations of the
pipeline model have no notice resets. In filter_off_remote a FILTER_OFF never
meets an open miss entry, because it is the one outstanding south request,
and the remote requests granted while it waits are counted against a limit
of three, as in packet_behind_remote. A
clear-all walk that starts on an untrusted filter does not wait for the freeze
acknowledge in the model, which only adds orders.

3 Results
=========

The table below gives every configuration with its result as expected. The
figures come from one run of ``protocol/run.sh`` on the working tree that
adds FILTER_OFF to both models, on 2026-12-23 from 16:37 to 17:15 UTC.
Configurations with an expected error switch one rule, interlock or system
contract to a wrong or earlier form and must stop on that error. The states
of such a configuration vary from run to run, because the four threads reach
the error in different orders. Every configuration without FILTER_OFF that
must pass explored exactly as many states as before the change, so the new
state leaves its behaviour unchanged.

==========================  ========  ===============================  ============  ======
Configuration               Model     Expected                         States        Time
==========================  ========  ===============================  ============  ======
epochs                      messages  pass                             7,507,234     79 s
joins                       messages  pass                             4,938,980     47 s
notice_reset                messages  pass                             4,167,762     38 s
core_reset                  messages  pass                             2,732,224     25 s
both_resets                 messages  pass                             17,315,700    177 s
channels                    messages  pass                             84,402        1 s
shared_memory_channel       messages  deadlock                         52            0 s
joins_across_walk_start     messages  stale data                       4,809         0 s
clear_all_without_freeze    messages  stale data                       682,989       5 s
reset_clear_opens_none      messages  deadlock                         31,665        0 s
walk_start_before_done      messages  stale data                       264,221       2 s
reset_drops_requests        messages  fabric dropped                   16            0 s
home_reset_forwards         messages  pass                             1,048,768     13 s
home_reset_drops_forwards   messages  open miss entry                  61            0 s
home_reset_drops_reads      messages  open miss entry                  31            0 s
memory_line_order           messages  pass                             1,780,416     29 s
memory_reorders_line        messages  home copy current                1,591         0 s
filter_off_core_reset       messages  pass                             7,005,854     60 s
filter_off_notice_reset     messages  pass                             13,813,336    111 s
clear_trusts_while_off      messages  stale data                       817,109       5 s
filter_off_before_clear     messages  fewer than two clear-all walks   192,583       1 s
filter_off_not_resent       messages  stale data                       2,494,751     19 s
lookups                     pipeline  pass                             4,925,418     24 s
remote_requests             pipeline  pass                             1,638,252     10 s
way_disables                pipeline  pass                             28,743,168    142 s
walks                       pipeline  pass                             35,737,932    212 s
walks_one_way               pipeline  pass                             12,986,186    65 s
walks_remote                pipeline  pass                             1,048,128     5 s
filter_off_walks            pipeline  pass                             7,451,966     37 s
filter_off_remote           pipeline  pass                             11,552,676    69 s
partial_without_interlock   pipeline  stale data                       37,906        0 s
compare_without_flight      pipeline  stale data                       221,880       1 s
fill_ignores_writes         pipeline  stale data                       247,346       1 s
reserve_after_slot          pipeline  queue overflow                   971           0 s
walker_without_interlock    pipeline  data of another line             4,425,052     20 s
writes_skip_unusable        pipeline  stale data                       3,028,540     13 s
packet_behind_remote        pipeline  pass                             692,022       5 s
south_behind_remote_writes  pipeline  pass                             1,289,370     7 s
walks_trust_while_off       pipeline  stale data                       5,174,694     26 s
packet_without_hold         pipeline  starved: a configuration packet  47,049        0 s
south_without_turn          pipeline  starved: a south request         16,782        0 s
==========================  ========  ===============================  ============  ======

The times count the model run only, 612 s for the message model and 637 s
for the pipeline model. With the build of each configuration the full run
took 38 minutes, on a machine shared with other jobs. The longest
configuration, walks, took 212 s of its 300 s limit.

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

4.3 FILTER_OFF
--------------

The writer of the models had to decide the following.

* The faulty link is a state of each slice that neither reset changes. It may
  fail and be repaired any number of times, and it loses notices only while
  faulty.
* A link that fails owes a FILTER_OFF set before the next WALK_START, as a core
  reset during a fault does. Notices lost before the bit is applied are covered
  only because applying it makes the filter of the current epoch untrusted
  before the walk that would probe it. With that obligation removed, a separate
  run of the message model with the settings of clear_trusts_while_off, but
  the closing clear as specified, stopped on stale data after 17,820 states,
  at the first walk after the fault.
* The system clears the bit only while the link is good and it owes nothing.
* The bit enters only the closing clear. The clear-all decision of a walk
  start reads the trusted registers alone. A separate run of
  clear_trusts_while_off in which the walk start also read the bit ended
  without error after 1,283,762 states, so that second gate would hide the
  fault that the configuration shows.
* A filter's missed state starts again at its freeze and not at its clear,
  because notices of the next epoch can wait for the clear and be lost while
  they wait.

The system contract that follows is stated with the restart sequence in
*Icefield-L2S slice integration notes*. FILTER_OFF set must reach the slice
before the first WALK_START after the link may have lost a notice, and again
after every core reset before the first WALK_START, for as long as the link is
faulty. FILTER_OFF clear is sent only once the link is good.

With these rules the four FILTER_OFF configurations that must pass find no
stale data, no deadlock and no other error. Each counterexample below is a
directed case of the testbench.

* clear_trusts_while_off: the link of chiplet 1 fails and the system sends
  FILTER_OFF set, which chiplet 1 applies before its next WALK_START, so that
  walk is a clear-all walk. Its closing clear makes its filter trusted
  although the bit is set. The next walk probes the other filter, which is
  still untrusted, and is a clear-all walk too. In the epoch after it,
  chiplet 1 reads the line and installs it from memory, chiplet 0 writes it,
  and the notice is lost on the link. The third walk probes the trusted
  filter and keeps the replica, and the next read of chiplet 1 returns the
  line without the write. walks_trust_while_off shows the same case in the
  pipeline model.
* filter_off_not_resent: the link of chiplet 1 fails, and chiplet 1 is reset
  before the system has sent FILTER_OFF set. The system restarts it with
  OWN_CHIPLET and EPOCH only. The first two walks after the reset are
  clear-all walks, and the closing clear of the first makes its filter
  trusted, because the reset cleared the bit. Chiplet 1 then reads the line,
  chiplet 0 writes it, the notice is lost, and the third walk trusts that
  filter and keeps the stale replica.
* filter_off_before_clear: FILTER_OFF clear is applied while the closing clear
  of the last walk is pending. That clear then makes its filter trusted, and
  the second walk after the bit is cleared is a normal walk. With the count
  check removed, a separate run of the same configuration found no stale data
  in 1,127,598 states. FILTER_OFF clear has already made the other filter
  untrusted, so the first walk after it drops every replica of the epochs in
  which notices were lost. The wait for the clear therefore keeps the two
  clear-all walks of the specification rather than the data, and the
  testbench can see it only through the second walk after the clear, which
  must drop a replica whose line has no notice.

Cover statements in a separate copy of both models, run on the four
FILTER_OFF configurations that pass, confirmed that the models reach a
FILTER_OFF applied before EPOCH, during a notice reset, behind a queued
WALK_START and with open miss entries and staged fills, a lost notice, a
clear-all walk that drops a replica while the bit is set, and a normal walk
after the bit is cleared.
