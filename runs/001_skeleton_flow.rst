..  ===========================================================================
..  001_skeleton_flow.rst    First pass of the layout flow
..  ===========================================================================

001 Layout flow on the structural stand-in
==========================================

The layout scripts were first run on a structural stand-in of the top that
has the final ports and the 14 macros, before the RTL existed. The run went
from synthesis to a repaired placement and decided three points of the
scripts.

1 Supply mesh above M6
----------------------

The first grid had M5 and M6 straps and an M8/M9 mesh joined by
``add_pdn_connect -layers {M6 M8}``. M6 and M8 both run horizontally, so the
only overlaps were where a strap lay under a mesh rail, and the grid builder
made single vias 316 um long and left the rest unjoined::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (316.8720, 210.8790) on M6 for nets: VDD, VSS
    via6_7_315792_288_4_928_340_80   1

M7 straps of 0.544 um were added under every M9 rail. The mesh then reaches
M6 through 312 via arrays of 3 by 7 cuts on each net, and the warning is gone.

2 Scan flop swap
----------------

The swap rebuilds each plain flop as a scan flop under the same name. The
first version carried only pins of signal type SIGNAL across, so every clock
pin (type CLOCK) came out unconnected, and stitching stopped with ``no scan
flops on clk_core``. The swap now carries every pin that is not a supply.

3 Results
---------

The table below gives the figures of the stand-in before the changes above
and after them.

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
M6 to M8 via arrays on VDD        1           312
Scan flops on a chain             0           3,018
Placed setup WNS at SS (ps)       none        +106
Placed hold WNS, ideal (ps)       none        +14
================================  ==========  ==========

The keep-out was checked in the same run: no M1 to M5 shape of either
supply and no cell lies in it. Routing was not run.
