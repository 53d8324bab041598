..  ===========================================================================
..  017_held_channels_release_1_6.rst    Held outbound channels, release 1.6
..  ===========================================================================

017 Held outbound channels 1 and 2 and release 1.6
===================================================

Release 1.5 kept every outbound channel moving while its ready came at
least once in every 64 cycles. On channels 1 and 2 a longer gap still
starved the channel, although the fabric drains both without depending on
any request. Release 1.6 holds a presented message on channel 1 or 2 until
it is transferred, keeps the 64-cycle window on channel 0 alone, extends the
property check to free readies on channels 1 and 2, adds the long-gap cases
to the bench, builds the layout anew and signs it off. This record gives the
cause and the fix, the proof, the bench, the layout, the whole sign-off run
with ``--record`` and the release run.

1 Cause and fix
---------------

``keep_current`` held the presented channel only while it was active, that
is while its ready had been high in the cycle or one of the 63 before, on
all three channels. A message on channel 1 or 2 presented after a ready was
withdrawn 64 cycles after that ready. With the other readies high the round
robin served them and came back to it just after its next ready, and
withdrew it again just before the one after, so at gaps above 64 cycles the
channel moved nothing. Channel 1 then never answers the READs of other
chiplets that hit in this slice, and south WRITEs to home lines wait for
their forward and ACK without bound.

Commit d1c3206 makes channels 1 and 2 always active. A message presented on
them is held until it is transferred, and they are never passed over as
inactive in the round robin. Channel 0 keeps its six-bit credit and flag and
its 64-cycle window, so a channel 0 whose ready stays low is still withdrawn
and cannot stop channels 1 and 2. The credits of channels 1 and 2 are gone.
Holding channels 1 and 2 cannot deadlock, because the integration notes,
section 2.1, point 2, have memory drain channel 2 and the fabric accept
channel 1 without depending on any request. The bounds are stated in the
interface, section 3.2: a head of channel 1 or 2 leaves within
1 + M0 + N1 + N2 cycles and a head of channel 0 within 1 + N0 + N1 + N2,
which at gaps of 64 or less gives release 1.5's 193 cycles.

2 Property check
----------------

Commit ca81c1c rewrites the steps of ``formal/fab_out_progress.sv``. The
steps of channels 1 and 2 run with every ready free (no gap at all): the
channel, once presented, is kept until transferred, the port shows at most
two presentations of other channels while it waits, and each presentation of
channel 0 among them lasts at most 64 cycles. The steps of channel 0 keep its
ready high once in 64 cycles, with the readies of channels 1 and 2 free. The
stall tasks with channel 1 or 2 free are gone, since a presentation on those
channels now lasts until their next ready; the stall of 65 cycles with the
readies of channels 1 and 2 high stays. Figures (4 jobs)::

    steps_slice                          PASS          4 s
    steps_response                       PASS          3 s
    steps_memory                         PASS         10 s
    stall_slice                          PASS          4 s
    rate                                 PASS          2 s
    steps_slice_run_reach                FAIL          7 s   run_reach, step 84
    steps_slice_presentations_reach      FAIL          7 s   presentations_reach, step 4
    steps_response_run_reach             FAIL         11 s   run_reach, step 68
    stall_slice_reach                    FAIL         10 s   stall_reach, step 69
    ...
    FORMAL PASS: every task ended as expected (PASS run)

With ``--expect-fail`` the release 1.5 module fails ``kept`` on channels 1
and 2 (steps 3 and 4), and so does the release 1.4 module (steps 6 and 4).
The current module passes there, so the negative run itself fails on it
(``FORMAL FAIL: 2 of 2 tasks did not end FAIL``). Two copies of the current
module were run as well: with every channel always active, the steps of
channels 1 and 2 and the stall fail, and with channel 1 active only in the
cycle of its ready, the steps of channel 1 fail.

3 Bench
-------

