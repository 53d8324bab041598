..  ===========================================================================
..  008_route_to_gds.rst    First routed layout of the RTL, through the GDS
..  ===========================================================================

008 Routed layout, closing repair and hand-off views
====================================================

The placed RTL of 05:35 (80,446 instances, 22,459 registers) was taken
through the clock tree, global and detailed routing, the closing repair on
extracted wires, fill, the GDS merge and the hand-off views by make, with 6
threads. Sign-off's slack, electrical, placement and antenna checks were
then run on the final DEF.

1 Global route
--------------

With 25% of the tracks held back on every layer, the global route ended
with no overflow of real tracks. 349 gcell edges stand over the reduced
capacity, all with free tracks::

    [INFO GRT-9010] 349 gcell edges exceed the adjusted capacity by 383 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (221.2, 107.2) (223.4, 109.4) um: 109% of what detailed routing can fill

The congestion report puts 303 of 344 such edges on horizontal layers (320
on M6) in a band 10 um wide along the west edge of the east data column of
channel B (x = 210 to 225 um, y = 50 to 130 um), where the 256-bit buses turn
into the macro pins, and a few at the same edge of channel A. M3 carries the
most wire (39% of its tracks). Detailed routing closed in 8 iterations
(24 s) with no violation, so the adjustments were left at 0.25.

2 Closing repair
----------------

On extracted wires the routed design met setup by 29.0 ps at SS but hold
only by 3.0 ps at FF, against 10 ps at global route. The closing repair runs
a round while setup or hold stands under 5 ps; its round added 2,901 hold
buffers, and the incremental route of 7,474 nets closed with no violation.

3 Sign-off
----------

Sign-off's slack check passed in both modes at every corner, and its
figures lie within 0.1 ps of this flow's own (setup at SS +28.8 ps against
+28.9, hold at FF +11.6 ps against +11.5). Its electrical
check failed on two inputs whose buffer had been folded into logic by the
repair at placement, and which the later stages had left as they were::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: fab_out_ready[0], xbar_req_wmask[11]

The clock tree stage now gives each such input a buffer of its own and keeps
it from later repair. The flow was run again from the tree with that change
(and 4 threads, beside the sign-off run): both inputs got a BUFx6f, the
closing repair found nothing under its margins, and the table below gives
both runs. On that layout sign-off's slack, electrical and routing checks
passed; it read setup at SS +32.4 ps (this flow +32.0) and hold at FF
+4.9 ps (this flow +5.9).

4 Results
---------

The table below gives the figures of each stage. Slacks are this flow's,
on estimated wires up to the global route and on extracted wires after it.

==============================  ========  ========  ========  ========
First run                       Tree      Route     Repair    Final
==============================  ========  ========  ========  ========
Setup WNS at SS (ps)            +0.6      +17.2     +28.7     +28.9
Setup TNS at SS (ps)            0         0         0         0
Hold WNS at SS (ps)             +17.1     +18.2     +27.7     +27.7
Hold WNS at FF (ps)             +10.0     +10.1     +11.5     +11.5
Hold buffers added              13,407    4,043     2,901
Router violations                         0         0         0
Cell area (um2)                 39,509    39,846    40,083    40,083
Stage time (s)                  80        115       89        89
==============================  ========  ========  ========  ========

==============================  ========  ========  ========  ========
Run with port buffers           Tree      Route     Repair    Final
==============================  ========  ========  ========  ========
Setup WNS at SS (ps)            0.0       +16.2     +32.0     +32.0
Setup TNS at SS (ps)            0         0         0         0
Hold WNS at SS (ps)             +16.3     +16.9     +15.7     +15.7
Hold WNS at FF (ps)             +10.0     +10.0     +5.9      +5.9
Hold buffers added              13,368    4,315     0
Router violations                         0         0         0
Cell area (um2)                 39,361    39,761    39,761    39,761
Stage time (s), 4 threads       125       152       82        77
==============================  ========  ========  ========  ========

The core clock's tree has 1,323 buffers in up to 8 levels; its latency at
SS is 370 to 388 ps after the tree and 326 to 375 ps (derates removed) on
extracted wires. SLVT cells are 5.0% of the count, and no instance lies
outside the restricted list. The GDS merge took 42 s and the two view
sessions 66 and 64 s.
