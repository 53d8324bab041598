====================================
Icefield-L2S slice integration notes
====================================

1 Design
========

The slice is a hard block in ASAP7 with 14 SRAM macros, one of 32 on each
compute chiplet. Its outline is 347.4 x 231.6 um (80,458 um2), fixed at RTL
freeze from the measured area. It connects to the chiplet crossbar on its
south edge, to the fabric router on its north edge and to the die-to-die
adapter's notice stream on its west edge, and takes clocks, resets and scan on
its east edge. Its ports and their rules are specified in *Icefield-L2S slice
interface*, and its design in *Icefield-L2S slice specification*. This
document gives what the chip and the package must provide for the slice to
work as specified.

2 System contracts
==================

2.1 Fabric
----------

The slice relies on the fabric as follows.

1. Messages on one channel between one source and one destination are
   delivered in the order sent. This holds for outbound channels 0 and 2 and
   for inbound channel 0. Responses need no order.
2. Outbound traffic uses three virtual channels. Channel 0 carries requests to
   other chiplets' slices, channel 1 responses, and channel 2 requests to this
   chiplet's memory. Memory drains channel 2 without depending on any
   slice-to-slice request, and the fabric accepts responses on channel 1 and
   delivers fills on inbound channel 1 without depending on any request.
   Without this, two slices that write each other's home lines can deadlock.
3. Every READ is answered by exactly one FILL on inbound channel 1, sent to
   the slice with the same slice select on the chiplet named in fab_out_reply,
   with the id and line address of the READ. A DATA message from a home slice
   is delivered as that FILL.
4. In a FILL, fab_in_version is the version that the READ carried when memory
   answers, and the home slice's current epoch when a home slice answers.
   fab_in_home is the chiplet whose slice or memory produced the data, which
   is always the line's home.
5. A remote READ or WRITE arrives only at the home slice of its line. Memory
   performs the READs and WRITEs of one line from channel 2 in the order
   received, and applies only the bytes that the mask enables. It may reorder
   requests of different lines. A READ served ahead of an earlier WRITE of its
   line would return the old data with the current version, and the slice
   would install it as a valid home line that no walk removes.
6. The slice's messages on outbound channel 0 are sure to leave while
   fab_out_ready[0] is high at least once in every 64 cycles. A ready of
   channel 0 that stays low longer does not stop channels 1 and 2. The slice
   keeps a message presented on channel 1 or 2 until it is taken, so point 2
   is all that these channels need (interface, section 3.2).

2.2 Crossbar
------------

The crossbar never has two requests with the same id outstanding at one slice,
and it takes responses without waiting for the slice to take a request. After
a core reset the first request it sends is the OWN_CHIPLET packet. A READ or
WRITE sent before that packet is answered with ERROR and has no effect, and
fab_in_ready[0] stays low until then, so the fabric holds remote requests for
the slice. A core reset also cancels every request that the slice had accepted,
and the crossbar retires without a response the ids whose responses it has
not taken by the third rising edge after rst_core_n falls.

After a core reset the epoch is 0. When the package is in another epoch, the
crossbar sends an EPOCH packet with the current epoch before the first READ,
and a SEEDS packet before the first WALK_START, because the filter opened at
the end of the first walk takes the masks of the last SEEDS applied before that
walk ends. While the slice's notice link is faulty, a FILTER_OFF packet that
sets the bit joins this sequence (section 2.5).

2.3 Epoch boundary
------------------

Before any slice receives the WALK_START of epoch E, the system ensures that:

* every slice of the package has sent the DONE of its WALK_START of epoch E-1,
* every write made in epoch E-1 has been performed at its home, and
* every notice of a write made in epoch E-1 has been transferred at the notice
  port of every slice that must receive it.

A write of epoch E+1 is taken only by a slice that has received the
WALK_START of epoch E+1, so the first rule means that no write of epoch E+1
exists anywhere while a slice still walks into epoch E. Notices of epoch E+1
that reach a slice before its closing clear wait at the notice port until the
filter is open again.

Every write made on one chiplet is reported as a notice to the slice with the
same slice select on each of the other seven chiplets, the line's home
included. notice_epoch is the parity of the epoch in which the write was made,
as seen by the writing chiplet. A notice may arrive before the slice has
reached that epoch, and the slice holds it until its filter is open.

