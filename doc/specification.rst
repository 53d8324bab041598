================================
Icefield-L2S slice specification
================================

1 Design
========

The slice is one of the 32 L2 slices of an Icefield compute chiplet. It holds
64 KB in 256 sets of four 64-byte ways, as home lines of its own chiplet and as
read-only replicas of lines homed on the other seven chiplets. Every entry
carries the epoch in which its data was served. Writes go through to the
line's home and never allocate, so the slice holds no dirty data.

Other chiplets report the lines they write as notices, which are gathered in a
Bloom filter for each epoch. At a kernel boundary that filter is frozen and a
walker visits every set, clearing the entries that the filter reports and
moving the others into the new epoch. A lookup ahead of the walker probes the
frozen filter itself.

The design is one level, the module ``l2s``, implemented flat, with 14 SRAM
macros in ASAP7 at 937.5 ps (1.067 GHz). Its first synthesis gave 58,519 cells
with one fill staging entry (section 4.2). A flat block keeps the tag
pipeline inside one timing graph. Its sign-off configuration is
``signoff/l2s.toml`` with the limits in ``signoff/l2s.limits.toml``.

Everything seen at the ports, including encodings, ordering rules, stalls and
the effect of each reset, is specified in *Icefield-L2S slice interface* and
is not repeated here. The protocol and the tag pipeline are model-checked as
described in *Protocol model checking*.

2 Operation
===========

A south request is registered at the port and passes one tag slot, which
takes one operation a cycle. A read that hits returns its line. A read that
misses opens or joins one of 16 miss entries and sends a fill request to the
line's home, which is another chiplet's slice for a replica and this chiplet's
memory for a home line. The fill returns on the fabric, is held in a fill
staging entry and is installed at the tag slot. Its data goes to every waiting
request.

A write updates the line when it hits and is always forwarded to the line's
home on an ordered fabric channel. The write is acknowledged once the forward
has left. Remote reads and writes of home lines arrive on the fabric and are
served at the tag slot like local requests.

Notices arrive on their own clock. Each notice sets two bits in one row of the
open filter. A boundary is a configuration packet, WALK_START, which
increments the epoch and starts the walker. The walk freezes the filter of the
ending epoch whenever the notice domain is up. When that filter is not
trusted, which means that it was not cleared at the end of its previous walk,
that the filter-off bit was set when it was cleared, or that a reset, EPOCH
or FILTER_OFF packet came since, the walk is a clear-all walk, which treats
every entry of the ending epoch as reported. When the walk ends, the notice
side clears the frozen filter and opens it for the epoch after next. A filter
that was not frozen, or whose freeze was lost to a notice reset, is not
cleared.

3 Pipeline
==========

3.1 Stages
----------

The tag pipeline has the stages listed below. A request accepted at a rising
edge is in stage A during the following cycle.

=====  ============================================================================
Stage  Work
=====  ============================================================================
A      port registers, fill staging, remote request intake
T0     slot arbitration and place reservation, tag read or write, frozen-filter
       row read, compare against open misses
T1     tag and filter rows from the macros, request hashes, tag, home and version
       compares, probe and usable flags, all registered at the end of the cycle
T2     way select from the registered flags into the two data-macro enables of
       the hit way, victim choice, outbound enqueue
T3     data macro output, 4:1 way mux in each half-line channel, read register,
       partial-write merge
T4     data response queue and outbound response queue written, merged line
       written
=====  ============================================================================

A response bypasses the data queue into the port register when the queue is
empty, which keeps a read hit within the limit of 7 cycles (section 3.6).

3.2 Slot arbitration
--------------------

The slot serves the walker, fill installs, remote requests and south requests,
in that order of priority. After the walker takes a slot while another source
is eligible, it yields the next one, so it takes every other slot while others
wait and every slot otherwise. An operation is
granted only after it has reserved a place in every queue that it may write.
Each reservation compares a registered count of entries in use with the
operations in flight that will write the queue. The places of each source are
listed in the interface, section on the tag slot.

Inbound requests reserve only outbound channels 1 and 2, so they never wait
for channel 0, which may be held by a slice that waits for this one. A source
whose next operation lacks a place lets a lower source go ahead, and each
source keeps its own order.

Remote and south requests take turns when both can go. After a remote request
is granted while the south request at the head could also go, the south
request has the next slot that both can take. A place freed in channel 2 is
seen by both sources in the same cycle, so without the turn remote WRITEs that
arrive faster than memory drains the channel would take every place, and a
south request to a home line would never be granted. With the turn such a
request gets the second place freed at the latest, which is 8 cycles when
memory takes one message every four cycles, plus any slots taken by the
walker and fills. A remote request gives way only in a cycle in which the
south request is granted, so it still never waits for channel 0.

A configuration packet takes two slots. It is granted with T1 and T2 empty and
applied in the next cycle, in which nothing is granted, so no operation is in
flight when it changes the epoch, the disables or the own chiplet.

While the packet at the head of the south queue waits only for T1 and T2 to
empty, no remote request is granted. Remote requests granted every third cycle
would otherwise keep one of the two stages busy in every cycle, and the packet
would wait for as long as the remote traffic lasts. Fills and the walker still
take the slot, and both run out: no miss entry can open while the packet
heads the queue, since remote requests never open one, and a walk ends after
its 256 sets. A packet that also waits for the walker, a clear or a data queue
place holds nothing back. The hold therefore lasts only while fill or walker
operations take the slot, and neither of them waits for a remote request, so
it cannot close a cycle of waits between slices.

3.3 Hazards
-----------

No data is forwarded between pipeline stages. These interlocks keep the
pipeline correct.

* The compare against open misses at T0 covers the miss table and the
  operations in T1 and T2, so two lookups of one missing line cannot both
  allocate. The room for a further waiting id counts the ids waiting in an
  open entry of the read's line, compared on the whole line address, and the
  reads in the three stages after the slot that match in line address bits
  [20:5]. A read in its first cycle at the slot is counted against the open
  entry with the most waiting ids. Both approximations can only hold a read
  back, by reads in flight of another line or for one cycle.
* A partial write in slot n writes its merged line with the data access of
  slot n+2, and the slot reserves that access whether the write hits or
  misses. Slot n+1 takes no lookup or fill install on the same set, and slot
  n+2 serves only the walker, which touches only the tags and may also take
  slot n+1.
* The walker reads a set and writes it in a later slot. Tag writes and fill
  installs to a set that it has read and not yet written wait, and a lookup
  judges the walked state of its set at T0.
* A read waits at the slot unless a free miss entry is sure to be left for it,
  even when it will hit, because the hit is known only at T1.

A partial write therefore costs two data accesses, which gives one every two
cycles to varying sets and one every three to one set.

3.4 Forwards and acknowledgements
---------------------------------

