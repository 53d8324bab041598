=============================
Icefield-L2S slice interface
=============================

1 Design
========

The slice is one of the 32 L2 slices of a compute chiplet. It holds 64 KB in
256 sets of four 64-byte ways. Lines homed on this chiplet are held as home
lines, and lines homed on any of the other seven chiplets are held as read-only
replicas. Every entry carries the epoch version in which its data was served.

Every write is performed on the local copy when the line is present and is
forwarded to the line's home. The slice never allocates on a write miss and
never holds dirty data, so an eviction sends nothing. Writes that other
chiplets make to home lines arrive on the fabric port and pass through the
slice on their way to memory.

At a kernel boundary the write notices gathered during the ending epoch form a
frozen Bloom filter. A walker then visits all 256 sets, clears every entry that
the filter reports and moves every other entry of the ending epoch into the new
one. Until the walker has passed a set, a lookup in that set probes the frozen
filter inline.

The slice has four port groups. Requests and responses of the chiplet
crossbar are on the south edge, the fabric to the other chiplets and to memory
is on the north edge, write notices from the die-to-die adapter are on the
west edge, and clocks, resets and scan are on the east edge.

2 Ports
=======

Every signal is sampled on the rising edge of the clock given in the table.
Every output depends only on registers of that clock, and no output depends
on an input in the same cycle. Widths are in bits.
Buses carry bit 0 as their least significant bit, and byte i of a line is
data bits [8i+7:8i].

The ports of the slice are listed below.

==================  ====  =====  ==========  =====  ===============================================================================================
Name                Dir   Width  Clock       Edge   Meaning
==================  ====  =====  ==========  =====  ===============================================================================================
xbar_req_valid      in    1      clk_core    south  Request valid
xbar_req_ready      out   1      clk_core    south  Slice accepts a request
xbar_req_op         in    2      clk_core    south  Operation (section 5.1)
xbar_req_id         in    8      clk_core    south  Request id, returned with the response
xbar_req_addr       in    40     clk_core    south  Byte address of the line. Bits [5:0] are ignored, and bits [10:6] are used in no lookup and are passed on in outbound messages
xbar_req_home       in    3      clk_core    south  Home chiplet of the line, from address translation
xbar_req_wdata      in    512    clk_core    south  Write data, or the payload of a configuration packet
xbar_req_wmask      in    64     clk_core    south  Byte mask of a write, bit i for byte i
xbar_rsp_valid      out   1      clk_core    south  Response valid
xbar_rsp_ready      in    1      clk_core    south  Crossbar accepts a response
xbar_rsp_id         out   8      clk_core    south  Id of the request answered
xbar_rsp_status     out   2      clk_core    south  Kind of response (section 5.2)
xbar_rsp_data       out   512    clk_core    south  Read data for status DATA, zero otherwise
fab_out_valid       out   1      clk_core    north  Outbound message valid
fab_out_vc          out   2      clk_core    north  Outbound channel of the message (section 3.2)
fab_out_ready       in    3      clk_core    north  Fabric accepts a message, bit v for channel v
fab_out_kind        out   2      clk_core    north  READ, WRITE or DATA (section 6.1)
fab_out_dest        out   4      clk_core    north  Destination, memory flag in bit 3 and chiplet in bits [2:0]
fab_out_reply       out   3      clk_core    north  Chiplet to which the data of a READ is to be sent
fab_out_addr        out   34     clk_core    north  Line address, byte address bits [39:6]
fab_out_id          out   8      clk_core    north  Transaction id
fab_out_version     out   6      clk_core    north  Current epoch of the slice
fab_out_mask        out   64     clk_core    north  Byte mask of a WRITE
fab_out_data        out   512    clk_core    north  Data of a WRITE or DATA message
fab_in_valid        in    1      clk_core    north  Inbound message valid
fab_in_vc           in    1      clk_core    north  Inbound channel of the message (section 3.2)
fab_in_ready        out   2      clk_core    north  Slice accepts a message, bit v for channel v
fab_in_kind         in    2      clk_core    north  READ, WRITE or FILL (section 6.2)
fab_in_src          in    3      clk_core    north  Chiplet that sent the message
fab_in_home         in    3      clk_core    north  Home chiplet of a filled line
fab_in_addr         in    34     clk_core    north  Line address, byte address bits [39:6]
fab_in_id           in    8      clk_core    north  Transaction id
fab_in_version      in    6      clk_core    north  Version of a filled line
fab_in_mask         in    64     clk_core    north  Byte mask of a WRITE
fab_in_data         in    512    clk_core    north  Data of a WRITE or FILL
notice_valid        in    1      clk_notice  west   Notice valid
notice_ready        out   1      clk_notice  west   Slice accepts a notice
notice_addr         in    34     clk_notice  west   Line address of a line written on another chiplet
notice_epoch        in    1      clk_notice  west   Parity of the epoch in which that write was made
clk_core            in    1                  east   Core clock, 937.5 ps
clk_notice          in    1                  east   Notice clock, 1000 ps, asynchronous to clk_core
rst_core_n          in    1      async       east   Core domain reset, active low
rst_notice_n        in    1      async       east   Notice domain reset, active low
scan_en             in    1                  east   Scan shift enable for both domains
scan_in             in    17     see note    east   Scan chain inputs
scan_out            out   17     see note    east   Scan chain outputs
==================  ====  =====  ==========  =====  ===============================================================================================