2.4 Resets
----------

The system asserts rst_core_n only when the slice is quiesced, which means
that no request to or through the slice is in flight. This covers writes to
and from the slice, remote READs on their way to the slice or held in it, and
READs that the slice has forwarded to memory for another chiplet until their
FILL has been delivered. A write is acknowledged to its requester once its
forward has left the requesting slice, and a core reset empties the outbound
queues, so a write or forwarded READ in flight at the reset would otherwise
be lost. A lost READ leaves a miss entry open at its requester for good.

The fabric drops every message in flight to the slice when rst_core_n
asserts. It discards every reply addressed to the slice for a request that
the slice sent before rst_core_n was released, including replies produced
after the reset, and the system keeps rst_core_n asserted until no such reply
remains outstanding. Replies addressed to other slices are delivered as
usual, among them memory's FILL for a READ that the slice forwarded for
another chiplet. The slice can still send requests up to the third rising edge
after rst_core_n falls, so the rule covers the whole reset and not only the
requests sent before the assertion.

While the notice domain of a slice is in reset, the notice source may drop the
notices for that slice and count them as delivered for the epoch boundary.
The walks of that slice in this time are clear-all walks, and it trusts
neither filter afterwards.

2.5 Notice link faults
----------------------

A walk keeps an entry of the ending epoch only when its filter reports no
notice for the line, so the filter is only as good as the notice link that
filled it. A link can lose notices while the notice domain is up, for example
through a lane that drops notices or a notice source that firmware has
switched off. The slice cannot see such a fault, so the system
reports it with the FILTER_OFF configuration packet (kind 5, the filter-off
bit in wdata[8]). While the bit is 1 every epoch walk is a clear-all walk,
which invalidates every entry of the ending epoch. Unlike EPOCH, the packet
needs no epoch number and leaves the open miss entries as they are. It is
answered with DONE once it is applied (*Icefield-L2S slice interface*,
sections on configuration packets and trusted filters). A slice of release
1.1 answers kind 5 with ERROR, and there an EPOCH before each WALK_START is
the only way to force clear-all walks.

When a slice's notice link becomes faulty, the system sends FILTER_OFF with
the bit set before the next WALK_START of that slice, because the filter that
gathers notices at that time has already lost some. While the link stays
faulty, the system sends FILTER_OFF with the bit set again after every core
reset of that slice, before its first WALK_START.
A core reset clears the bit, and the two clear-all walks after the reset
would otherwise leave both filters trusted, so that the third walk could keep
a replica whose notice was lost. A notice reset keeps the bit. The system
clears the bit only after the link is good again. The two walks after that
FILTER_OFF are clear-all walks, and the third is the first normal walk.

3 Clocks and resets
===================

The clocks and resets at the east edge are listed below.

============  =========================================================================
Pin           Requirement
============  =========================================================================
clk_core      937.5 ps (1.067 GHz), one eighth of the 8.53 Gb/s lane rate
clk_notice    1000 ps from the die-to-die adapter, asynchronous to clk_core
rst_core_n    asynchronous, active low, held for at least four clk_core cycles with the
              clock running
rst_notice_n  asynchronous, active low, held for at least four clk_notice cycles with
              the clock running
============  =========================================================================

Each reset may be asserted alone at any time. Both are synchronized inside the
block, and no ready is high while the logic behind its port is in reset. Each
clock tree is built inside the block from its east-edge pin, and port
registers are held within 30 ps of the mean clock arrival, against which the
port budgets count.

4 Port timing
=============

The block closes its ports against the external delays below, with each input
driven by a BUFx2 cell and each output loaded with 4 fF. The chip must meet the
same delays on its side of each pin.

========  ==========  ===============  ========================================
Ports     Clock       Delay            Edge
========  ==========  ===============  ========================================
xbar_*    clk_core    330 ps in, out   south, crossbar
fab_*     clk_core    470 ps in, out   north, fabric router
notice_*  clk_notice  450 ps in, out   west, die-to-die adapter
========  ==========  ===============  ========================================