Write forwards, fill requests and forwarded remote reads enter the outbound
request queues at T2, in slot order. Channel 0 (slices of other chiplets) and
channel 2 (this chiplet's memory) have separate queues, and a fill request
therefore never overtakes an earlier forward of its line on the same channel.
A south write reserves an ACK place at the slot, and its ACK enters the status
queue one cycle after its forward has been transferred.

The outbound port presents the head of one channel at a time. Channels 1 and
2 are always active. Channel 0 has a six-bit credit, loaded with 63 at each
of its readies and counted down to zero, and a registered flag of a credit
above one, which with the ready of the current cycle marks channel 0 active
in the cycle of a ready and the 63 after it. The presented channel is kept
while it is active and not transferred. After a transfer, or when channel 0
is no longer active, the next channel is taken by round robin after it,
active channels first. A presentation on channel 1 or 2 therefore lasts until
its transfer, a presentation on channel 0 without a transfer lasts at most 64
cycles, and a channel 0 whose ready is high once in every 64 cycles is held
from its presentation until its transfer. After a reset the credit is zero,
so channel 0 can be passed over as inactive before its first ready.

The bounds of the interface, section 3.2, follow from steps that the property
check of the module (``make formal``) proves with the readies of channels 1
and 2 free, and the ready of channel 0 free or, for channel 0's own steps,
high once in every 64 cycles. A channel, once presented (channel 0 after its
first ready), is kept until it is transferred. While it waits with another
channel presented, the port shows it at most two presentations of the other
channels, the one under way and one more, besides one cycle without a
presentation when its message has just arrived, and each presentation of
channel 0 among them lasts at most 64 cycles. A head of channel 1 or 2 thus
waits at most 1 + M0 + N1 + N2 cycles and a head of channel 0 at most
1 + N0 + N1 + N2, and 64 more before its first ready after a reset. The check
reaches the presentation of 64 cycles, a presentation of channel 1 or 2 of 80
cycles while channel 0 waits, and the second presentation, and it proves and
reaches the stall of 65 cycles while the readies of channels 1 and 2 stay
high.

3.5 Response queues
-------------------

The south port is fed by two queues. The data queue (8 entries) is written
only at T4, with read hits, one fill delivery for each waiting id, the
immediate DONE of configuration packets and ERROR. The status queue (12
entries) holds ACKs and the DONE of walks and way-clear walks, which arrive
independently of the pipeline. When both hold a response, the port takes them
in turn, and a presented response is held until it is taken.

3.6 Measured rates
------------------

The rates below were measured in directed simulation of the RTL, before the
testbench's workload run, which replaces them.

=============================  ==================================
Figure                         Directed RTL simulation
=============================  ==================================
read hits                      1.0 per cycle
full-line write hits           1.0 per cycle
partial writes, varying sets   0.50 per cycle
partial writes, one set        0.34 per cycle
read hit latency               6 cycles, acceptance to transfer
=============================  ==================================

4 Units
=======

4.1 Modules
-----------

Each unit is one module, as listed below.

=================  ==============================================================
Module             Contents
=================  ==============================================================
l2s                top level, port registers
l2s_tag_pipe       slot arbiter, tag read, compares, version check, probe, select
l2s_hash           one pair of H3 hashes, six instances
l2s_walker         set pointer, rules per way, tag write-back
l2s_miss_table     16 entries with four waiting ids, line compare, fill requests
l2s_fill_stage     FILL_ENTRIES fill staging entries (1 by default, 1 to 3)
l2s_data_path      write mux, way mux, merge and read register per half-line
l2s_rsp_queue      data queue of 8 entries and status queue of 12
l2s_fab_out        outbound queues for channels 0, 1 and 2, inbound intake
l2s_epoch_ctrl     epoch, seeds, way disables, configuration, filter handshakes
l2s_notice         notice intake, hash, filter write and clear, handshakes
wrappers           tag, data and Bloom RAMs, clock gate, synchronizer, reset sync
=================  ==============================================================

The six hash instances serve the lookup, the four ways of the walker and the
notice port.

4.2 First synthesis
-------------------

The plan estimated about 39,000 cells of logic per unit, and 17,000 more for
hold buffers, clock tree and repair (section 9.5). The first synthesis of the full
RTL at SS on the restricted cell list gave the figures below, with both ends
of the FILL_ENTRIES range (run record *Fill-staging size from the first full
synthesis*). The synthesis is flat, so it gives no count per unit. Cell counts
include the 14 macros, and the area is that of cells and macros.

============  ========  ===========  ==========  ================
FILL_ENTRIES  Cells     Registers    Area (um2)  Estimated slack
============  ========  ===========  ==========  ================
1             58,519    20,850       34,338      +2 ps
3             60,571    21,974       34,830      0 ps
============  ========  ===========  ==========  ================

Both counts lie well above the logic estimate, mainly because the outbound
and response queues hold about 12,000 wide data flops. One entry lies nearest
the planned 50,000 cells and is the default. Fills then back-pressure the
fabric's response channel as soon as one fill waits for the tag slot.

The cost was measured with one entry in the testbench's back-pressure run,
with six FILLs offered back to back while a walk shared the tag slot. Every
FILL was taken and answered in order, and the figures below were printed.

==========================================  ============
Figure                                      One entry
==========================================  ============
stall of the second FILL (cycles)           6
cycles with a FILL offered and ready low    35
sixth FILL taken after the first offered    40
==========================================  ============

5 Memories
==========

The 14 macros are the ASAP7 kit's generated SRAMs, each behind its own
wrapper. Every macro has its pins on one vertical edge on M4 and blocks M1 to
M4 over its area.

==================  =====  ============  ===============================  ====================================
Macro               Count  Size (um)     Clocks                           Use
==================  =====  ============  ===============================  ====================================
fakeram7_256x34     4      8.93 x 42.0   clk_core                         tag, one per way
fakeram7_256x256    8      33.25 x 84.0  clk_core                         data, one per way and half-line
fakeregfile_64x64   2      8.36 x 28.0   write clk_notice, read clk_core  Bloom filter, one per epoch parity
==================  =====  ============  ===============================  ====================================

The kit's behavioural model of the register file has the wrong ports, so the
project supplies its own. Read data of every macro is valid only in the cycle
after an enabled access, and no logic relies on it holding. Each macro has only
a typical Liberty view (setup and hold 50 ps, clock to output 218 ps), which
sign-off derates by 10%. Every figure below that rests on these views is an
estimate.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

clk_core runs at 937.5 ps and clk_notice at 1000 ps, asynchronous to each
other. Setup uncertainty is 28 ps and hold uncertainty 8 ps. Setup closes at
SS (0.63 V, 100 C) and hold at SS and FF.

clk_notice drives only the notice port registers, the notice logic and the
write side of the two Bloom macros. Everything else is on clk_core. Both clocks
enter on the east edge.

Clock gates use the ICGx1 wrapper with its test enable on scan_en. Registers
that drive or capture a port are never gated, so that the tree can hold them
within the port skew limit. In each queue that drives a port, the head entry
is such a register and only the other entries are gated. Every other group of
four or more register bits that loads under an enable is behind a gate, and
so are the data registers of both half-line channels. A gate is open in every
cycle in which one of its registers can change, so a register that also loads
on a reset or a clear has that condition in its gate's enable too.
The filter-off bit (filter_off_q in u_epoch_ctrl) loads on a core reset and
when FILTER_OFF is applied, which the enable of u_config_gate
(~rst_n | config_apply) already covers, so it is clocked from that gate and
the enable is unchanged.

A gate's enable comes from registers of the gate's own clock domain. The body
entries of the outbound queues and of the south data queue also take the port
ready into their enable, because an entry there loads when the head is taken.
Where the exact load condition of a register passes through the slot grant or
a port ready, its gate opens on a wider condition from registers and the
register keeps its own load condition behind the gate. This holds for the
acknowledgement count and the status queue pointers. The notice seed masks
are copied under a clk_notice gate that opens on the clear event alone, and
the core domain's filter select is applied behind it.

The table below lists the gates of the synthesized netlist, with the number
of gates of each kind and the flops behind each gate. A letter in brackets
stands for the entry, queue or half-line channel of the gate.

=======================================  =====  ==========  ==============================================  =========================================================  ==========
Gate                                     Count  Clock       Enable                                          Registers behind each gate                                 Flops each
=======================================  =====  ==========  ==============================================  =========================================================  ==========
u_fab_out.g_request[q].g_body[e].u_gate  6      clk_core    push into body entry e of request queue q       outbound request queue body entry                          632
u_fab_out.u_response_gate                1      clk_core    push into the response body entry               outbound response queue body entry                         563
u_fab_out.g_intake[e].u_gate             2      clk_core    remote operation taken into entry e             remote operation intake entry                              623
u_rsp_queue.g_body[e].u_gate             7      clk_core    push into body entry e                          data queue body entry                                      523
u_rsp_queue.g_status_body[e].u_gate      11     clk_core    first or second status push into entry e        status queue body entry                                    10
u_rsp_queue.u_status_pointer_gate        1      clk_core    reset, status body filled, ACK or walk DONE     status queue read and write pointers                       8
u_fill_stage.g_entry[i].u_gate           1      clk_core    fill taken into entry i                         fill line data                                             512
u_fill_stage.g_entry[i].u_field_gate     1      clk_core    reset or fill taken into entry i                miss entry, version, home, line, way                       45
u_miss_table.g_entry[e].u_gate           16     clk_core    reset, allocation or join of entry e            line, way, four waiting ids, waiter count                  66
u_miss_table.u_free_gate                 1      clk_core    reset, allocation or free                       free entry count                                           5
u_tag_pipe.u_acks_gate                   1      clk_core    reset, ACK pushed or a write at the south head  acknowledgements pending                                   4
u_walker.g_result[i].u_gate              2      clk_core    result pushed into register i                   walk result register                                       144
u_walker.u_done_gate                     1      clk_core    reset, walk start or retire                     walked-set pointer                                         9
u_epoch_ctrl.u_config_gate               1      clk_core    reset or configuration applied                  epoch, previous epoch, own chiplet, way disables,          29
                                                                                                                walk id, filter-off bit
u_epoch_ctrl.u_seeds_gate                1      clk_core    reset or SEEDS applied                          seed masks for the next filter                             348
u_epoch_ctrl.u_seeds_filter_gate         1      clk_core    end of a frozen epoch walk, notice domain up    seed masks of both filters                                 696
u_epoch_ctrl.u_done_gate                 1      clk_core    reset or walk end                               id of the completed walk                                   8
u_notice.u_row_gate                      1      clk_notice  reset, restart, wait or clear phase, clear      wait and clear row counters                                12
u_notice.u_seeds_gate                    1      clk_notice  reset or clear event                            seed masks of both filters                                 696
g_channel[h].u_data_path.u_t2_gate       2      clk_core    lookup in T1                                    T2 data and mask                                           288
g_channel[h].u_data_path.u_t3_gate       2      clk_core    partial write hit in T2                         T3 data and mask                                           288
g_channel[h].u_data_path.u_write_gate    2      clk_core    full write or install in T1, merge in T3        data macro write register                                  256
g_channel[h].u_data_path.u_addr_gate     2      clk_core    data macro access in the next cycle             data macro address                                         8
g_channel[h].u_data_path.u_way_gate      2      clk_core    hit in T2                                       way select                                                 4
g_channel[h].u_data_path.u_read_gate     2      clk_core    read or fill delivery in T3                     read register                                              256
=======================================  =====  ==========  ==============================================  =========================================================  ==========

The flop counts of u_config_gate and the totals are those of release 1.2,
which adds the filter-off flop behind that gate to the layout of release 1.1
and removes no flop. The 69 gates hold 15,288 of the 20,854 flops (73.3%),
against 28 flops behind u_config_gate and 15,287 of 20,853 in release 1.1,
as the own check gating-final counted them in the routed netlists of both
releases.
Of the 5,566 ungated flops, 4,318 are port registers: the south request
entries, the inbound fabric register, the outbound request and response
heads, the heads of both south response queues and the notice head and spare.
Another 1,128 load in every cycle, mainly the tag pipeline's stage registers
and the copy of the frozen filter's seeds. The last 120 are one-bit flags with
enables of their own and queue pointers of two or three bits.

The data registers of the half-line channels are read only when a later
stage handles a lookup or a data macro access, so each loads only under the
condition of that read. T2 keeps the request data of every lookup, which an
outbound push may take. T3 loads for a partial write that hits, whose merge
reads it. The write register loads for every data macro write of the next
cycle, the address for every access and the way select on a hit. What the
ports see is unchanged. The table below gives the duty of each enable in the
workload activity of the release 1.0 sign-off run (run record *Review fixes,
clean sign-off, hand-off views and release 1.0*, test workload, seed 1) and
the saving that follows from the clock power of an ungated scan flop at that
workload, 1.23 uW in the same run's per-instance power report.

==========================  =====  ==================  ===========  ================
Registers (both channels)   Flops  Enable              Duty         Estimated saving
==========================  =====  ==================  ===========  ================
T2 data and mask            576    lookup in T1        43.0%        0.40 mW
T3 data and mask            576    partial write hit   9.9%         0.64 mW
write register              512    data macro write    23.2%        0.48 mW
address                     16     data macro access   55.8%        0.01 mW
way select                  8      hit in T2           at most 39%  0.01 mW
==========================  =====  ==================  ===========  ================

The gates save about 1.5 mW of the 2.85 mW that these registers drew without
them. Each of the ten gates costs about 2 uW, which is what the two read
register gates draw in the same report.

6.2 Crossings
-------------

Only the crossings below exist, each behind the synchronizer wrapper or the
reset synchronizer.

======================================  ===============  ===========================================
Crossing                                Direction        Qualification
======================================  ===============  ===========================================
freeze request and acknowledge toggles  both ways        two-flop synchronizer per toggle
clear request and acknowledge toggles   both ways        two-flop synchronizer per toggle
filter select and seed masks            core to notice   held stable from the request toggle to its
                                                         acknowledge
core reset state                        core to notice   two-flop synchronizer
notice reset state                      notice to core   two-flop synchronizer, covers the clear
                                                         after the reset
rst_core_n, rst_notice_n                pin to domain    reset synchronizer of the domain
Bloom macro contents                    notice to core   read only while the filter is frozen,
                                                         after the freeze acknowledge
======================================  ===============  ===========================================

6.3 Filter handshakes
---------------------

Each handshake is a two-phase toggle pair. The core domain flips its request
toggle only when the previous acknowledge has been seen, and it holds the
filter select and masks stable until the matching acknowledge returns.

The core domain keeps one trusted bit per filter. It requests a freeze at
every walk start while the notice domain is up, for an untrusted filter too,
whose walk is then a clear-all walk. The notice side then stops taking notices
for that filter and flips its acknowledge once every notice that it has
accepted for the filter is written. Until the acknowledge is seen, inline
probes report every line and the walker holds its first set read. For a
clear, the core domain copies the seed masks for the filter when the walk
ends and holds them with the request. The notice side writes zero into the 64
rows, takes the masks, opens the filter for the epoch after next and flips its
acknowledge, and the core
domain marks the filter trusted unless the filter-off bit is set. The clear is
requested only at the end of a walk that still holds its freeze.

Every walk freezes its filter because the closing clear is requested with DONE.
Notices of the next epoch can arrive once the system has every DONE, and a
filter left open would take them before the clear request crosses to the
notice domain. The clear would then discard them and mark the filter trusted,
and the walk after next would keep lines written elsewhere. The protocol
model stops on this stale data when the freeze is left out (Protocol model
checking, configuration clear_all_without_freeze).

The filter-off bit, written by FILTER_OFF, enters only the next state of the
two trusted bits. A FILTER_OFF clears both trusted bits, and a completed
closing clear sets the trusted bit of its filter only while the filter-off
bit is 0. The walk start takes its clear-all decision from the trusted bit of
the ending filter alone and does not read the filter-off bit. An untrusted
filter already makes the walk clear-all, so a second gate on the bit would be
redundant, and neither the protocol model nor the testbench could ever see it
matter. A fault in either gate would go unseen by both.

The bit reaches the tag slot only through the trusted bits and the clear-all
register that the walk start loads from them. The new logic therefore stays
off the tag slot's one-cycle path (tag compare, version check and way select
into the data-macro enables, section 9.2).