Scan chains 0 to 15 are clocked by clk_core and chain 16 by clk_notice. In the
RTL the scan outputs are tied low, and the chains exist only in the
scan-inserted netlist. The slice checks no address against its own slice
select.

3 Handshakes
============

3.1 South and west ports
------------------------

A request, response or notice is transferred on a rising edge at which both
valid and ready are high. The slice drives xbar_req_ready and notice_ready from
registers, and neither depends on a valid in the same cycle. The sender may
lower valid or change the payload after any cycle that ended without a
transfer, and the slice takes nothing from such a cycle.

Once the slice raises xbar_rsp_valid, it keeps it high with xbar_rsp_id,
xbar_rsp_status and xbar_rsp_data unchanged until the response is transferred.

3.2 North port
--------------

Each direction of the fabric port is one 512-bit bus that carries several
virtual channels. The outbound bus has three channels and the inbound bus two,
as listed below.

=========  ===  ===================================================================
Direction  vc   Carries
=========  ===  ===================================================================
out        0    requests to a slice of another chiplet (READ, WRITE)
out        1    responses to other chiplets (DATA)
out        2    requests to this chiplet's memory (READ, WRITE)
in         0    requests from slices of other chiplets (READ, WRITE)
in         1    responses to this slice (FILL)
=========  ===  ===================================================================

A message is transferred on channel v at a rising edge at which valid is high,
the vc field equals v and ready[v] is high. The receiver drives each ready from
a register, independent of valid and vc in the same cycle, so the sender may
choose its channel from the readies. On either bus the sender may change the
channel or the message after any cycle that ended without a transfer. A
testbench counts transfers only.

The slice holds the head message of each outbound channel in its own register
and presents one of them at a time. Channels 1 and 2 are always active, and
channel 0 is active in a cycle when its ready is high in that cycle or in one
of the 63 cycles before. The slice keeps presenting a message until it is
transferred or, on channel 0, until channel 0 is no longer active. It then
presents the next channel with a message in round-robin order after the one
presented, active channels first, and it offers a withdrawn message again
later. A message presented on channel 1 or 2 is therefore never withdrawn.
The messages of one channel are transferred in the order in which they
entered it.

In the bounds below, N0, N1 and N2 are numbers of cycles such that the ready
of channel 0, 1 or 2 is high at least once in every N0, N1 or N2 consecutive
cycles, and M0 is the smaller of N0 and 64 (64 when the ready of channel 0
may stay low). A message that is the head of channel 1 or 2 is transferred
at the latest in the (1 + M0 + N1 + N2)th cycle in which it is the head,
whatever the spacing of the readies. A message that is the head of channel 0,
whose ready is high at least once in every 64 cycles, is transferred at the
latest in the (1 + N0 + N1 + N2)th cycle in which it is the head, provided
that this ready has been high since the last reset, and 64 cycles later
otherwise. With N1 and N2 of 64 or less, every bound is at most 193 cycles,
and 257 before channel 0's first ready after a reset.

A presentation on channel 0 without a transfer lasts at most 64 cycles, and a
presentation on channel 1 or 2 lasts until the next ready of its channel.
While a channel whose ready is high once in every N cycles holds messages
(N up to 64 for channel 0), each of its messages can stay presented for up
to N cycles, in which the other two channels transfer nothing, so each of
the others moves about one message in every N cycles. While the readies of
channels 1 and 2 stay high and one of them holds a message, the port is
never more than 65 cycles in a row without a transfer, whatever the ready of
channel 0 does. A channel 0 whose ready stays low is withdrawn at the latest
64 cycles after its last ready, and is then presented only while channels 1
and 2 hold no message. With every ready high, a message is transferred in
every cycle that follows a cycle at whose end a channel still held a message
that had entered it in an earlier cycle, so the messages queued on one
channel leave in consecutive cycles.

Readies on the three outbound channels are independent. The slice needs
outbound channels 1 and 2 to make progress on inbound channel 0, and never
outbound channel 0 (section 7.1).

4 Addresses, lines and tags
===========================

4.1 Address split
-----------------

The slice splits a byte address as shown below. The fabric and notice ports
carry the line address, which is the byte address without its six offset bits,
so line address bit j is byte address bit j+6.

=============  ==============  =============================================================
Byte address   Line address    Use
=============  ==============  =============================================================
[5:0]          none            offset in the line, ignored on requests
[10:6]         [4:0]           slice select, ignored by the slice and used by the fabric
[18:11]        [12:5]          set index, 256 sets
[18:13]        [12:7]          row of the Bloom filter
[39:19]        [33:13]         tag, 21 bits
[39:11]        [33:5]          input of the two filter hashes, 29 bits
=============  ==============  =============================================================

4.2 Tag entries
---------------

A set holds four ways. The tag of way w is held in tag macro w, and its data in
two data macros, one for bytes 0 to 31 and one for bytes 32 to 63, all at the
set index as macro address. A tag entry has the 34-bit layout given below.

=======  ========  ===============================================================
Bits     Field     Meaning
=======  ========  ===============================================================
[20:0]   tag       byte address bits [39:19]
[21]     valid     entry holds a line
[22]     replica   home differed from the own chiplet at install
[25:23]  home      home chiplet of the line
[31:26]  version   epoch in which the home served the data
[33:32]  reserved  written as zero, ignored on read
=======  ========  ===============================================================

The tag entries are not visible at the ports. The layout is given for the
reference model and for assertions on the macro contents.

5 South requests and responses
==============================

5.1 Operations
--------------

The operation of a request is encoded in xbar_req_op as follows.

