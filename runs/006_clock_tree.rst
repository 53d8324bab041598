..  ===========================================================================
..  006_clock_tree.rst    Clock tree, macro clocks and constraints after it
..  ===========================================================================

006 Clock tree and repair at both corners
=========================================

The clock tree stage was first run on the structural stand-in and then on
the placed RTL of 05:00 (77,319 instances, 21,715 registers). The tree uses
LVT buffers (BUFx4, BUFx8 and BUFx12, BUFx24 at the root) with a skew bound
of 25 ps and a slew aim of 60 ps. The SRAM clock pins are taken off before
the tree is built, and each is then driven by a copy of the nearest leaf
buffer of its own clock, fed from that leaf buffer's input. The run decided
three points of the stage.

1 Trunk rule
------------

The first trunk rule doubled width and spacing. The router wrote 1,877 um of
the trunk as taper without the rule's spacing::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least
    width and are written as taper, without the rule's spacing, since the cuts
    under them have to be as wide as the metal, or the layer's table of widths
    lacks theirs.

The kit's width tables allow no double width (M4 and M5 go from 0.024 to
0.120 um, M6 and M7 from 0.032 to 0.160 um). The rule now doubles the
spacing at the minimum width, and the router keeps it on all but 3 um of
the stand-in's trunk.

2 Constraints after the tree
----------------------------

After the tree the constraints are read again, so that the port budgets
count from the mean arrival of the built tree. Read on top of the first
reading in the same session, they set the scan enable's delays on both
clocks differently from a session that reads them once::

    [WARNING STA-9738] constraints/east.sdc line 49, set_input_delay: with no
    -add_delay it ousts the delay for clock clk_notice, first at scan_en.

In that state the scan enable into the other clock's registers was the worst
path of the design (-101.8 ps after repair, TNS -67 ns), and repair spent
6,000 buffers on it. A fresh session on the same database read -28.9 ps
(TNS -0.8 ns) with those paths met by 121 ps. The stage now starts the
constraints afresh (``set_mode func``, which empties them) before it reads
them with the tree built, and later stages read them once, after the wires
are estimated or extracted, as sign-off does.

3 Results
---------

The table below gives the slow-corner figures of the RTL of 05:00 after
the tree and repair, with the constraints read twice and read afresh.

====================================  ==============  ==============
Figure                                Read twice      Read afresh
====================================  ==============  ==============
Setup WNS at SS (ps)                  -101.8          -12.4
Setup TNS at SS (ps)                  -66,978         -30
Hold WNS at SS / FF (ps)              +20.5 / +10.0   +21.9 / +10.0
Hold buffers                          14,420          14,901
Cell area (um2)                       39,175          39,364
====================================  ==============  ==============

The core clock's tree has 1,385 buffers in 7 to 9 levels, with a latency of
361 to 398 ps at SS without derates (CTS-0901: 370 to 386 ps, skew 16 ps).
The macro clock pins lie 5 to 11 ps after the registers around them. The
three paths left are the outbound ready (``fab_out_ready[0]``) into the
enables of the outbound queue's clock gates, which sit near the root and
are clocked about 245 ps before their registers (CTS-0927). Global routing
and its repair were run next; the stage record of the route follows.

The hold buffers of the whole flow (23,085 after the closing repair) feed
12,792 scan inputs, where a flop's QN drives the next flop's SI directly,
958 SRAM inputs and about 2,900 other pins. This was not changed here.
