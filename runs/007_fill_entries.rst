..  ===========================================================================
..  007_fill_entries.rst    Fill-staging size from the first full synthesis
..  ===========================================================================

007 Fill-staging size from the first full synthesis
===================================================

The specification lets the fill staging hold one to three entries and asks
for the size whose synthesized cell count lies nearest the planned 50,000
cells. The RTL of commit 8f14d8d was synthesized at SS with both ends of the
range, with registers kept and the restricted cell list applied.

The table below gives the synthesis figures of the two runs.

==============  ==========  ===========  ==============  ==================
FILL_ENTRIES    Cells       Registers    Area (um2)      Estimated slack
==============  ==========  ===========  ==============  ==================
3               60,571      21,974       34,830          0 ps
1               58,519      20,850       34,338          +2 ps
==============  ==========  ===========  ==============  ==================

Both sizes lie above the plan's estimate, because the outbound and response
queues hold about 12,000 wide data flops. One entry lies nearest to 50,000
cells and becomes the default. Fills then back-pressure the fabric's
response channel as soon as one fill waits for the tag slot behind a walk.
The run with two entries was not made, since its count lies between these.
