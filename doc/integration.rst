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

2.2 Crossbar
------------

The crossbar never has two requests with the same id outstanding at one slice,
and it takes responses without waiting for the slice to take a request. After
a core reset the first request it sends is the OWN_CHIPLET packet. A READ or
WRITE sent before that packet is answered with ERROR and has no effect, and
fab_in_ready[0] stays low until then, so the fabric holds remote requests for
the slice. A core reset also cancels every request that the slice had accepted,
and the crossbar retires their ids without a response.

After a core reset the epoch is 0. When the package is in another epoch, the
crossbar sends an EPOCH packet with the current epoch before the first READ,
and a SEEDS packet before the first WALK_START, because the filter opened at
the end of the first walk takes the seeds configured last.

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
another chiplet. The slice can still send requests in the two cycles that its
reset synchronizer takes, so the rule covers the whole reset and not only the
requests sent before the assertion.

While the notice domain of a slice is in reset, the notice source may drop the
notices for that slice and count them as delivered for the epoch boundary.
The walks of that slice in this time are clear-all walks, and it trusts
neither filter afterwards.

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

The Makefile builds the views below from a clean checkout and the installed
tools.

================  ==============================================================
View              Content
================  ==============================================================
GDS               merged layout of the block with the macros
LEF               abstract with pins, blockages, the keep-out and supply pins
Liberty           timing models of the block at each sign-off corner
netlist           scan-inserted gate-level Verilog
SPEF              extracted parasitics of the routed block
SDC               constraints for modes func and shift
cell-list script  generator of the restricted cell list from the installed Liberty
================  ==============================================================

The macros have typical-only timing views, so every timing figure of the block
that involves them is an estimate.

8 Restricted cells
==================

The block uses only the fab's yield-approved cell list for this chiplet. In
every threshold voltage the list removes all fractional drive sizes (xp33, xp5,
xp67 and any other size with a p), every AO, OA, AOI and OAI cell with a
three-input group, and the majority and adder cells. The list is generated
from the installed Liberty at build time, and the routed netlist has no
instance outside it. SLVT cells are at most 32% of the cell count. An ECO at
chip level must keep to the same list.