=====  ========  ==========================================================================
Value  Name      Meaning
=====  ========  ==========================================================================
0      READ      read of the 64-byte line at xbar_req_addr
1      WRITE     write of the bytes of xbar_req_wdata enabled by xbar_req_wmask
2      CONFIG    configuration packet in xbar_req_wdata (section 5.3)
3      reserved  answered with ERROR, no effect
=====  ========  ==========================================================================

A WRITE whose mask is all ones is a full-line write. A WRITE with any other
mask, all zeros included, is a partial write.

5.2 Responses
-------------

Every accepted request gets exactly one response, which carries its id. The
crossbar never has two requests with the same id outstanding, and responses may
be returned in any order. The status codes are listed below.

=====  ======  ============================================================================
Value  Name    Sent for
=====  ======  ============================================================================
0      DATA    a READ, with the line in xbar_rsp_data
1      ACK     a WRITE, once its forward has been transferred and its local update is done
2      DONE    a CONFIG packet of kinds 0 to 5, once its effect is complete (section 5.3)
3      ERROR   op 3, a CONFIG packet of kinds 6 to 15, and a READ or WRITE before the own chiplet is known
=====  ======  ============================================================================

A request answered with ERROR has no effect. It makes no lookup, no
allocation and no forward. xbar_rsp_data is zero for every status other than
DATA.

Responses come from two queues, which are listed below.

============  =======  ==================================================================
Queue         Entries  Holds
============  =======  ==================================================================
data queue    8        DATA, ERROR and the DONE of OWN_CHIPLET, EPOCH, SEEDS and
                       FILTER_OFF, in the order in which their operations passed the
                       tag slot
status queue  12       ACK, in the order in which the forwards were transferred, and the
                       DONE of WAY_DISABLE and WALK_START when their walk ends
============  =======  ==================================================================

When both queues hold a response, the port takes the next one from the queue
that did not give the last response transferred, the data queue first after a
reset. A queue that is full holds back
the requests that would enter it at the tag slot (section 7.1).

5.3 Configuration packets
-------------------------

A configuration packet is a request with op CONFIG. Its kind is in
xbar_req_wdata[3:0], its fields are in the bits listed below, and all other
payload bits and xbar_req_wmask are ignored. A packet passes the tag slot in
order with the other south requests. It is granted only when the two pipeline
stages after the slot are empty, and it takes effect in the next cycle, in
which the slot grants nothing. A packet behind a running walk can wait for the
walk to end, because the walker keeps one of the two stages busy. A packet that waits holds every later south
request behind it, while fabric traffic and fills go on. Once the packet waits
only for the two stages to empty, remote requests are held back until it is
granted, which takes at most two cycles when no fill or walker operation takes
the slot.

====  ===========  ====================  ====================================  =====================================
Kind  Name         Field                 Applied                               DONE sent
====  ===========  ====================  ====================================  =====================================
0     OWN_CHIPLET  wdata[10:8]           at the slot                           when applied
1     EPOCH        wdata[13:8]           when the walker is idle and the       when applied
                                         clear after the last epoch walk
                                         is done or skipped
2     SEEDS        wdata[363:16]         at the slot                           when applied
3     WAY_DISABLE  wdata[11:8]           when the walker is idle               when the disabled ways are cleared
4     WALK_START   none                  when the walker is idle and the       when the walk has ended
                                         clear after the last epoch walk
                                         is done or skipped
5     FILTER_OFF   wdata[8]              when the walker is idle and the       when applied
                                         clear after the last epoch walk
                                         is done or skipped
====  ===========  ====================  ====================================  =====================================

The walker is idle when no walk runs and the DONE of the last walk has entered
the status queue. Kinds 6 to 15 are answered with ERROR and have no effect.

OWN_CHIPLET sets the chiplet number of this slice. Until the first one after a
core reset, READ and WRITE requests are answered with ERROR and
fab_in_ready[0] stays low. Configuration packets are served normally.

EPOCH sets the current epoch E. It also makes both filters untrusted, so the
next two walks are clear-all walks (section 8.5), and it makes every open miss
entry deliver-only. It waits for the closing clear of the last walk, because
that clear would otherwise mark its filter trusted again. EPOCH is meant for
initialization.

SEEDS holds the twelve 29-bit hash masks. The mask of hash h (0 or 1), bit b
(0 to 5) is wdata[16 + 29 x (6h + b) +: 29], and its bit i selects line
address bit 5+i (byte address bit 11+i). They are copied for a filter when the
walk that froze it ends, and the filter is opened with them (section 8.3). A
filter keeps the masks it was opened with.

WAY_DISABLE holds one bit per way, and bit w = 1 disables way w. The new mask
applies at once to hits and to victim choice. A walk then clears every valid
entry of a disabled way in all 256 sets, with no version change and no probe,
and DONE is sent when that walk ends. A zero bit enables its way again.
WAY_DISABLE leaves open miss entries as they are.

WALK_START ends the epoch (section 8.3).

FILTER_OFF writes wdata[8] into the filter-off bit. Every FILTER_OFF makes
both filters untrusted, whether it sets the bit or clears it, and while the
bit is 1 no filter becomes trusted, so every epoch walk is a clear-all walk
(section 8.5). It waits for the closing clear of the last walk for the same
reason as EPOCH. Unlike EPOCH it needs no epoch number and leaves E, the
seeds, the way disables, the open miss entries, the queues and all other state
as they are. FILTER_OFF serves a slice whose notice link loses notices while
the notice domain is up (integration notes, section on notice link faults).
Release 1.1 has no filter-off bit and answers kind 5 with ERROR.