6.4 Resets
----------

Each reset pin is asserted asynchronously and sampled by two flops of its own
clock, and every flop in the block resets synchronously, because the ASAP7
scan flops have no asynchronous reset.

A core reset alone empties every queue, the miss table and fill staging, sets
the epoch, way disables, seed masks and the filter-off bit to zero, and
forgets the own chiplet.
After release the tag pipeline sweeps all 256 sets to invalidate every tag
before xbar_req_ready and fab_in_ready rise. The notice domain restarts from
the core domain's up signal, which rises at the end of the sweep, so it sees
the core reset until the sweep ends and raises notice_ready about 313
clk_notice cycles after rst_core_n is released. A walk that starts before the
restart has finished requests its freeze once the core domain sees the notice
domain up, provided that at least two sets remain to be read, and the walker
holds those reads until the acknowledge. The walk then ends with its clear, so
the two walks after a core reset leave both filters trusted. For this reason a
system with a faulty notice link sends FILTER_OFF after every core reset
(integration notes, section on notice link faults).

A notice reset alone loses both filters. After any restart the notice side
returns its toggles to zero, waits a few cycles, clears both filters and only
then raises notice_ready. When the core domain sees the notice domain go down,
it returns its own toggles to zero, drops any pending handshake and clears
both trusted bits. An active walk becomes a clear-all walk, inline probes
included, drops its freeze and skips its closing clear, so the filter that it
would have cleared stays untrusted until its next walk. South and fabric
traffic go on throughout. A notice reset keeps the filter-off bit. An EPOCH
or FILTER_OFF packet clears both trusted bits too. The timing of each reset
at the ports is given in the interface, section on resets.

