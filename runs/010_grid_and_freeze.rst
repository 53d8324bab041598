..  ===========================================================================
..  010_grid_and_freeze.rst    Power grid, outline at freeze and sign-off runs
..  ===========================================================================

010 Power grid, outline at RTL freeze and sign-off
==================================================

The RTL was frozen at commit c0f3dac, once the bench, the coverage and mutant
checks and the protocol models passed on it. Its routed layout at the trial
outline of 342 x 228 um read 53.7% by the project's utilization check (cells,
taps and macros over the core less the keep-out, fill left out).

1 Outline
---------

Holding the same cell and macro area at 52% and 1.5:1, with the core margin
of 1.08 um and the keep-out at 20% x 25% of the outline, gives:

==============================  =====================
Item                            Value
==============================  =====================
cells, taps and macros          about 39,190 um2
core less keep-out at 52%       75,371 um2
outline                         347.4 x 231.6 um
die area                        80,458 um2
keep-out                        69.5 x 57.9 um
==============================  =====================

The layout of commit 7dabd28 at that outline read 52.0%. After the one later
RTL change (commit 1b64e85, EPOCH held for the closing clear) it reads 51.6%.

2 Power grid
------------

Run record 009 gives the drop of the first grid and the cause. With three 2 um
lines to each rail's M8 and M9 line, M7 straps of each rail every 8 um and a
dense M5 and M6 grid over the tag and Bloom macros, the drop passed:

=====================================================  =========  ==========
Grid                                                   Drop       Run
=====================================================  =========  ==========
one 1.6 um line a rail, M7 strap every 40 um           5.31%      009
two 2 um lines a rail, M7 strap every 8 um             2.02%      ir2
three 2 um lines a rail, M7 strap every 8 um           1.89%      ir3
as above, with the narrow-macro grids                  pass       7dabd28
=====================================================  =========  ==========

3 Whole sign-off run on the layout of commit 7dabd28
----------------------------------------------------

The whole run (73 minutes, 4 jobs) passed 27 checks, among them drc, routing,
lvs, ir, slack, clocks, sdc, crossings, power and goals. It failed only
gatesim, because the bench had meanwhile gained the L4 cases, one of which
fails on that RTL in the same way as in RTL simulation::

    FAIL  gatesim      20 of 22 items passed
            fail final/test=config: ... case 'L4 EPOCH behind a walk waits for it, closing clear untrusted'
    SIGNOFF FAIL l2s (not signed off): 27 passed; failed: gatesim

Its figures were setup slack +11.1 ps, hold slack +10.8 ps, power 134.4 mW,
58,922 cells at synthesis and a wire length of 1.11 m.

4 Final layout
--------------

Commit 1b64e85 holds EPOCH until the closing clear is done. The flow gave the
figures below, this flow's own slacks on extracted wires.

==============================  ========  ========  ========  ========
Stage                           Tree      Route     Repair    Final
==============================  ========  ========  ========  ========
Setup WNS at SS (ps)            +0.5      +15.5     +38.4     +38.4
Hold WNS at FF (ps)             +10.1     +9.3      +5.3      +5.3
Cell area (um2)                 38,591    38,890    38,890    38,890
Instances without fill          90,780    94,373    94,373    94,373
==============================  ========  ========  ========  ========

The global route left no overflow of real tracks (376 gcell edges over the
reduced capacity, all with free tracks), and detailed routing ended with no
violation. The clock sinks, measured over every register and macro clock pin
without derates (``make clock-report``), gave:

===========  ==========  ========  ===================  =========
Clock        Corner      Sinks     Insertion (ps)       Skew (ps)
===========  ==========  ========  ===================  =========
clk_core     SS          20,074    370.9 to 408.7       37.7
clk_core     FF          20,074    223.4 to 250.3       26.9
clk_notice   SS          792       320.9 to 330.8       9.8
clk_notice   FF          792       194.1 to 201.9       7.7
===========  ==========  ========  ===================  =========

The 14 macro clock pins lie within 388.5 to 404.2 ps at SS, inside the
spread of the registers. The Bloom macros' write clock on clk_notice is not
counted as a register clock pin by the timer, so it is missing from the
clk_notice rows.

5 Whole sign-off run of the final layout
----------------------------------------

``make signoff`` on commit a31a5d5 rebuilt the layout (the same figures as
above) and ran the whole sign-off command with ``--record`` in 70 minutes,
then the own checks. Every check passed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS l2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-final: SCAN PASS: 17 chains, 20852 flops, 2572 shifts
    celllist-final: outside_list 0
    floorplan-final: PASS  utilization        51.6% of the core less the keep-out, target 52%

=========================  ==================
Figure                     Value
=========================  ==================
setup slack                +40.2 ps
hold slack                 +4.9 ps
static IR drop             1.55% (10.9 mV)
power                      134.2 mW
synthesis cells            58,488
die area                   80,458 um2
wire length                1.13 m
SLVT share                 7.0%
=========================  ==================

The bench cases of commit 5a4d8fd were written while this run's mutant check
was going, so that check may have read them; they pass in runs of their own.
The hold slack of 4.9 ps is the smallest margin of the run.