Commit 28344c8 adds to the backpressure run cases F (ready[1] in 65k) and G
(ready[2] in 65k, one full-line WRITE to a home line every 130 cycles, its
forward and ACK judged), a sweep of gaps of 65, 66, 72, 80, 100, 128, 160
and 200 cycles on channels 1 and 2 at two phases, and in every pattern a
check that a message presented on channel 1 or 2 while its ready is low is
presented unchanged at the next edge. The closed patterns of channels 1 and
2 asked the other channels to keep moving, which the interface no longer
gives; they become held patterns, in which the presented message must stay
unchanged for 300 cycles, nothing may move, the message must leave at the
first ready and every channel must move within 4 cycles after. Every wait
limit is now also capped at the head bound of the interface plus 8 cycles
(verification, section 2.2). Figures::

    release 1.5 RTL:
    ready pattern channel 1 held: withdrawn in 277 of 300 cycles, 138/0/139 moved
    ready pattern F: channel 1 moved 0 messages in 820 cycles, at least 11 expected
    case G: WRITEs forwarded 141 to 843 cycles after sending, limit 76
    32 of 32 sweep windows above 64 fail
    BENCH FAIL: 120 errors
    current RTL:
    ready pattern F: 820 cycles, round 67, transfers 13/13/13, longest gap 64/64/64 (limit 76)
    ready pattern G: 1040 cycles, transfers 330/225/8, longest gap 49/49/52 (limit 76)
    ready pattern G: 9 WRITEs to home lines, longest 52 cycles to the forward and 55 to the ACK
    ready pattern channel 1 gap 200 phase 1: 1900 cycles, transfers 9/9/9, longest gap 199/199/199 (limit 211)
    ready pattern channel 1 held: changed in 0 cycles, transfers 0/0/0
    BENCH PASS

With FILL_ENTRIES = 3 set by hand the backpressure run passes on the new RTL.
The run grew from about 73,000 to 114,700 cycles, and the 12 runs of the
sign-off bench take about 9 s in Verilator. A partial sign-off run
(``--only lock,design,bench,coverage,mutants``) on the new RTL passed:
mutants 28 of 30 and 20 of 20, survivors 13 and 29 as before, coverage 100%
of lines and 99.2% of branches.

4 Layout
--------

The flow builds the new RTL at the outline, fixed pins, keep-out, macro
placement, power grid and spare plan of release 1.5, with the same settings.
Flow figures of the working build::

    synth:  57,257 cells, 20,858 registers
    final:  setup_wns_ss_ps 17.4   hold_wns_ff_ps 13.0

The abstract rebuilt from it equals ``views/l2s.lef`` byte for byte, and the
Liberty models are committed anew (commit ea453f0), each written in a session
of its own corner. A sign-off run of the working build without the function
checks (``--only`` of the 28 layout and netlist checks) passed every layout
check (setup +19.0 ps, hold +11.3 ps, power 125.3 mW); its gatesim failed on
the bench of release 1.5, which was then being replaced.

5 Whole sign-off run with --record
----------------------------------

``make signoff`` from a clean clone of commit 28344c8, beside the locked
limits, with an empty build folder, rebuilt synthesis, the layout and the
views, ran the whole sign-off with ``--record`` in 74 minutes (4 jobs) and
then the own checks, 88 minutes in all with the build. Every check passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  bench        16 of 16 items passed, 632 s
    PASS  gatesim      24 of 24 items passed, 2038 s
    PASS  slack        36 of 36 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 3597 s
    PASS  mutants      2 of 2 items passed, 3717 s
    PASS  routing      6 of 6 items passed, 4451 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS l2s: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: groups 62, unused_spares 1178, faults 0
    hold-correlation: largest_gap_ps 4.12 (4343 ends within 23.3 ps, guard 5.1)
    11 passed, 0 failed

Commit 8ffff63 records the run in ``runs/signoff.csv``. The figures are
listed below beside those of release 1.5's whole run.

====================================  =====================  =====================
Figure                                1.5 (fead406)          1.6 (28344c8)
====================================  =====================  =====================
Setup, all modes and corners          +19.1 ps               +19.0 ps
Hold, all modes and corners           +10.6 ps               +11.3 ps
Power at the workload, typical        124.4 mW               125.3 mW
Static IR drop, VDD                   1.55% (10.8 mV)        1.55% (10.8 mV)
Cells at synthesis (size check)       57,968                 57,243
Registers                             20,872                 20,858
Standard cells without fill and taps  75,451                 72,774
Spare groups, unused spares           61, 1,159              62, 1,178
Utilization, core less keep-out       50.5% (50.3% without   50.2% (50.1% without
                                      spares)                spares)
SLVT share of cells                   9.3%                   5.6%
Hold buffers                          2,413                  2,025
Registers behind a clock gate         15,288 of 20,872       15,288 of 20,858
Hold correlation, largest gap         4.19 ps (5,110 ends)   4.12 ps (4,343 ends)
Mutants caught, all and control       28 of 30, 20 of 20     28 of 30, 20 of 20
Line and branch coverage              100%, 99.2%            100%, 99.2%
Bench figures                         64/64/32, hit 5,       the same; south wait
                                      walk 524, south        10 cycles
                                      wait 12 cycles
Abstract                              release 1.2's          the same file
====================================  =====================  =====================