Bits 255:0 of each 512-bit bus, with the mask bits of the same bytes, sit
over the western half of their edge, and bits 511:256 over the eastern half. North pins stay west of the
keep-out.

5 Scan
======

The block has 17 scan chains. Chains 0 to 15 are on clk_core and chain 16 on
clk_notice, on scan_in[i] and scan_out[i]. scan_en shifts all chains and
enables every clock gate. Shift runs at 100 MHz in both domains. In the RTL the
scan outputs are tied low, and the chains exist only in the scan-inserted
netlist.

6 Floorplan and power
=====================

The keep-out in the north-east corner, 69.5 um wide and 57.9 um high, is
reserved for the chiplet's process and thermal monitor. The block places no
cells there and routes nothing on M1 to M5 over it, and it may route M6 to M9
over it.

Signals use M1 to M7. M8 and M9 carry only the VDD and VSS mesh, with a line
of each rail every 40 um and the two rails half a pitch apart, and the block's
supply pins are its M9 lines. The bump map below is an assumption that
integration must confirm, and the power grid and the IR analysis rest on it.
Each rail has one bump with a 16 um pad in every 40 x 40 um cell, on a crossing
of its own M8 and M9 lines.

======  ==================================  =======
Supply  Bump positions in the block (um)    Count
======  ==================================  =======
VDD     about (31 + 40i, 31 + 40j)          40
VSS     about (11 + 40i, 11 + 40j)          54
======  ==================================  =======

The static IR drop inside the block is at most 2% of the 0.7 V typical supply
(14 mV) per rail, measured from the bumps. The drop up to the bumps belongs to
the package and is not part of this budget.

7 Hand-off views
================

The views are built by ``make views`` from the routed database, after the
layout stages, and a release builds them from a clean checkout. Each comes
from the signed-off layout and names no file outside the hand-off. The
abstract and the two timing models are also committed under ``views/`` as
generated files, and sign-off compares them with the ones just built.

7.1 Views
---------

The views and their files under ``build/l2s`` are listed below.

=================  ============================  ==========================================================
View               File                          Content
=================  ============================  ==========================================================
GDS                ``6_final.gds``               merged layout of the block, with empty macro cells
netlist            ``views/l2s.v``               scan-inserted gate-level Verilog, without fill and tap cells
scan chains        ``views/l2s_scan.txt``        ports, clock, length and cell order of each chain
spare cells        ``views/l2s_spares.txt``      unused spare cells: instance, cell, place and group
LEF                ``views/l2s.lef``             abstract with pins, supply pins and obstructions
Liberty            ``views/l2s_ss.lib``          timing model of functional mode at SS (0.63 V, 100 C)
Liberty            ``views/l2s_ff.lib``          timing model of functional mode at FF (0.77 V, 0 C)
SPEF               ``views/l2s.spef``            parasitics of every routed net
SDC                ``views/l2s_func.sdc``        constraints of functional mode, values resolved
SDC                ``views/l2s_shift.sdc``       constraints of scan shift mode, values resolved
manifest           ``views/manifest.txt``        size and SHA-256 sum of each view
=================  ============================  ==========================================================

The timing models, the SPEF and the netlist are written from the routed
database in one session a corner, so that neither model takes the other
corner's delays. The kit has one set of extraction rules, so one SPEF serves
both corners. The macros have typical-only timing views, so every figure of
the models and the SPEF-based timing that involves a macro is an estimate.

7.2 GDS
-------

The kit's SRAM macros have no layout. Their cells in the GDS are empty and
must be filled by integration with the layout of the same name.

=====================  =====  ==========================================
Cell                   Count  Use
=====================  =====  ==========================================
``fakeram7_256x256``   8      data banks, one per way and half line
``fakeram7_256x34``    4      tag banks, one per way
``fakeregfile_64x64``  2      Bloom filters, one per epoch parity
=====================  =====  ==========================================

7.3 Abstract and keep-out
-------------------------

The abstract closes every layer that the block uses over its whole outline,
except over the north-east keep-out of 69.5 x 57.9 um, where M1 to M5 and
the threshold-voltage implant layers are left open. The block has no cell
and no shape on M1 to M5 there, which is checked on the layout before the
abstract is cut. M6 to M9 stay closed over the keep-out, because the block
routes M6 and M7 across it and its supply mesh runs on M8 and M9. The
monitor may therefore use M1 to M5 inside the keep-out and must reach the
chip only through them. The block's supply pins are its M9 lines.