No ready is high while the logic behind its port is in reset or sweeping, and
no valid output is high during its own domain's reset.

6.5 Modes
---------

Mode func times both clocks at speed. Mode shift holds scan_en high and runs
both clocks at 10 ns. The block has full scan in 17 chains, 16 on clk_core
and one on clk_notice, inserted after synthesis. Every flop is a scan flop.
The filter-off flop of release 1.2 is added to the routed layout of release
1.1 and joins the clk_core chain nearest to it, so that one chain grows by one
flop and the chain description is written again.

6.6 Clock tree
--------------

Each clock has one tree, built under a skew bound of 25 ps over gated and free
registers together, with its wires estimated on M5 and double spacing on the
trunk. The SRAM clock pins are taken off before the tree is built, because
the builder would give them a tree of their own, clocked well ahead of their
registers. Each is then driven by a copy of the nearest leaf buffer of its
clock.

A macro clocked with the registers around it misses hold on its inputs. The
SRAMs hold every input for 50 ps after their clock, while a launching scan
flop's clock-to-output at FF is 35 to 45 ps (section 9.5). The copy that
clocks a macro is therefore fed one tree level higher, so that the macro is
clocked one buffer stage ahead of its registers, about 25 to 30 ps at FF and
40 to 45 ps at SS. The flow moves the copy up one level at a time while the
macro's inputs miss the hold aim of the clock tree stage (10 ps) and only as
long as their setup keeps at least 15 ps. In the release 1.1 layout the data
macros moved one or two levels and the Bloom macros' write clocks one level.
The tag macros and the Bloom macros' read clocks stay at the leaf level,
because the tag macros' inputs have under 35 ps of setup there and the read
clocks' inputs meet hold already.

The scan chains are stitched by location at global placement, which gives
placement its scan wires, and ordered again once the tree stands, before any
hold repair. The new order takes each tree depth first and, under every tree
cell, the nearest register group or subtree first. Chain neighbours then
share a leaf net, where the shift path meets hold through the flop's own
clock-to-output, and otherwise the deepest tree cell that they can share.
Each chain keeps its clock, its ports and its synchronizer pairs, the chains
are cut to equal lengths, and the chain description is written from the new
order.

7 Floorplan
===========

7.1 Outline
-----------

Utilization counts cells, taps and macros over the core less the keep-out,
which is a hard blockage. The sign-off figure divides by the whole core, so the
project measures its own figure with a script.

The first outline, 318 x 212 um, was sized from an estimate of 9,000 um2 of
cells. The first placement of the full RTL held about 13,400 um2 of cells and
taps, and the check read 59.9% against the target of 52% (run record
*Utilization of the first outline estimate*). The outline now follows from
the placed areas below.

=====================================  ================================
Item                                   Area (um2)
=====================================  ================================
4 tag macros, 8.93 x 42.0              1,500
8 data macros, 33.25 x 84.0            22,344
2 Bloom macros, 8.36 x 28.0            468
macros                                 24,312
cells and taps, first placement        13,400
total, first placement                 37,720
=====================================  ================================

At 52% utilization the core less the keep-out must be 37,720 / 0.52 = 72,540
um2. The keep-out removes 0.20 x 0.25 = 5% of the core, so the core is
72,540 / 0.95 = 76,360 um2. A 1.5:1 rectangle of that area is
(76,360 / 1.5)^0.5 = 226 um high and 338 um wide. The outline is rounded up to
342 x 228 um, where the same placement reads 51.8% with a core margin of
about 1 um. The keep-out is then 0.20 x 342 = 68.4 um wide and
0.25 x 228 = 57 um high. The clock tree and hold buffers add to the area, so
the outline is fixed at RTL freeze from the area measured then, by the same
arithmetic.

At RTL freeze the routed layout at 342 x 228 um read 53.7%, about 39,190 um2
of cells, taps and macros. At 52% the core less the keep-out must be 75,370
um2, and the 1.5:1 outline that gives it with the same margin and keep-out
shares is 347.4 x 231.6 um (80,458 um2), with a keep-out of 69.5 x 57.9 um.
The routed layout of the final RTL reads 51.6% there.

7.2 Placement
-------------

The datapath is sliced by half-line. Channel A carries bits 255:0 of every
512-bit bus and channel B bits 511:256. The four low-half data macros stand
around channel A and the four high-half macros around channel B, two stacked
on each side, with all pins facing the channel. The upper macro of each stack
is flipped, so that the control pins of both macros meet at mid-height, level
with the tags. Between the two groups the spine holds a column of two tag
macros on each side, with a Bloom macro under each column, and the tag
pipeline and miss table between the columns. The way select thus reaches both
channels over the same distance. The drawing below shows the arrangement, not
to scale, with the orientation of each macro.

::

        west edge: notice_*                     east edge: clocks, resets, scan
        |<-------------------------------- 347.4 um -------------------------------->|
        +------------------------------------------------------------+---------------+  231.6 um
        | north band: fill staging, outbound queues                  |   keep-out    |
        | fab_* 255:0 over A            fab_* 511:256 over B         |   69 x 58 um  |
        |+-------+       +-------++--+   +--++-------+       +-------++---------------+  173.7 um
        || w2 lo |       | w3 lo ||t2|   |t3|| w2 hi |       | w3 hi |               |
        || R180  |   A   |  MX   ||  |   |  || R180  |   B   |  MX   |               |
        |+-------+   A   +-------++--+   +--++-------+   B   +-------+   east band:  |
        || w0 lo |   A   | w1 lo ||t0|   |t1|| w0 hi |   B   | w1 hi |   epoch,      |
        ||  MY   |       |  R0   ||  |   |  ||  MY   |       |  R0   |   config,     |
        |+-------+       +-------++--+   +--++-------+       +-------+   resets      |
        |                        |b0|   |b1|                                         |
        |                        +--+   +--+                                         |
        |                        tag pipeline,                                       |
        |                        miss table                                          |
        | south band: request registers, response queue                              |
        | xbar_* 255:0 under A          xbar_* 511:256 under B                       |
        +----------------------------------------------------------------------------+  0

Each stack of two data macros is 168 um high and is centred on the core, which
leaves about 31 um each for the north and south bands. Across the width the
macro columns run from the west edge of the core to the west edge of the
keep-out, 276.8 um. The four data columns take 133 um and the two tag columns
17.9 um, and with a 24 um gap in the spine about 51 um remain for each
channel. The east band lies south of the keep-out and no wider than it, so
no macro column reaches beneath the keep-out.

The keep-out in the north-east corner has a placement blockage, no rows, and
routing blockages on M1 to M5 for signals and supplies. Notice pins are on the
west edge on M6 and route over the west macros to the notice logic beside the
Bloom macros. The pins per edge are given below.