6 Fabric messages
=================

6.1 Outbound messages
---------------------

The slice sends three kinds of message, encoded in fab_out_kind as follows.

=====  ======  ====  ==================================================================
Value  Name    vc    Sent for
=====  ======  ====  ==================================================================
0      READ    0, 2  a fill request after a read miss, or a remote read that missed
1      WRITE   0, 2  the forward of a south write or of a remote write
2      DATA    1     the answer to a remote read that hit
3      none          never sent
=====  ======  ====  ==================================================================

fab_out_dest names a chiplet in bits [2:0] and has bit 3 set when the
destination is that chiplet's memory. A message with bit 3 set is sent on
channel 2, a request with bit 3 clear on channel 0, and DATA on channel 1. The
destination slice is the one whose slice select equals line address bits [4:0].
The fields of each message are given below, where own is the own chiplet
number, home is xbar_req_home, requester is fab_in_src of the remote request,
and E is the current epoch when the operation passes the tag slot. A field
marked undefined carries no meaning.

=============  ========================  ======================  ===========================  ==================
Field          READ, fill request        READ, remote read       WRITE                        DATA
=============  ========================  ======================  ===========================  ==================
dest           {0, home} for a replica,  {1, own}                {0, home} for a replica,     {0, requester}
               {1, own} for a home line                          {1, own} for a home line
                                                                 or a remote write
reply          own                       requester               undefined                    own
addr           line address              line address            line address                 line address
id             miss entry in [3:0],      fab_in_id               xbar_req_id, or fab_in_id    fab_in_id
               zero in [7:4]                                     of a remote write
version        E                         E                       E                            E
mask           zero                      zero                    write mask                   all ones
data           undefined                 undefined               write data as received       the line
=============  ========================  ======================  ===========================  ==================

A line is a replica line when its home differs from the own chiplet and a home
line otherwise. A receiver of a WRITE uses only the bytes that the mask enables.

6.2 Inbound messages
--------------------

The slice takes the message kinds listed below in fab_in_kind.

=====  ========  ====  ==========================================================================
Value  Name      vc    Meaning and fields used
=====  ========  ====  ==========================================================================
0      READ      0     remote read of a home line. Uses src, addr and id
1      WRITE     0     remote write to a home line. Uses addr, id, mask and data
2      FILL      1     answer to a READ. Uses id[3:0] (miss entry), home, version and data
3      reserved  0, 1  taken and dropped
=====  ========  ====  ==========================================================================

A FILL carries the id and line address of the READ that it answers.
Memory answers with the version that the READ carried, and a home slice that
hits answers with its own current epoch. fab_in_home is the home chiplet of the
line, which is the chiplet that the READ was sent to, or the own chiplet for a
READ sent to memory.

A message whose kind does not belong to its channel (READ or WRITE on channel
1, FILL on channel 0) is taken when its ready is high and dropped, like kind 3.
A FILL whose entry is not open is taken and dropped too, with no install and
no response.

7 Operation
===========

7.1 Tag slot
------------

Every lookup, install and tag update passes one tag slot, which takes one
operation a cycle. The sources are, in order of priority, the walker, fill
installs, remote requests from inbound channel 0 and south requests. While
other sources wait, the walker takes at most every other slot. Remote and
south requests that can both go take turns. After a remote request is granted
while the south request could go, the south request is granted in the next
slot that both can take.

An operation is granted only when a place has been reserved for everything
that it can produce. The places that each request needs at the slot are listed
below. A source that lacks one waits, and a lower-priority source that has its
places may take the slot. The order of operations within one source is always
kept.

================================  ==============================================================
Request                           Needs at the slot
================================  ==============================================================
south READ                        an entry in the outbound request queue of its line (channel 0
                                  for a replica line, channel 2 for a home line), a data queue
                                  place, a free miss entry for itself and for each READ in the
                                  two stages after the slot, and room to join an open entry
south WRITE                       an entry in the outbound request queue of its line, and an
                                  ACK place: the status queue entries in use and the ACKs still
                                  to come number at most 10 before this WRITE
remote READ                       an entry on outbound channels 1 and 2
remote WRITE                      an entry on outbound channel 2
FILL                              a data queue place for each of its slots
CONFIG, kinds 0 to 5              the two stages after the slot empty (section 5.3), and a data
                                  queue place for a packet answered when applied
CONFIG, kinds 6 to 15             a data queue place for its ERROR
op 3                              a data queue place for its ERROR
READ or WRITE before OWN_CHIPLET  a data queue place for its ERROR
================================  ==============================================================

A request answered with ERROR reserves no outbound entry, no miss entry and
no ACK place, so ERRORs cannot fill the ACK count, and the data queue cannot
overflow while xbar_rsp_ready is held low.

Two of these needs hold a request back when its own outcome would not use
them. A READ waits while no miss entry is sure to be free, even when it would
hit. The room to join counts the ids waiting in an open entry of the READ's
line, compared on the whole line address, and the READs in the three stages
after the slot that match it in line address bits [20:5]. In its first cycle
at the slot a READ is counted against the open entry with the most waiting
ids, whatever its line. A READ can therefore wait behind READs in flight of
another line that matches in those bits, and for one cycle behind any entry
with four waiting ids, but never behind a table entry of another line.

Operations on one set keep further distance, as below.