The 14 fewer registers are the credits and flags of channels 1 and 2
(2 x 7). The survivors of the mutant draw are 13 and 29, the status queue
gate clock and the walker's rewrite, equivalent at the ports for the reasons
that the verification document gives. The bench's south wait (the longest
wait of a south request behind remote WRITEs with ready[2] once in four
cycles) fell from 12 to 10 cycles, within its limit of 64; the change was not
traced to one cause. The SLVT share and the hold buffers fell with the new
placement; this record does not break the change down further. The layout
of the record run is equal byte for byte (DEF) to the working build of
section 4.

6 Worst paths
-------------

The worst setup and hold path of each mode and corner (``make worst-paths``
on the run above) are listed below beside those of release 1.5.

======  ======  =====  =====  =========  =========  ==========================
Mode    Corner  Check  Path   1.5 ps     1.6 ps     Class in 1.6
======  ======  =====  =====  =========  =========  ==========================
func    SS      setup  worst  +19.1      +19.0      port to register
func    SS      setup  SRAM   +84.9      +30.5      macro to register
func    SS      hold   worst  +18.6      +24.7      port to register
func    TT      setup  worst  +140.1     +131.8     port to clock gate
func    TT      hold   worst  +19.4      +15.2      port to register
func    FF      setup  worst  +197.7     +191.8     port to clock gate
func    FF      hold   worst  +10.6      +11.3      port to register
func    FF      hold   SRAM   +13.5      +12.1      register to macro
shift   SS      setup  worst  +208.2     +163.0     crossing
shift   FF      hold   worst  +10.6      +11.3      port to register
======  ======  =====  =====  =========  =========  ==========================

Setup at SS is limited by fab_in_vc into the inbound port register
u_fab_out.in_data_q[510], and hold at FF by fab_in_data[326] into
u_fab_out.in_data_q[326]. The SRAM paths are estimates, because the macros
have typical-only views. The macro-to-register setup path at SS (Bloom RAM
read data into u_tag_pipe.t2_usable_previous_q[3]) lost 54 ps against
release 1.5 with the new placement and still has 30.5 ps; its cause is not
traced further.

7 CI
----

``.ci/run`` from a clean clone of commit 0614a43 with an empty home passed 8
of 8 steps in 373 s (test, function, formal 8 s, place, equiv, early,
check, xcheck), and from a clean clone of commit bacdcd8, the README of this
release, 8 of 8 in 354 s (formal 10 s). ``make model`` was not run, because ``protocol/`` has not
changed since release 1.2; its models treat the outbound channels as queues
and do not model the port's choice.

8 Release run
-------------

``make release`` from a clean clone of commit 8ffff63 (the commit that
records the run of section 5 in ``runs/signoff.csv``), beside the locked
limits, with an empty build folder, rebuilt synthesis, the layout (its DEF
equal to the record run's byte for byte) and the views, ran the sign-off
command with ``--release`` in 79 minutes, then every own check and the model
check, 84 minutes in all::

    PASS  routing      6 of 6 items passed, 4743 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s: 30 passed; not applicable: frozen, antenna, levels, faults
    hold-correlation-release: largest_gap_ps 4.12
    model-check: MODEL CHECK PASS
    13 passed, 0 failed

The model check's largest difference at a judged group's worst port is
1.1 ps (notice_in, hold at SS, the model 1.1 ps better than flat timing),
against 3.7 ps in release 1.5's run and the check's limits of 2 ps better
and 15 ps worse.

9 Not run and known limits
--------------------------

- While one channel's ready comes once in N cycles, the other two move about
  one message each in every N cycles (interface, section 3.2). The choice
  does not learn the period of a ready.
- A ready of channel 1 or 2 that never comes back stops the port. The fabric
  contract (integration notes, section 2.1, point 2) rules this out; nothing
  in the slice checks it.
- The bounds are summed from the proven steps, not proven as one property.
  The property check covers ``l2s_fab_out`` alone, with pushes limited to the
  module's own contract.
- The bench's limits rest on its own 8-cycle pipeline margin and, in case G,
  on 8 more cycles from forward to ACK. It does not check a withdrawal of
  channel 0 while channel 0 is active, the bound before channel 0's first
  ready after a reset, or a ready of channel 1 or 2 low for much longer than
  300 cycles. Three windows of the channel 2 sweep fail on the release 1.5
  RTL only through the withdrawal check.
- The sign-off bench runs FILL_ENTRIES = 1 only. By hand at 3 in the
  simulator the backpressure run passes, and same_line still fails at a case
  of the reference model ("reuses id 86 still in flight", and ids 15 and
  72), as on releases 1.3 to 1.5; the cause is not found.
- Under the simulator the reset_core run fails on a race of the bench at the
  falling edge; the sign-off command's Verilator run passes.
- The SRAM views are typical only, and the bump map is an assumption.