=====  ==========================  =====  =======================  ==============
Edge   Signals                     Pins   Length (um)              Layers
=====  ==========================  =====  =======================  ==============
north  fab_out_*, fab_in_*         1,275  278, west of keep-out    M5, M7
south  xbar_req_*, xbar_rsp_*      1,155  347                      M5, M7
west   notice_*                    37     232                      M6
east   clocks, resets, scan        39     174, below keep-out      M6
=====  ==========================  =====  =======================  ==============

At a 48 nm M5 pitch the 278 um of the north edge hold about 5,790 tracks, so
1,275 pins on two layers leave room for a pitch of several tracks.

From release 1.3 the pin plan is an input of the flow and no longer follows
the netlist. The pins stage fixes each of the 2,506 signal pins to its row of
the pin table (``flow/pin_table.tsv``), which gives the edge, layer and
rectangle of every port and was generated once from the abstract of release
1.2 (commit b9c8ce7). The stage stops when a port of the netlist has no row or
a row has no port, so a change of the ports must change the table too. The
regions above, by edge and by half-line, placed the pins of releases 1.0 and
1.1 by wire length. They are kept in ``flow/pin_regions.tcl`` as the origin of
the table, and the flow does not run them.

8 Power grid
============

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has
followpin rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 on
which each rail has a line every 40 um, VDD and VSS half a pitch apart. Each
mesh line is a bundle of three 2 um lines 5 um apart, because the kit allows
no wider line. Straps of each rail on M7, 0.544 um wide and 8 um apart, carry
the mesh down to M6, one of them under each M9 line of its rail. Macro grids
tie the M4 supply bars of each data macro to the core's M5 straps, and the
narrow tag and Bloom macros get M5 and M6 straps of their own, 1.08 um apart
for each rail. M1 to M5 stop at the keep-out, and M6 to M9 pass over it. The
block's supply pins are the M9 lines.

The M7 pitch and the width of the mesh lines are set by the drop. At about
1.7 W/mm2 a 40 x 40 um cell draws close to 4 mA from its bump. The mesh lines
meet the grid below only where M7 straps cross them, so the current spreads
along the M7 straps from the M8 lines. With a single strap under each M9 line
every 40 um, a 20 um run of 0.544 um M7 (about 15 ohm) carried about 2 mA and
dropped over 10 mV (run record 009).

The bump map is an assumption until chip integration confirms it. Each rail is
fed by one bump with a 16 um pad in every 40 x 40 um cell, placed on a
crossing of that rail's M8 and M9 lines. VDD bumps are then at about
(31 + 40i, 31 + 40j) um and VSS bumps at about (11 + 40i, 11 + 40j) um, which
gives 40 VDD and 54 VSS bumps inside the outline. Each bump feeds the mesh
through the strap crossings under its pad.

Static IR drop is limited to 2% per rail. The sign-off analysis runs at the
typical corner, so the limit is taken of the typical supply of 0.7 V, which
gives 14 mV per rail (2.2% of the 0.63 V SS supply). The block is one level
fed directly at its bumps, so the whole 14 mV is its own and the drop up to
the bumps belongs to the package. The SRAM power for the analysis is 6 mW per
data macro, 1.5 mW per tag macro and 1 mW per Bloom macro, 56 mW in all. The
logic power comes from the activity of the sustained workload run.

9 Budgets
=========

Unless a run is named, the figures in this section rest on Liberty values at
the stated corner and on estimated loads and wires, and those that involve
the macros rest on typical-only views.

9.1 Port budgets
----------------

The external delays count from the mean clock arrival at the port registers.
The time left for the block at SS is the period less the external delay, the
28 ps setup uncertainty and either the setup time of the capturing scan flop
(about 50 ps) or the clock-to-output time of the launching one (about 95 ps
at 4 fF with the 5% derate). It covers the port buffer, the wire to the
register and any logic.

========  ==========  ======  ============  =============
Port      Clock       Delay   Left, inputs  Left, outputs
========  ==========  ======  ============  =============
xbar_*    clk_core    330 ps  530 ps        485 ps
fab_*     clk_core    470 ps  390 ps        345 ps
notice_*  clk_notice  450 ps  472 ps        427 ps
========  ==========  ======  ============  =============

For example, a fab_* input has 937.5 - 470 - 28 - 50 = 389.5 ps left. The
outbound channel mux after the queue head registers must fit in the 345 ps of
fab_* outputs. Port registers stay within 30 ps of the mean clock arrival.

9.2 Tag compare and way select
------------------------------

The tag compare is split over two cycles. In T1 the tag and filter rows leave
the macros and go through the compares, the probe and the usable-entry logic
into registers beside the spine. T2 is then a few gates from those registers
to the enables of the two data macros of the hit way, up to 130 um away. The
budget below allocates T1 at SS.

=====  ========================================================================
ps     T1 item
=====  ========================================================================
240    macro clock to output, 218 ps with the 10% derate
20     wire from the macro pins in the spine to the compare logic
350    probe, with hash decode and 64:1 bit select for both bits (the 21-bit
       tag compare, about 200 ps, runs beside it)
90     usable-entry logic over tag, home, version and probe
50     register setup
30     clock skew between macro and register
28     setup uncertainty
808    total
=====  ========================================================================

The budget below allocates T2 at SS.

=====  ========================================================================
ps     T2 item
=====  ========================================================================
95     register clock to output
90     way select from the registered flags into the enables
100    wire of up to 130 um with repeaters
30     hold buffers on the enable pins
30     clock skew between register and macro
55     macro setup, 50 ps with the 10% derate
28     setup uncertainty
428    total
=====  ========================================================================

T1 leaves about 130 ps and T2 about 510 ps of 937.5. Both rest on the
typical-only macro views. The first synthesis estimated +2 ps on the worst
path of the whole block, including wires, clock tree and port buffers (run
record *Fill-staging size from the first full synthesis*).

9.3 Queue depths
----------------

An outbound request reserves its queue entry at T0 and is written at the end
of T2. The head entry of the queue drives the bus in the next cycle, and the
entry is free for a reservation in the cycle after its transfer. An entry is
therefore held for four cycles (T0, T1, T2 and one cycle on the bus), and four
entries let one forward enter each cycle while the channel is ready. This is
why channels 0 and 2 have four entries each. A register stage between the
head and the bus would add a cycle and need a fifth entry.

The data queue follows the same rule over T0 to T4 and one cycle at the port,
six cycles in all, so six of its 8 entries sustain one response a cycle while
the port serves only the data queue. A fill takes one slot and one data queue
place for each waiting id. The status
queue has 12 entries. A WRITE is granted while the entries in use and the
ACKs still to come number at most 10 before it, so south writes may hold up
to 11 ACK places, and the twelfth entry is left for the DONE of a walk. A WRITE
answered with ERROR takes a data queue place instead of an ACK place.

9.4 Walk time
-------------

An unloaded walk starts with the previous walk and its clear complete and runs
alone. The count below runs from the acceptance of WALK_START to its DONE at
the port.

================================================================  ==========
Step                                                              Cycles
================================================================  ==========
port register and slot                                            2
freeze handshake, two crossings and the last notice write         9
256 set reads and up to 256 set writes                            512
last write through the pipeline                                   3
DONE through the response queue                                   3
total                                                             529
================================================================  ==========

In the testbench's walk run every unloaded walk took 524 cycles, the first two
of them clear-all walks, which take the freeze handshake too, and the workload
run reports 523 cycles, within the limit of 530. A WALK_START sent right after
the previous one took 1,118 cycles, since it waits for that walk and its clear.

9.5 Buffers and hold
--------------------

