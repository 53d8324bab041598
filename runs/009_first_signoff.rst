..  ===========================================================================
..  009_first_signoff.rst    First whole sign-off run of a routed layout
..  ===========================================================================

009 First whole sign-off run
============================

The RTL of commit ed9f68c was taken to GDS by ``make finish`` with 6 threads
(synthesis 20 s, tree 56 s, routing 45 s, repair 39 s, final 30 s), and the
whole sign-off command then ran on it with 4 jobs, in 73 minutes. The bump
feed points of commit d21c90f were in the configuration.

1 Result
--------

Every check that measures the layout passed except the static IR drop. The
bench failed in four runs, so gate-level simulation of the same runs failed
alike, and coverage and mutants were not run. Most other failures were rows
of the pending list under which nothing failed any longer::

    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row l2s:drc: remove the row
    FAIL  ir           ...
            fail drop/VDD: 5.1756 % (at most 2), 36.2 mV at g_bloom[0].u_bloom_ram.u_macro (120.59, 57.696)
            fail drop/VSS: 5.3133 % (at most 2), 37.2 mV at g_bloom[1].u_bloom_ram.u_macro (153.52, 57.696)

The table below gives the figures of the run.

=========================  ==================
Figure                     Value
=========================  ==================
setup slack                +23.2 ps
hold slack                 +10.8 ps
power                      134.3 mW
synthesis cells            58,280
die area                   77,976 um2
wire length                1.13 m
exceptions                 9 (46,190 endpoints)
=========================  ==================

2 IR drop
---------

A map of the drop in 20 um tiles showed 10 to 15 mV over the whole west two
thirds of the block and up to 36 mV around the Bloom macros. The M8 and M9
lines touch the grid below only where M7 straps cross them, and there was one
M7 strap under each M9 line, every 40 um. A 20 um run of that 0.544 um strap
has about 15 ohm, and at 1.7 W/mm2 the strap carries close to 2 mA each way,
which accounts for most of the general drop. The 1.6 um M8 run from a bump to
the straps added a few millivolts more.

The grid was changed in two steps, judged by the power and IR checks alone:

=====================================================  =========  =========
Grid                                                   VDD drop   VSS drop
=====================================================  =========  =========
one 1.6 um line a rail, M7 strap every 40 um (full1)   5.18%      5.31%
two 2 um lines a rail, M7 strap every 8 um (ir2)       2.02%      2.01%
=====================================================  =========  =========

In the second layout the drop over the logic was 2 to 6 mV, and only the
tag and Bloom macros stood above it (14.1 mV at a Bloom macro). The grid
generator had dropped the middle line of each three-line bundle, since it
keeps no line within about 3 um of another of its net. The next layout has
three lines 5 um apart and a dense M5 and M6 grid of its own over the tag and
Bloom macros.