* A partial WRITE in slot n reserves the data access of slot n+2 for its
  write-back, whether it hits or misses. Slot n+1 takes no lookup or fill
  install on the same set, and slot n+2 serves only the walker, which may
  also take slot n+1.
* A FILL install and every tag write wait while the walker has read their set
  and not yet written it.

7.2 Outcomes
------------

The result of each operation at the tag slot is given below. A hit means that a
usable entry (section 7.3) of an enabled way holds the line.

=================  ==========================================================  =============================================================
Operation          Hit                                                         Miss
=================  ==========================================================  =============================================================
READ               DATA with the line                                          miss entry opened or joined, fill requested (section 7.4)
full-line WRITE    line written, forwarded, ACK                                forwarded, ACK, no allocation
partial WRITE      line read, merged and written back, forwarded, ACK          forwarded, ACK, no allocation
remote READ        DATA on channel 1 with version E                            READ forwarded to memory, reply to the requester, no allocation
remote WRITE       line written or merged, forwarded to memory                 forwarded to memory, no allocation
FILL               not applicable                                              installed and delivered, or delivered only (section 7.4)
CONFIG             not applicable                                              applied in order (section 5.3)
=================  ==========================================================  =============================================================

A south WRITE to a replica line is forwarded on channel 0 to the home chiplet's
slice, and one to a home line on channel 2 to memory. A remote WRITE is always
forwarded on channel 2 to memory. A remote request sends no response to the
south port.

7.3 Usable entries
------------------

An entry of an enabled way is usable for a lookup when it is valid, its tag
matches, its home matches, and one of these holds:

* its version equals E, or
* its version equals E-1, an epoch walk is active and is not a clear-all walk,
  the freeze of its filter has been acknowledged, the walker had not written
  the set when the lookup read it, and the frozen filter does not report the
  line.

Epoch arithmetic is modulo 64. The home is matched against xbar_req_home for a
south request and against the own chiplet for a remote request.

A WRITE updates every valid entry of an enabled way of version E or E-1 whose
tag and home match, usable or not. An entry of version E-1 that is not usable before the
freeze is acknowledged may still survive the walk, and it must then hold the
written data.

A valid entry with a matching tag that is not usable is stale, whatever its
home and whether or not its way is enabled. A READ treats it as a miss, and
its fill goes to the stale entry's way (section 7.4), so that a set never holds
two valid entries for one line. No disabled way holds a valid entry once the
DONE of the WAY_DISABLE has been sent.

7.4 Misses and fills
--------------------

Outstanding misses are held in a table of 16 entries. A READ that misses opens
an entry and sends a fill request, unless an entry for the line that is not
deliver-only is already open. In that case the READ joins the entry. An entry
holds up to four waiting ids, and a READ that would be the fifth waits at the
slot. The compare against open entries covers the table and the operations in
the two stages after the slot, so two READs of one missing line in consecutive
slots send one fill request.

The victim way is chosen at the lookup, as follows:

1. The way of the stale entry of the line, if the set holds one. When that way
   is disabled, the miss is delivered only.
2. Otherwise the lowest-numbered enabled way that is invalid.
3. Otherwise the first enabled way at or after a round-robin pointer. The
   slice has one pointer for all sets, which moves to the way after the chosen
   one whenever a READ miss that opens an entry takes its way from it.
4. With no way enabled, the miss is delivered only.

An entry becomes deliver-only in these cases:

* a south or remote WRITE to its line reaches the second stage after the slot,
* a WALK_START or EPOCH takes effect,
* its victim choice gave no way.

A READ of the line in the slot right after the READ that opened the entry still joins it, also when its victim choice gave no way. A later READ of the line opens a new entry with its own fill request.

A FILL names its entry in fab_in_id[3:0] and takes one slot for each waiting
id. Its first slot installs the line, and each slot enters one DATA response.
The line is installed in the way chosen at the lookup only when all of these
hold:

* the entry is not deliver-only,
* no WRITE to the line took one of the two slots before the FILL's first slot,
* the FILL version equals E,
* the chosen way is still enabled.

The FILL data is delivered to every waiting id in every case, and the entry is
freed after the last slot. The first slot of a FILL closes its entry to
further READs. READs granted before that slot are counted, and each gets a
slot. A FILL is held in one of FILL_ENTRIES fill staging
entries (1 by default, 1 to 3) until its last slot, and fab_in_ready[1] is low
while all of them are in use. With one entry, a single FILL that waits for the
slot, for example behind a walk, holds the channel.

7.5 Writes
----------

A write that updates an entry (section 7.3) does so in place. A full-line
write uses the data access of its own slot. A partial write in slot n reads
the line, merges the enabled bytes and writes the merged line with the data
access of slot n+2.
A walker write of the same set may go with that write-back, because the walker
writes only tags.

Every write is forwarded, hit or miss. The forward enters its outbound queue
two stages after the slot, in slot order. A south WRITE is answered with ACK
once its forward has been transferred on the fabric, and its local update is
done by then. A remote WRITE gets no answer.

8 Epochs, filters and walks
===========================

8.1 Epoch
---------

The current epoch E has 6 bits and wraps. It is 0 after a core reset, is set by
an EPOCH packet and is incremented by each WALK_START.

The walker runs one walk at a time. An epoch walk is started by WALK_START and
a clear walk by WAY_DISABLE. An epoch walk is active from the moment its
WALK_START takes effect until its last set has been walked. Only an active
epoch walk makes entries of epoch E-1 usable, so a clear walk never does.