The macros have 2,588 inputs, 44 on each tag macro, 266 on each data macro and
142 on each Bloom macro. Each must hold for 50 ps after the macro clock (the
10% derate of the typical-only view applies to setup). The launching scan
flop gives 35 to 45 ps of clock-to-output at FF. On a copy of its nearest
leaf buffer the macro is clocked 5 to 11 ps after the registers around it
(run record *Clock tree and repair at both corners*), so with the 8 ps
uncertainty and the hold aim of 10 ps at the clock tree stage an input needs
up to 50 + 8 + 10 + 11 - 35 = 44 ps more than its wire gives. At about 10 ps
a buffer at FF, that is up to four hold buffers on each input.

One tree level ahead (section 6.6) the macro gains the delay of a leaf buffer
stage, about 25 to 30 ps at FF, which covers the need of nearly every input
together with its wire, and the hold repair buffers the few that are left.
At SS the same stage costs about 45 ps of setup on the macro's inputs. Their
write data and addresses leave a register with little logic, and the
enables of the data macros have about 510 ps left at T2 (section 9.2). Of the
macros that move, the tag macros have the least setup room.

A shift path between chain neighbours needs the SI hold time of the capturing
flop (about -5 ps at FF), the 8 ps uncertainty, the hold aim and the skew
between the two flops. The launching flop's clock-to-QN at FF is 34 to 38 ps,
so neighbours on one leaf net meet hold without buffers, while neighbours on
different leaves or clock gates can lose all of it to skew, up to 34 ps at
FF over the whole tree (run record *Review fixes, clean sign-off, hand-off
views and release 1.0*). The order along the tree keeps neighbours on one
leaf, so only the steps of a chain between leaves can need a buffer.

The hold repairs after routing, on global-route and on extracted wires,
buffer only the ends that miss their aim. The 8 ps margin already holds the
allowance for coupling and variation, and padding the ends that meet it as
well cost 2,815 buffers for 63 ends in the closing repair of release 1.0.
Sign-off extracts the routed layout with another engine and reads hold at
FF a few ps lower than the flow does: with the same rules it reads less
capacitance on short low-layer nets, so launch and data paths are faster,
and it puts a long segment's coupling on its far node, so capture clocks are
later. The closing repair therefore aims a guard past the margin on its own
extraction, and the guard must exceed the largest gap at the ends within the
margin plus three guards of hold. Release 1.1 used 2.5 ps and the release
1.2 ECO 3.5 ps. From release 1.3 the guard is 5.1 ps, since the largest gap
was 5.04 ps within 23.3 ps of hold on the folded RTL's first layout and is
4.59 ps on the release 1.3 layout (run record *Spare cells in the base
layers, and release 1.3*, section 5), 3.98 ps on the release 1.4 layout
and 4.19 ps on the release 1.5 layout. Most hold buffers that remain serve the
port input registers, whose inputs may change at the mean clock arrival.

9.6 Cells
---------

Cells come only from the restricted list, which a script generates from the
installed Liberty at build time. It removes in every threshold voltage all
fractional drive sizes (any size with a p, such as xp33, xp5, xp67 and x1p5),
every AO, OA, AOI and OAI cell with a three-input group, and the majority and
adder cells. Synthesis, placement, clock tree synthesis, hold fixing and ECOs
use only this list. SLVT cells are at most 32% of the cell count.

Fill, decap and tap cells have no Liberty view, no signal pin and no drive,
so the drive and function rules do not apply to them. The script writes them
to a list of physical-only cells of their own, and the check of the routed
netlist counts them apart from the logic cells. The one-site filler
(FILLERxp5) is one of them. Legalized rows leave gaps of one site (54 nm),
which the two-site filler cannot close, and an unfilled gap breaks the
continuity of the wells and implants along the row.

10 Spare cells
==============

From release 1.3 the base layers carry groups of spare cells, so that a later
functional change can be made on metal alone. A group is a small cluster of
unconnected gates, one scan flop, buffers and its own two tie cells. Groups
are placed after global placement on a grid over the standard-cell area,
closer together around the control units than over the data paths, and are
kept in place through the rest of the flow.

10.1 Late changes as spare gates
--------------------------------

The group content follows from the four functional changes that the project
made late: EPOCH held behind the closing clear, the two starvation fixes at
the tag slot, and FILTER_OFF of release 1.2. Each is mapped below by hand onto
the restricted list, as the gates and flops that a metal-only change would
add to the layout before it. An unused input of a spare gate is tied to its
group's TIEHI or TIELO, so an AO22 also serves as AO21 and a NAND2 as an
inverter.

=====================================  ==========================================  ===========================================  =====
Change                                 New or changed logic                        Spare gates                                  Flops
=====================================  ==========================================  ===========================================  =====
EPOCH held behind the closing clear    class bit 5 of the south entries also set   NOR2 x3, NAND2 x2, OR2 (kind 1 decode at     0
                                       for kind 1 (waits for walk and clear)       the port, OR into class bit 5)
remote requests held for a waiting     config_ready, the hold term and remote_go   INV, OAI21, NAND2, OR2, AND2; remote_go      0
configuration packet                   in place of remote_ok at the grant          takes the loads of remote_ok
remote and south requests alternate    south_turn_q, south_first and both          AO22 x2, AND2 x3, NOR2 x2, NAND2, INV        1
                                       grant terms
FILTER_OFF                             kind 5 decode at the port and in the        NOR2 x7, AND2 x6, NAND2 x5, AO22 x5,         1
                                       epoch control, filter-off register,         OR2 x3, INV x3
                                       both trusted bits (section 10.2)
=====================================  ==========================================  ===========================================  =====

The two starvation fixes put one gate in series on the tag slot's one-cycle
path (slot grant into the macro enables), so their gates must come from a
group within about 10 um of the arbiter. FILTER_OFF is the largest change, 29
gates and one flop, of which 10 gates sit beside the south entry registers
and 19 gates and the flop in the epoch control. No change needs an XNOR2 or
an AOI21, while AND2 and AO22 are needed far more often than one of each
per group.

A metal-only change can add, resize or swap no cell. Hold on its new paths is
therefore repaired with spare buffers, and a far load on a net of the tag
slot's one-cycle path is hung behind a spare buffer near that net's driver.
The ECO of release 1.2, whose cones were copied from synthesis, needed 33
such isolation buffers and 8 swaps to a faster threshold voltage: its direct
connections slowed the tag RAM enables by 54 ps (a far load on epoch_q[0]),
and its new cones missed setup by 79.6 ps after the first route (run record
*FILTER_OFF as an ECO on the release 1.1 database, and release 1.2*). The
spare logic is therefore LVT, and each group holds two isolation buffers. The
content of one group is listed below.

=========  ===================  =====  ============================================
Kind       Master               Count  Use
=========  ===================  =====  ============================================
flop       SDFHx1_ASAP7_75t_R   1      new register, scan flop
nand2      NAND2x1_ASAP7_75t_L  3      decode, inverter with one input tied
nor2       NOR2x1_ASAP7_75t_L   3      decode
inv        INVx1_ASAP7_75t_L    2      polarity, QN of a used flop
and2       AND2x2_ASAP7_75t_L   2      gating of an existing term
or2        OR2x2_ASAP7_75t_L    1      added term
ao22       AO22x1_ASAP7_75t_L   2      multiplexer, AO21 with one input tied
oai21      OAI21x1_ASAP7_75t_L  1      ready and enable terms
isolation  BUFx4_ASAP7_75t_L    2      load of a one-cycle net, beside its driver
hold       BUFx2_ASAP7_75t_R    2      hold repair on a new path
tiehi      TIEHIx1_ASAP7_75t_R  1      high ties of the group's inputs
tielo      TIELOx1_ASAP7_75t_R  1      low ties of the group's inputs
=========  ===================  =====  ============================================

A group thus has 19 spare cells, 14 of them logic gates, and 2 tie cells. Every
change above fits in the groups within reach of its registers (section 10.4),
FILTER_OFF's epoch part in four of them (section 10.3).

10.2 Worked example: FILTER_OFF
-------------------------------