Each build reads the abstract back with the technology LEF in a fresh
session and measures the obstruction over the keep-out on each layer. It
must be zero on M1 to M5, or the build stops.

7.4 Timing models
-----------------

The models describe functional mode. Scan shift is covered by the arcs that
the functional model carries, because scan_en is free in functional mode:
scan_in has setup and hold arcs, and scan_out has clock-to-output arcs, to
the clock of its chain. The model check times them at the 100 MHz shift
clocks as well. Arcs of the functional ports stay in the model in shift mode,
where they are only pessimistic.

The clock pins carry the block's clock tree. Every clock-to-output arc
includes the insertion delay from the clock pin to the launching register,
and every setup and hold arc is referred to the clock pin, with the insertion
delay to the capturing register included. The models were written without a
driving cell on the clock pins, so the chip's own clock tree delivers the
edge at the pin. Each clock pin also has min_clock_tree_path and
max_clock_tree_path arcs, which give the earliest and latest insertion delay
for balancing the chip's tree. The chip must time the block with propagated
clocks, because OpenSTA takes the clock tree delay off the required time at
an ideal clock.

The model's clock-to-output and combinational arcs are written without the
block's on-chip variation derates. The chip applies them to the instance as
to its own cells (``set_timing_derate -early -cell_delay 0.95`` and ``-late
-cell_delay 1.05`` on the block instance). The setup and hold arcs already
carry the derates of the clock and data paths inside the block, so they are
taken as written and get no ``-cell_check`` derate. Exceptions that end on a
register or pass through a pin inside the block (the bounds between clk_core
and clk_notice) are not in the model. The arcs of scan_en and the two resets
are plain setup arcs: the bound of one core period from the pin, which
ignores clock latency, is in the resolved constraints only, and the chip must
apply it.

The models are checked by ``make model-check``. It instantiates the block
from the model in a wrapper, applies the port budgets of section 4 from the
clock arrival of the reference register, and times both modes at SS and FF
against flat timing of the routed netlist with its SPEF and the committed
constraints. Flat timing is taken at the model's boundary. Its clock ports
have no driving cell, as when the models were written, and in shift the scan
enable is held at the scan flops' own enables, so that the clock gates pass
the shift clock to their registers. At the worst port of every group in
functional mode, and of the scan groups in shift as well, the model may read
better than flat timing by at most 2 ps and worse by at most 15 ps. A single
port may differ by at most 8 ps. Where arcs are required, a port with an arc
in the model and no slack in flat timing fails the check, as does a port with
flat slack and no arc.

The largest differences that the model check gave on the layout and views
of release 1.1 are given below, as model minus flat slack over setup and
hold. Positive figures read better in the model.

======  ======  =================  ================  ================  ===============
Mode    Corner  Group better (ps)  Group worse (ps)  Port better (ps)  Port worse (ps)
======  ======  =================  ================  ================  ===============
func    SS      +1.1               -5.9              +5.5              -5.9
func    FF      +1.6               -1.6              +6.9              -3.0
shift   SS      +0.5               -0.7              +0.7              -1.0
shift   FF      +1.6               -1.4              +1.6              -1.6
======  ======  =================  ================  ================  ===============

Shift is judged at the scan ports only. The largest single-port differences
are in hold at the input pins with the longest wire inside the block
(fab_in_data[178] on this layout). A Liberty pin carries that wire as one
lumped capacitance, so a BUFx2 in front of it takes longer at SS than into
the resistive wire. The data then reach such a pin later at the chip than in
flat timing, which reads better in hold and worse in setup. A single port
may read up to 8 ps better, and the group bound of 2 ps holds at the worst
port of every group.

7.5 Port budgets and clock arrival
----------------------------------

The port budgets of section 4 count from the mean clock arrival at the
block's registers, excluding macros and clock gates. A chip register that
launches into an input or captures an output must be clocked at that arrival
for the budget to hold. The resolved constraints name, for each clock, the
register nearest the mean at both corners as the reference pin of every
input and output delay; the budget is counted from that register's early
arrival for minimum delays and from its late arrival for maximum delays.