8.2 Bloom filters
-----------------

Two 64-row by 64-bit filters are used in turn. Filter q gathers the notices
whose notice_epoch equals q while it is open. Each hash bit is the parity of the
29-bit hash input ANDed with its mask::

    hash[h][b] = ^(line_address[33:5] & mask[h][b])    h = 0, 1   b = 0 to 5

The row is set index bits [7:2]. A notice sets bits hash0 and hash1 of its row
in one masked write, so the notice port accepts one notice a cycle. The two
bits may coincide. A probe reports a line when both of its bits are set in its
row, using the masks of the filter probed.

A notice for a filter that is frozen or being cleared waits in the notice port
registers with notice_ready low, and the notices behind it wait too.

8.3 Walk start
--------------

A WALK_START waits at the slot until the walker is idle and the clear after the
last epoch walk is done or was skipped. It then takes effect:

1. E is incremented.
2. Every open miss entry becomes deliver-only.
3. If the notice domain is not in reset, the filter of parity E-1 is frozen,
   whether it is trusted or not. The notice side acknowledges the freeze once
   every notice that it has accepted for that filter is written. Until then
   inline probes report every line, and the walker waits before its first set
   read. If the filter is not trusted, or the notice domain is in reset, the
   walk is a clear-all walk.
4. The walker visits every set.

DONE is sent when the walk ends. If the walk froze its filter and the core
domain has not seen the notice domain in reset since, the filter of parity E-1
is then cleared and opened for epoch E+1 with the masks of the last SEEDS
applied before the walk ended, and it becomes trusted unless the filter-off bit is 1. Otherwise the clear is
skipped, and the filter stays open and untrusted.

A frozen filter takes no notice until its clear has opened it again. Notices
of epoch E+1 can arrive as soon as every slice has sent its DONE, which may be
before the clear has started, and they wait for it. A filter that was not
frozen is not cleared, because it may already hold notices of epoch E+1.

A walk that starts while the notice side restarts after a core reset freezes
its filter as soon as the core domain sees the notice domain up, provided that
at least two sets remain to be read. The walker holds those reads until the
freeze is acknowledged, and the walk then ends with its clear.

8.4 Walker
----------

The walker reads a set in one slot and writes its changed ways in a later slot.
Each entry is treated as follows.

=========================  ==================================================
Entry                      Action
=========================  ==================================================
invalid                    none
in a disabled way          invalidated
version E                  kept
version E-1, reported      invalidated
version E-1, not reported  version set to E
any other version          invalidated
=========================  ==================================================

A set that needs no change is not written and counts as walked when it is read.
Any other set counts as walked once its write is done.

The order of the sets is not visible at the ports. An entry of epoch E-1 is
usable before its set is walked exactly when it survives the walk and the
freeze has been acknowledged.

8.5 Trusted filters
-------------------

A filter becomes trusted when it is cleared and opened at the end of an epoch
walk that froze it, provided that the filter-off bit is 0. A core reset, a
notice reset as seen by the core domain, an EPOCH packet and a FILTER_OFF
packet make both filters untrusted, so the next two walks are clear-all walks.
An active walk becomes a clear-all walk, inline probes included, as soon as
the core domain sees a notice reset. It then drops its freeze and skips its
closing clear, so that filter stays untrusted.

While the filter-off bit is 1, the closing clear of an epoch walk still clears
its filter and opens it, and the filter gathers notices as before, but it does
not become trusted. Every epoch walk is then a clear-all walk, inline probes
included. After a FILTER_OFF that clears the bit, the next two walks are
clear-all walks and their closing clears make both filters trusted, so the
third walk is the first normal walk again. A walk never sees the bit change
while it runs, because FILTER_OFF waits for the walker to be idle.

A clear-all walk reports every entry of epoch E-1 and so invalidates it. It
waits for the freeze acknowledge when the notice domain is up, and never for
the end of a notice reset.

9 Ordering and conflicts
========================