The mapping below adds configuration kind 5 to a layout without it. In the
south entries, kind 5 becomes a configuration packet (class bit 2) that waits
for the walker and the closing clear (class bit 5). In the epoch control, a
new filter-off register loads bit 8 of the packet when FILTER_OFF is applied,
FILTER_OFF clears both trusted bits, and the closing clear trusts its filter
only with the filter-off bit at 0. The existing D net of each changed
register (old D) stays driven by its old logic, and its D pin moves to the
new gate. The gates, their inputs and outputs are listed below. Port bits are
the outputs of the port buffers, and k0 to k3 are the kind field
(xbar_req_wdata[3:0] at the port, the selected entry's kind in the epoch
control).

===================  =====  ===================================  ======================================
Gate                 Kind   Inputs                               Output
===================  =====  ===================================  ======================================
port_op1_n           inv    xbar_req_op[1]                       op1_n
port_config          nor2   xbar_req_op[0], op1_n                configuration packet at the port
port_low_0           nor2   k3, k1                               k3 and k1 low
port_high_n          nand2  k2, k0                               not (k2 and k0)
port_kind5_n         nand2  port_low_0, port_config              -
port_kind5           nor2   port_kind5_n, port_high_n            kind 5 packet at the port
class_e_b (4)        ao22   capture of entry e, port_kind5,      D of entry_class_q[e][b], b = 2 and 5,
                            old D, tie high                      e = 0 and 1
apply_low            nor2   QN of u_tag_pipe.config_apply_q, k3  -
apply_high           and2   k2, k0                               -
apply_fo_n           nand2  apply_low, apply_high                -
apply_fo             nor2   apply_fo_n, k1                       FILTER_OFF applied
apply_keep           or2    apply_fo_n, k1                       not applied
filter_off_q         inv    QN of the filter-off flop            filter-off bit
filter_off_d         ao22   apply_fo, config_data[8],            -
                            apply_keep, filter_off_q
filter_off_r         and2   filter_off_d, core reset (low)       D of the filter-off flop
select_1             inv    QN of clear_select_q                 clear_select_q
trusted_set_0, _1    nor2   not clear_acked, clear select        closing clear of filter 0, 1
trusted_off_i (2)    nand2  trusted_set_i, filter_off_q          not (clear and bit set)
trusted_apply_i (2)  or2    trusted_set_i, apply_keep            not (FILTER_OFF without clear)
trusted_both_i (2)   and2   trusted_off_i, trusted_apply_i       -
trusted_d_i (2)      and2   trusted_both_i, old D                D of u_epoch_ctrl.trusted_q[i]
===================  =====  ===================================  ======================================

The filter-off flop is a spare flop clocked from the nearest leaf of the
configuration gate (u_epoch_ctrl.u_config_gate), whose enable already covers
reset and every applied packet (section 6.1). The mapping reads two nets of
the tag slot's one-cycle path, the QN of u_tag_pipe.config_apply_q and of
u_epoch_ctrl.epoch_q[0] where a change also reads the epoch parity, and each
is read through an isolation buffer. In all it takes 29 gates, one flop and
one or two isolation buffers.

10.3 Timing of the worked example
---------------------------------

The mapping was timed on the release 1.3 layout of commit a56f1e9, routed
with its 58 spare groups, in a scratch copy of the database that was not
written back (``scripts/spare_trial.tcl``, run with ``make inspect``). That
layout holds FILTER_OFF from synthesis, so the trial hangs the mapping beside
it on the placed spares. Each gate takes an unused spare cell of its kind from
the group, among those with one left, whose centre is nearest along x plus y
in sum to the drivers of the gate's inputs and to its sink (the D pin of the
changed register, or for an inner gate the D pin of entry_class_q[0][2] or
u_epoch_ctrl.trusted_q[0]). The filter-off register takes the spare flop of
the group nearest trusted_q[0], and each isolation buffer comes from the
group nearest the driver of its one-cycle net. No cell moves. The used pins
leave their tie nets with dont_touch cleared (section 10.5), and an input
that the mapping leaves over goes to the group's TIEHI. clear_pending_q
stands in for clear_acked, one gate shorter. New nets, and existing nets that
gain a load, take placement estimates from the kit's wire values, and all
other nets keep the flow's extraction. The table below gives the worst path
into each changed register at SS (setup) and FF (hold), with isolation
buffers. The wire is the estimated length of the new nets on the path.

====================  =====  ========================  ======  =========  ==========  ==========
Endpoint              Check  Startpoint                Stages  Wire (um)  Delay (ps)  Slack (ps)
====================  =====  ========================  ======  =========  ==========  ==========
entry_class_q[0][2]   setup  xbar_req_wdata[2]         8       16.2       371.1       +116.2
entry_class_q[0][5]   setup  xbar_req_wdata[2]         9       16.1       401.2       +85.5
entry_class_q[1][2]   setup  xbar_req_valid            10      10.3       391.8       +116.3
entry_class_q[1][5]   setup  xbar_req_wdata[2]         9       9.7        390.1       +99.6
filter-off flop       setup  south_read_control_q      11      37.4       437.7       +358.0
trusted_q[0]          setup  south_read_control_q      11      11.7       527.8       +269.2
trusted_q[1]          setup  south_read_control_q      15      15.1       672.6       +122.0
entry_class_q[0][2]   hold   xbar_req_op[0]            5       16.2       99.9        +57.4
entry_class_q[0][5]   hold   xbar_req_op[0]            6       16.1       119.8       +78.1
entry_class_q[1][2]   hold   xbar_req_op[0]            6       10.3       89.6        +45.6
entry_class_q[1][5]   hold   xbar_req_op[0]            6       9.7        111.3       +67.2
filter-off flop       hold   u_core_reset.stage2_q     2       5.4        21.1        +32.7
trusted_q[0]          hold   filter-off flop           5       24.4       42.8        +56.6
trusted_q[1]          hold   trusted_q[1]              3       15.1       29.8        +59.3
====================  =====  ========================  ======  =========  ==========  ==========

Every new path meets setup by at least 85 ps and hold by at least 32 ps, so
the worked example needs no hold buffer and no faster cell. Without
isolation buffers the rows differ by at most 0.1 ps. The longest new net is
92 um, from the two port gates in g001 to the rest of the decode in g020.
The worst enable of the macros stayed at +74.2 ps (setup, SS) and
+26.6 ps (hold, FF) in both variants. The filter-off flop joined
clknet_leaf_4__023168_, 11.0 um from that leaf's driver.

The mapping took its 33 cells from the eight groups below. The distance is
taken along x plus y from a used cell to the farthest point that chose its
group (an input driver or the sink). The two port gates of g001 sit beside
the port buffers, from which two of their three points come, and
filter_off_d reads bit 8 of the selected entry's write data, whose
multiplexer lies in the data region.

=====  ================  =====  ===============  ==============================================
Group  Centre (um)       Cells  Farthest (um)    Used kinds
=====  ================  =====  ===============  ==============================================
g001   101.1, 21.2       2      151.9            nand2, nor2
g018   132.0, 77.9       1      54.4             inv
g020   130.1, 84.0       4      92.1             inv, nand2, nor2 x2
g031   130.1, 124.0      6      128.8            and2 x2, ao22, nor2 x2, or2
g034   196.2, 126.0      1      23.4             nand2 (far load on epoch_q[0])
g035   130.1, 128.0      12     49.2             and2 x2, ao22 x2, flop, inv, nand2 x3, nor2 x2,
                                                 or2
g037   141.1, 141.1      6      67.8             and2 x2, ao22 x2, isolation, or2
g046   122.0, 168.0      1      6.0              isolation
=====  ================  =====  ===============  ==============================================

The effect of the loads on the one-cycle nets is given below, as the worst
path through each net into a macro enable at SS. Each column has both nets
on placement estimates (the extraction gives +310.3 ps and +192.3 ps with no
change). For epoch_q[0] the trial adds a far load, a NAND2 from the group
nearest a point 40 um east of the driver (g034).