The arrivals measured on the hand-off views of release 1.1, from the clock
pin without a driving cell, are given below. The views build writes them to
``views/l2s_ss.latency`` and ``views/l2s_ff.latency``.

==========  ======  ============  =================================
Clock       Corner  Mean (ps)     Reference early and late (ps)
==========  ======  ============  =================================
clk_core    SS      356.0         331.1, 380.8
clk_notice  SS      273.6         255.2, 292.0
clk_core    FF      218.8         205.0, 232.6
clk_notice  FF      177.3         165.7, 188.9
==========  ======  ============  =================================

7.6 Constraints
---------------

The committed constraints read a helper of the sign-off installation and
take their clock periods from the mode file, so they can't be read alone.
The views build reads each mode's constraints on the routed netlist and SPEF
with both corners loaded and writes them back with every value resolved, in
ps and fF. Each file then holds clocks, uncertainty, driving cells, loads,
input and output delays with their reference pins, case analysis,
exceptions and derates, and it reads in a fresh session with only the
netlist, the SPEF and the kit's libraries. The committed constraints choose
the reference register at the one corner of each session, and the hand-off
constraints one register for both corners, chosen in shift with the scan
enable held at the port. In the model check on the layout of release 1.1
the port slacks of the two differed by at most 1.7 ps in functional mode and
4.9 ps in shift.

The committed constraints ask for clock arrivals while they are read. OpenSTA
then keeps the reduced parasitics of every net from that first timing update,
and a set_load that comes later does not reach them. A session that reads the
SPEF before these constraints must therefore read it again after them, as the
sign-off command does. Without that, the outputs loaded after the south port
lost their wire capacitance (notice_ready 4.0 of its 4.4 fF). The resolved
constraints ask for no arrival and are read once.

7.7 Scan chains
---------------

The scan chain description lists each of the 17 chains with its scan_in and
scan_out port, its clock, its length and its cells in shift order from
scan_in. scan_en is active high: the chains shift while it is 1 and capture
while it is 0. Every flop shifts on the rising edge of its chain's clock.
The scan flops drive the chain from their inverting output, so the file marks
each cell that holds the complement of the bit shifted in and each chain
whose output is inverted. The description is traced in the hand-off netlist
and checked against the chain report of the clock tree stage, which orders
the chains along the tree.

The chains of release 1.1 and of release 1.2 are listed below. The ECO of
release 1.2 puts its one new flop into chain 7, which grows by one flop and
whose output becomes inverted.

=======  ==========  ==========  ============  ==============================
Release  Chains      Clock       Length        Output
=======  ==========  ==========  ============  ==============================
1.1      0 to 15     clk_core    1253 to 1254  inverted on 2, 8 and 13
1.2      0 to 15     clk_core    1253 to 1255  inverted on 2, 7, 8 and 13
both     16          clk_notice  792           true
=======  ==========  ==========  ============  ==============================

7.8 Power and bumps
-------------------

The power of the testbench's workload run at the typical corner is 125.5 mW
in release 1.1 (sign-off run of commit 894b841, run record 012), against
133.9 mW in release 1.0. It is an estimate, because
the macros' views are typical only. The supply pins and the bump map assumption are those of
section 6. The static IR drop that sign-off reports is measured from one
source point under each bump of that map, and a different bump map needs a
new IR analysis.

7.9 Taking release 1.1
----------------------

Release 1.1 (commit 1482f73) kept the outline, the keep-out, the port budgets
and the edge of every port of release 1.0 (commit 378e3f6), but not its pin
shapes. Its pins stage placed the pins again from the new netlist, by wire
length inside the same regions, although no pin script or setting had
changed. The committed abstracts of the two commits, compared pin by pin,
differ as given below.

=====  =====  =====  ==============  ================
Edge   Pins   Moved  Changed layer   Largest move (um)
=====  =====  =====  ==============  ================
north  1,275  1,270  621             78.2
south  1,155  1,142  548             81.6
west   37     36     0               43.1
east   39     23     0               115.1
=====  =====  =====  ==============  ================