The cases below are every place where two operations can meet on one line or
one resource, with the outcome or a statement that the order is free. Slot
order is the order in which operations pass the tag slot. South, remote and
fill operations take effect in slot order, and the forwards of one outbound
channel leave in slot order too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - READ or WRITE after a full-line WRITE, same line, any later slot
     - The later operation sees the written line. A READ in the slot after a
       write returns the new data.
   * - WRITE after a READ, same line, consecutive slots
     - The READ returns the line as it was before the WRITE.
   * - Partial WRITE after a WRITE, same line
     - The merge starts from the line that the earlier WRITE left.
   * - READ, WRITE or FILL after a partial WRITE in slot n, same set
     - It takes slot n+3 at the earliest and sees the merged line. Only the
       first slot of a FILL, which installs, waits so; its later slots only
       deliver and may take slot n+1. Partial
       writes to one set run at one every three cycles, and to varying sets
       at one every two.
   * - Walker write and a partial WRITE's write-back, same set
     - Both go ahead in the same cycle. The walker writes only tags.
   * - READs of one missing line
     - The first opens an entry and sends one fill request, and up to three
       more join it, also in consecutive slots. A fifth READ waits at the
       slot, and the south requests behind it wait too. Every waiting id gets
       the FILL data.
   * - WRITE to a line with an open miss entry
     - The entry becomes deliver-only when the WRITE reaches the second stage
       after the slot. Its FILL answers every waiting READ, with data that may
       predate the WRITE, and is not installed. A READ after the WRITE opens a
       new entry, whose fill request follows the forward on the same channel
       and so returns the written data.
   * - READ after a WRITE miss to the same line
     - The fill request follows the forward on the same channel, so the READ
       returns the written data even when the channel is held.
   * - READ against the FILL of its line
     - A READ granted before the FILL's first slot joins the entry. A READ
       granted after it hits the installed line, or opens a new entry when the
       FILL was not installed.
   * - FILL after a WRITE of its line, within two slots
     - The FILL is delivered and not installed.
   * - WALK_START or EPOCH against open misses
     - Every open entry becomes deliver-only. Its READs get the FILL data, and
       later READs open new entries. WAY_DISABLE and FILTER_OFF leave open
       entries as they are.
   * - WRITE to an entry of version E or E-1
     - The entry is updated, whatever the probe and the walk state.
   * - READ of an entry of version E-1 in a set not yet walked
     - Usable only when the walk is not clear-all, the freeze has been
       acknowledged and the probe does not report the line. Otherwise the READ
       misses, and the FILL replaces the entry in its own way.
   * - FILL of a line with a stale entry
     - Installed in the stale entry's way. When that way is disabled, the
       FILL is delivered only.
   * - Remote READ and south READ of one home line
     - Slot order. A remote READ never joins or opens a miss entry, so both
       may be outstanding at memory, and the order of their answers is free.
   * - Remote WRITE and south READ or WRITE of one home line
     - Slot order. Both forwards go on channel 2 in slot order, so memory
       performs them in that order, and the local copy holds the later data. A
       remote WRITE makes an open entry of the line deliver-only.
   * - Remote READ after a WRITE of the same home line
     - A hit returns the written line. A miss is forwarded on channel 2 after
       the write's forward.
   * - South READ after a south WRITE of the same home line, both missing
     - Slot order on channel 2. Memory performs the READs and WRITEs of one
       line in the order received, so the FILL carries the written data.
   * - FILL against an active walk
     - A FILL is installed only with version E. It waits while the walker has
       read and not yet written its set. An installed entry has version E and
       is kept by the walker.
   * - FILL against a WAY_DISABLE
     - When its chosen way has been disabled since the lookup, the FILL is
       delivered only. With every way disabled, every miss is delivered only.
   * - FILL whose entry is not open
     - Taken and dropped, with no install and no response.
   * - Lookup against the walker's write of its set
     - The walked state is judged when the lookup reads the tags. A tag write
       waits while the walker has read the set and not yet written it.
   * - Notice against a boundary
     - A notice goes to the filter of its epoch parity. A freeze is
       acknowledged only after every notice accepted for that filter is
       written. While the filter is frozen or being cleared, the notice waits
       with notice_ready low, and all later notices wait behind it.
   * - CONFIG against south traffic
     - In slot order. EPOCH, WAY_DISABLE, WALK_START and FILTER_OFF wait as
       given in section 5.3, and the south requests behind a waiting packet
       wait with it, while fabric traffic and fills go on. Remote requests
       wait too once the packet waits only for the two stages after the slot
       to empty.
       Requests behind a WALK_START see the new epoch.
   * - OWN_CHIPLET and SEEDS against traffic
     - Applied in the cycle after the slot, for operations in later slots.
       SEEDS affect the filters opened by walks that end after it is
       applied.
   * - FILTER_OFF after a WALK_START, while the walk runs or its closing
       clear is pending
     - FILTER_OFF waits at the slot, and the south requests behind it wait
       too. It is applied only after the walk's DONE has entered the status
       queue and the closing clear is done or skipped. The walk and its
       clear follow the bit as it was before the packet, and FILTER_OFF then
       makes both filters untrusted. The walk's DONE leaves by the status
       queue and FILTER_OFF's DONE by the data queue, so the order of the two
       DONEs at the port is free. The application point shows only in the
       next walk.
   * - WALK_START after FILTER_OFF
     - Slot order. The walk finds both filters untrusted and is a clear-all
       walk, whichever value FILTER_OFF wrote.
   * - FILTER_OFF and EPOCH
     - Slot order, and each waits for the walker and the closing clear. The
       outcome is the same in either order: both filters untrusted, E from
       EPOCH, the filter-off bit from FILTER_OFF, and open miss entries
       deliver-only from EPOCH.
   * - FILTER_OFF and WAY_DISABLE
     - Slot order. A FILTER_OFF behind a WAY_DISABLE waits until the clear
       walk's DONE has entered the status queue. A WAY_DISABLE behind a
       FILTER_OFF starts its clear walk once FILTER_OFF is applied. Neither
       changes the state that the other writes, and the order of their DONEs
       at the port is free.
   * - FILTER_OFF against a notice reset
     - The filter-off bit is kept, and both filters become untrusted. The
       core domain drops a pending closing clear when it sees the notice
       reset, so a FILTER_OFF that waits for that clear is applied once the
       walker is idle. FILTER_OFF never waits for the end of a notice reset.
   * - FILTER_OFF against a core reset
     - The core reset clears the bit, whether or not a FILTER_OFF accepted
       before the reset was applied, and that packet gets no response. The
       system sends FILTER_OFF again after the reset while the notice link
       is faulty (integration notes, section on notice link faults).
   * - READs of a line that another chiplet writes in the current epoch
     - READs of a line that another chiplet writes in the current epoch may
       return the data from before or after that write, in any order, until
       the walk of the next boundary.
   * - READ or WRITE before the first OWN_CHIPLET
     - Answered with ERROR, no effect. fab_in_ready[0] is low until
       OWN_CHIPLET has been applied.
   * - South responses
     - The order is free across ids. Within the data queue responses leave in
       slot order, and within the status queue ACKs leave in the order of
       their forwards' transfers. A DONE of a WALK_START or WAY_DISABLE may
       follow responses to later requests, and an ACK may follow the DATA of
       a later READ of the same line, which returns the written data.
   * - Outbound requests
     - Channel 0 and channel 2 each carry their messages in slot order. The
       order between channels 0, 1 and 2 is free.
   * - Inbound requests
     - Performed in arrival order on channel 0. The order between inbound
       requests, FILLs and south requests is set by the slot priority and
       the turn between remote and south requests (section 7.1).
   * - Write ACK against the forward
     - ACK is never sent before the forward's transfer on the fabric, and the
       local update is done by then.