=============================  ==========  =================  ==================
One-cycle net                  No change   Direct connection  Isolation buffer
=============================  ==========  =================  ==================
config_apply_q (QN)            +310.8 ps   +278.3 ps          +304.7 ps
epoch_q[0] (QN), far load      +193.0 ps   +93.9 ps           +186.2 ps
=============================  ==========  =================  ==================

The isolation buffers came from g046, 6.0 um from the driver of
config_apply_q, and g037, 10.5 um from that of epoch_q[0]. They hold the loss
to 6 and 7 ps, where the direct connections lose 33 and 99 ps. The remaining
loss comes from the buffer's input and the wire to it, so the isolation
buffer must stand within 15 um of the driver. A one-cycle net with less setup
to an enable than these 7 ps and the flow's 10 ps setup margin is read by no
side cone, only by a gate on the path itself (the starvation fixes).

10.4 Placement
--------------

Groups are made after global placement, when the registers of the control
units have their places. Their spacing follows from the wire that a
metal-only change can afford at SS, taken as 25 ps for each new connection:
the worked example keeps at least 85 ps of setup with connections of up to
92 um (section 10.3), and a change of four gates in series then spends at
most 100 ps on wire. The table below gives, for the spare drivers and a
NAND2x1 input as load, the delay of 10 um of wire and the length that costs
25 ps, from the kit's wire resistance and capacitance of each layer and the
SS Liberty tables at an input slew of 20 ps (``scripts/spare_estimate.py``,
``--budget 25``).

==========  =====  =============  ===========
Driver      Layer  ps per 10 um   Reach (um)
==========  =====  =============  ===========
NAND2x1 L   M2     9.0            26
NAND2x1 L   M3     7.5            31
NAND2x1 L   M4     8.8            28
NOR2x1 L    M2     9.3            25
NOR2x1 L    M4     9.1            27
AO22x1 L    M2     10.6           23
AO22x1 L    M3     8.8            28
AO22x1 L    M4     10.4           25
AND2x2 L    M2     6.2            37
AND2x2 L    M4     5.9            43
BUFx4 L     M2     3.8            48
BUFx4 L     M4     3.4            61
==========  =====  =============  ===========

Distances are measured along x plus y, as wires run. The groups are placed
in three steps.

1. Data sites form a checkerboard of 40 um over the core, starting 20 um
   inside its south-west corner. No point of the core then lies more than 40
   um from a group, within the reach of the x2 gates and buffers, with half
   the groups of a square lattice of that pitch.
2. Control sites are taken greedily from a 2 um lattice, each time the point
   that brings the most uncovered control registers within 22 um, until
   every register of u_epoch_ctrl, u_tag_pipe, u_walker, u_miss_table,
   u_notice, u_fill_stage and the south entry registers of l2s (without the
   write data and mask) lies within 22 um of a group. Data sites count as
   cover.
3. One-cycle sites are added in the same way until every driver of a
   one-cycle net (epoch_q, epoch_prev_q, way_disable_q, clear_all_q and the
   T1 registers that feed the version check) lies within 12 um of a group.

No group is placed in the keep-out or within 1 um of a macro's halo. A
register that global placement left over a macro counts at the nearest edge
of that macro's zone, where legalization will move it. Each group's cells
are placed within 6 um of its centre. The reach that the spares check
demands in the final layout, listed below, leaves 3 um over the placement
targets for the moves of detailed placement and repair. The isolation
buffers' 15 um from a one-cycle driver come from the trial of section 10.3.

==========================  ======================  ======================
Kind                        From control registers  From one-cycle drivers
==========================  ======================  ======================
flop, nand2, nor2, inv,     25 um                   25 um
ao22, oai21
and2, or2, hold             35 um                   35 um
isolation                   45 um                   15 um
==========================  ======================  ======================

10.5 Ties, names and unused spares
----------------------------------

Every input of a spare cell is tied through a tie cell of its own group, and
every output is left unconnected. Instances, tie cells and tie nets start
with ``spare_``.

Each gate's first input (A or A1) is tied low, and its other inputs sit at
the level at which the gate passes the first input (B high on NAND2, AND2
and OAI21, A2 high on AO22). A change that moves that one pin then has a
buffer or an inverter.

The cells must survive every later step. The repair steps resize, remove
and merge cells that are not dont_touch: in a trial layout whose spares were
only LOCKED, the first electrical repair after placement gave each tied pin
a tie cell of its own (1,951 tie cells added) and rewired 879 spare cells.
Every spare cell, tie cell and tie net is therefore dont_touch, and every
spare cell is LOCKED, which detailed placement honours (in a trial it moved
none of 520 LOCKED spares and 361 of 520 PLACED ones). A dont_touch flop does
not stop the clock tree builder here: with the flops' clock pins tied, the
tree built as before. The tree builder's refusal (ODB-0370) comes from an
attempt to disconnect a pin of a dont_touch instance, which happens only
when a step rewires a connected spare flop. The scan stitching therefore
clears dont_touch on a spare flop that a change has connected and moves its
scan input off the protected tie net before it stitches the flop. A
metal-only change must likewise clear dont_touch on a tie net before it
moves a pin off it, because the database refuses connections on a
dont_touch net.

An unused spare is told from a functional cell by its connections and never
by its name: its clock and data inputs are driven only by tie cells and its
outputs have no load. A spare that a change has connected is then
functional again, with everything that applies to a functional cell, and a
used spare flop must be on a scan chain.

10.6 Spare flops
----------------

An unused spare flop has D, CLK, SI and SE tied low through its group's
TIELO. It is a scan flop (SDFHx1), so a used one can join a chain. A change
clocks a used flop from the nearest leaf net of the clock tree of its clock
domain, or of the clock gate whose enable covers its loads. The built tree of
the release 1.3 layout has 1,348 leaf nets with 1 to 40 sinks (median 14), under
a slew aim of 45 ps at SS (cts settings). One more sink adds about 0.45 fF of
clock pin and the wire to it, a few percent of a median leaf. In the trial
the filter-off flop (spare_g035_flop_1) joined clknet_leaf_4__023168_ 11.0 um
from that leaf's driver.
In release 1.2 the same register joined a leaf of the configuration gate and
the hold of that leaf's registers moved by at most 3.4 ps, within the
difference between two extractions (run record *FILTER_OFF as an ECO on the
release 1.1 database, and release 1.2*, section 4).

A used flop joins the nearest chain of its clock on metal: the SI of the flop
after it in the chain is moved to the new flop's output, the new flop's SI
takes the net that fed it, and its SE joins the chain's scan_en net. The
scan chain description is then written again from the netlist and the chain
report (``scripts/scan_description.py``), which adds one flop to that chain.

10.7 Count
----------

The count follows from the placement of section 10.4 and not from a set
figure. The control registers number about 5,000 and spread over much of
the standard-cell area (u_fab_out and u_rsp_queue aside, every unit of the
control list holds several hundred), so covering them within 22 um takes
about 38 groups, the data checkerboard adds 17 clear of the macros and the
keep-out, and the one-cycle drivers a few more. About 58 groups of 19 spare
cells give about 1,100 spare cells, 1.5% of the standard cells without fill
and taps (about 72,000), and with the tie cells about 120 um2, 0.9% of the
standard-cell area. A 20 ps budget for each connection (reach 21 um for the
x1 gates) would have taken about 75 groups and 2.0%. The layout's group
report and the spares check give the figure of each build. The greedy
control cover follows the placement: the release 1.3 layout has 58 groups
(1,102 unused spares), the release 1.4 layout 66 (45 control, 17 data and
4 one-cycle, 1,254 unused spares, 1.7% of 74,550 standard cells), and the
release 1.5 layout 61 (38 control, 17 data and 6 one-cycle, 1,159 unused
spares, 1.5% of 75,451 standard cells).