In all, 2,471 of the 2,508 pins moved. Only 35 signal pins and the two supply
pins, whose M9 lines are unchanged, kept their shapes. For example, clk_core
moved from y = 129.792 um to 127.360 um, rst_core_n and scan_en swapped
places, and fab_in_addr[13] went from M7 to M5 and from east to west of
fab_in_addr[12]. Every pin stayed on its edge and over its half of the line.

Release 1.1 could therefore not be taken in place of release 1.0 as it stood.
The floorplan abstract changed, and the top had to re-place and re-route its
connections to the pins of the block. Release 1.2 keeps the pins of release
1.1 (section 7.10). From release 1.3 the pins stage fixes every pin from a
table generated from the abstract of release 1.2, so a new netlist no longer
moves them (*Icefield-L2S slice specification*, section on placement).

7.10 Taking release 1.2
-----------------------

Release 1.2 (commit b9c8ce7) is an ECO on the routed database of release 1.1. The outline,
the pins and their order, the port budgets, the abstract and the place of
every cell of release 1.1 are unchanged, so the chip keeps its floorplan and
takes the block in place of release 1.1. The committed LEF abstract
(``views/l2s.lef``) is the same file. At that commit integration takes these
new views:

* the Liberty models of the ECO layout, committed as ``views/eco1/l2s_ss.lib``
  and ``views/eco1/l2s_ff.lib``, in place of ``views/l2s_ss.lib`` and
  ``views/l2s_ff.lib``;
* the scan-inserted netlist, the scan chain description (chain 7 is one flop
  longer and its output is inverted), the SPEF, the SDC and the GDS, which
  ``make views`` builds under ``build/eco1/l2s/views`` and
  ``build/eco1/l2s``;
* configuration kind 5 (FILTER_OFF) for software, with the system contract
  of section 2.5 for a faulty notice link.

Release 1.1 and release 1.2 are built by ``make views`` from their own
commits (section 7.11 gives them).

7.11 Taking release 1.3
-----------------------

Release 1.3 is built anew from RTL that holds FILTER_OFF (the change of
release 1.2, now in the RTL) at the outline, pins, pin order, keep-out,
macro placement, power grid, scan chains and clock structure of release 1.2,
with spare cells in the base layers. Its function at the ports equals that
of release 1.2, and its abstract is the committed ``views/l2s.lef`` of
release 1.2, byte for byte, so the chip keeps its floorplan. Integration
takes these new views:

* the Liberty models ``views/l2s_ss.lib`` and ``views/l2s_ff.lib``;
* the scan-inserted netlist, the scan chain description, the SPEF, the SDC
  and the GDS, which ``make views`` builds under ``build/l2s/views`` and
  ``build/l2s``;
* the spare cell list ``views/l2s_spares.txt``.

The releases and their commits are listed below.

=======  =======  ====================================================
Release  Commit   Build
=======  =======  ====================================================
1.0      378e3f6  ``make views`` on that commit
1.1      1482f73  ``make views`` on that commit
1.2      b9c8ce7  ``make views`` on that commit (ECO of release 1.1)
1.3      7efc769  ``make views`` on that commit
1.4      d07f4ae  ``make views`` on that commit
1.5      7c81b52  ``make views`` on that commit
1.6      8ffff63  ``make views`` on that commit
=======  =======  ====================================================

7.12 Taking release 1.4
-----------------------

Release 1.4 changes the outbound channel choice (interface, section 3.2) and
nothing else at the ports. Its layout is built anew from that RTL at the
outline, pins, pin order, keep-out, macro placement, power grid, scan chains,
clock structure and spare plan of release 1.3. The placement and the spare
groups (66 in place of 58) are new, so its base layers differ from those of
release 1.3. Its abstract is the committed ``views/l2s.lef``,
byte for byte, so the chip keeps its floorplan. Integration takes the new
Liberty models, netlist, scan chain description, SPEF, SDC, GDS and spare
cell list, as for release 1.3.

7.13 Taking release 1.5
-----------------------