10 Resets
=========

Each reset pin is asserted asynchronously and is sampled by two flops of its own
clock, so assertion and release reach the logic two edges later. Every flop has
a synchronous reset. Readies and valid outputs fall at the third rising edge
after the pin falls, at which the flops take the reset. A request or notice
transferred up to that edge is cancelled by the reset, and a response or
message transferred up to it is sent. A reset must be held for at least four cycles of its own
clock with that clock running. The effect of each reset alone is given below.

=============  ===============================================================================
Reset          Effect
=============  ===============================================================================
rst_core_n     Queues, miss table and fill staging empty. E, way disables, seeds and the
               filter-off bit zero, own chiplet unknown, both filters untrusted, no walk.
               After release a sweep of the 256 sets invalidates every tag. The notice
               domain sees the reset until the sweep ends, restarts its handshakes,
               clears both filters and then raises notice_ready. A walk that starts
               before then freezes its filter later (section 8.3). Responses to
               requests accepted before the reset are never sent after that edge.
rst_notice_n   Both filters are lost and cleared, and both handshakes restart from zero.
               The core domain drops any pending freeze or clear, marks both filters
               untrusted and keeps the filter-off bit. A walk during which the core
               domain sees the notice domain in reset is clear-all from then on and skips
               its closing clear, and a walk that starts in that time freezes nothing.
               Until the core domain first sees the notice domain up after a core
               reset, a notice reset counts as part of that restart (section 8.3).
               South and fabric traffic go on.
=============  ===============================================================================

The readies during and after each reset are given below. A valid output is low
while its domain is in reset.

==============  =============================================================================
Ready           Low while
==============  =============================================================================
xbar_req_ready  core reset and the tag sweep, so it rises 262 clk_core cycles after
                rst_core_n is released
fab_in_ready    as xbar_req_ready, and bit 0 also until OWN_CHIPLET is applied
notice_ready    notice reset, or core reset and the tag sweep as seen by the notice domain,
                and then 4 cycles and the clear of both filters in 64 cycles, all on
                clk_notice
==============  =============================================================================

A request accepted in the first cycle after a ready rises is served normally.
The system applies a core reset only while no request to or through the slice
is in flight on the fabric, remote READs that the slice forwarded to memory
included. The fabric drops messages in flight to the slice when rst_core_n
asserts, and it discards the replies addressed to the slice for requests that
it sent before the reset. Replies addressed to other slices are delivered. While the notice domain is in reset, the notice source may
drop the notices for the slice (integration notes, section on system
contracts).

11 Configuration state
======================

The slice has no software-visible register file. Its configuration state is
written only by configuration packets and is listed below.

===============  ======  ===========  ========================================================
State            Width   Reset value  Written by
===============  ======  ===========  ========================================================
own chiplet      3 + 1   unknown      OWN_CHIPLET (a valid bit is set)
epoch E          6       0            EPOCH, WALK_START
seed masks       348     0            SEEDS
filter masks     2x348   0            copied from the seed masks when the walk that froze
                                      the filter ends
way disables     4       0            WAY_DISABLE
filter trusted   2       0            set when a filter is cleared and opened at a walk end
                                      while filter off is 0, cleared by EPOCH, by FILTER_OFF
                                      and by either reset
filter off       1       0            FILTER_OFF, cleared by a core reset and kept through a
                                      notice reset
===============  ======  ===========  ========================================================

With all masks zero both hashes are zero, so every notice sets bit 0 of its row
and a probe reports every line of a row that holds a notice.

12 Performance
==============

The figures below hold without contention, meaning an idle walker, no fills or
remote requests, empty queues and every ready of the receivers high.

=====================  ===========================  ==============================================
Figure                 Value                        Condition
=====================  ===========================  ==============================================
read hit latency       at most 7 cycles             READ taken at edge n, xbar_rsp_valid high by edge n+7
read hits              64 bytes a cycle             one READ accepted every cycle
full-line write hits   64 bytes a cycle             outbound request channel ready every cycle
partial write hits     32 bytes a cycle             varying sets, one every two cycles
partial writes         one every three cycles       one set
walk                   at most 530 cycles           WALK_START accepted to DONE valid, unloaded
=====================  ===========================  ==============================================

An unloaded walk starts with the previous walk and its clear complete and
runs with no other traffic.

Under any load the walker takes at least every other slot (section 7.1), so
its 256 set reads and up to 256 set writes take at most 1,024 cycles. A walk
therefore takes at most 1,070 cycles from its WALK_START taking effect to DONE
valid, with every ready of the receivers high. This includes the freeze
handshake and up to 11 ACKs ahead of DONE in the status queue, which the port
serves in turn with the data queue.
