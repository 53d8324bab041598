..  ===========================================================================
..  004_outline.rst    Utilization of the first outline estimate
..  ===========================================================================

004 Utilization of the first outline estimate
=============================================

The first outline, 318 x 212 um, was sized from about 9,000 um2 of cells.
The RTL of 05:25 places 13,400 um2 of standard cells and taps beside the
24,312 um2 of macros, so the floorplan check reads 59.9% of the core less
the keep-out against the specification's 52%::

    FAIL  utilization        59.9% of the core less the keep-out, target 52%

1 Trial
-------

The same netlist was placed in a 342 x 228 um outline (still 1.5:1, with
the keep-out at 20% by 25% of it). Macros, pins and grid follow the outline
by query, so only the two outline settings changed.

2 Results
---------

The table below gives the placed figures of the two outlines. The RTL moved
between the runs (22,264 against 21,815 registers), so the slacks compare
only roughly.

====================================  ==============  ==============
Figure                                318 x 212 um    342 x 228 um
====================================  ==============  ==============
Utilization, core less keep-out       59.9%           51.8%
Setup WNS at SS (ps)                  +19.8           +13.2
Hold WNS, ideal clocks (ps)           +30.5           +31.3
Cell and macro area (um2)             37,720          37,779
====================================  ==============  ==============

The larger outline meets the target at placement without a loss of slack
worth the name. The clock tree and hold buffers (about five on each of the
2,588 macro inputs) will add two to three points, so the outline for RTL
freeze is best fixed once those stages have run on the frozen RTL. The
outline stays at the first estimate until then, and the floorplan check
fails on it.