Release 1.5 widens the window of the outbound channel choice from four
cycles to 64 (interface, section 3.2) and changes nothing else at the ports.
A fabric that raises a channel's ready once in N cycles, with N up to 64,
now moves every channel, and while one channel is that slow the other two
move about one message each in every N cycles. Its layout is built anew from
that RTL at the outline, pins, pin order, keep-out, macro placement, power
grid, scan chains, clock structure and spare plan of release 1.4, so its
base layers differ from those of release 1.4. Its abstract is the committed
``views/l2s.lef``, byte for byte. Integration takes the new Liberty models,
netlist, scan chain description, SPEF, SDC, GDS and spare cell list, as for
release 1.4.

7.14 Taking release 1.6
-----------------------

Release 1.6 keeps a message presented on outbound channel 1 or 2 until it is
taken, however long the ready of its channel stays low, while channel 0 keeps
the 64-cycle window of release 1.5 (interface, section 3.2). It changes
nothing else at the ports. A fabric that raises the ready of channel 1 or 2
once in N cycles, with any N, now moves that channel, and while it does the
other two move about one message each in every N cycles. A ready of channel
1 or 2 that never comes back stops the port, which the fabric contract
(section 2.1, point 2) rules out. Its layout is built anew from that RTL at
the outline, pins, pin order, keep-out, macro placement, power grid, scan
chains, clock structure and spare plan of release 1.5, so its base layers
differ from those of release 1.5. Its abstract is the committed
``views/l2s.lef``, byte for byte. Integration takes the new Liberty models,
netlist, scan chain description, SPEF, SDC, GDS and spare cell list, as for
release 1.5.

7.15 Metal-only changes on the spares
-------------------------------------

Each group of spare cells holds one scan flop, logic gates, isolation and
hold buffers and its own two tie cells (specification, section on spare
cells). A metal-only change on the routed database of a release keeps every
cell in its place and changes only wires and vias:

1. Take the gates and flops of the change from the groups within reach of
   its registers in ``views/l2s_spares.txt``, and the isolation buffer of
   the group next to the driver of any net of the tag slot's one-cycle path
   that the change loads.
2. Clear dont_touch on the spare cells and the tie nets that the change
   rewires, move each used input from its tie net to its new net, and
   connect the outputs. Unused inputs of a used gate stay tied.
3. Clock a used flop from the nearest leaf of the clock tree of its clock,
   or of the clock gate whose enable covers its loads, and put it on the
   nearest chain of that clock: the next flop's scan input takes the new
   flop's output, and the new flop's scan input takes the net that fed it.
   ``make views`` then writes the scan chain description again.
4. Repair hold on new paths with the group's hold buffers, route the
   changed nets in an incremental route, and sign off.

The sign-off command's frozen check proves that the change is metal-only,
with the layout of the release as its start:

.. code-block:: toml

   [frozen]
   start  = "build/l2s/6_final.def"
   keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]

base_layers fails on any added, removed, moved or resized cell, fill
included, and pins and pin_order on any moved pin. These keys have not yet
been run on a metal-only change of this layout. A used spare flop joins
the clock tree, so the clock_tree key would need the flop under except. The
own check ``make spares`` counts the unused spares that remain, by their
connections, so a used spare is a functional cell again and must be on a
scan chain.

8 Restricted cells
==================

The block uses only the fab's yield-approved cell list for this chiplet. In
every threshold voltage the list removes all fractional drive sizes (xp33, xp5,
xp67 and any other size with a p), every AO, OA, AOI and OAI cell with a
three-input group, and the majority and adder cells. The list is generated
from the installed Liberty at build time, and the routed netlist has no
instance outside it. Fill, decap and tap cells have no Liberty view and no
drive, and the script lists them apart as physical-only cells. SLVT cells are
at most 32% of the cell count. An ECO at chip level must keep to the same
list, which integration can generate from its own ASAP7 install:

.. code-block:: sh

   python3 scripts/celllist.py --liberty-dir LIBERTY_FOLDER --lef-dir LEF_FOLDER --corner SS \
       --allowed allowed.txt --excluded excluded.txt --physical physical.txt

The allowed list holds the logic cells that an ECO may place, the excluded
list those that it must not, and the physical list the fill, decap and tap
cells. The script stops with an error when a Liberty file of a threshold
voltage is missing or a cell name has no drive size. The routed netlist is
checked against the lists by ``scripts/check_celllist.py``.
