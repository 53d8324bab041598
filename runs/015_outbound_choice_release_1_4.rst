..  ===========================================================================
..  015_outbound_choice_release_1_4.rst    Outbound channel choice, release 1.4
..  ===========================================================================

015 Outbound channel choice and release 1.4
===========================================

The north outbound port stopped moving channels when the fabric raised the
three channel readies in turn. Release 1.4 mends the channel choice in
``l2s_fab_out``, proves its progress bound on the module, adds the ready
patterns to the bench, builds the layout anew at the outline, pins, keep-out,
macro placement and spare groups of release 1.3, and signs it off. This
record gives the cause and the fix, the proof, the bench case, the layout,
the whole sign-off run with ``--record`` and the release run.

1 Cause and fix
---------------

The choice for the next cycle was made from ``ready_seen_q``, the readies
registered one cycle earlier, so the presented channel followed the readies
of two cycles before. ``pick()`` kept only the channels ready together with
the others, and ``keep_current`` withdrew the presented message as soon as
another channel had been ready. With messages waiting on all three channels
the bench's new case gave, on the RTL of release 1.3 (transfers on channels
0, 1 and 2):

==================================================  ===========  ===========
Readies                                             Cycles       Transfers
==================================================  ===========  ===========
A: ready[1] always, [0] and [2] in alternate pairs  400          0/100/0
B: one channel a cycle in rotation                  400          0/0/0
C: one cycle in four, channel 0 out of phase        1,200        0/300/0
==================================================  ===========  ===========

Choosing from the live readies alone mends case A only, because B and C also
need a channel held until its own ready comes. Commit
3247bf2 keeps three registers of past readies, and a channel is active while
its ready is high in the current cycle or one of the three before. The
presented channel is held until it is transferred or no longer active, and
the next channel is taken by round robin after it, active channels first.
The same choice serves both outcomes of the cycle, after a transfer and
after a cycle without one. The live ready now enters the choice itself,
which ends at the six select and valid registers of the port, besides the pop
logic that it drove before.

2 Property check
----------------

``make formal`` (``formal/run.sh``, SymbiYosys with k-induction on
``l2s_fab_out`` alone, message fields tied to zero) proves the bounds below
and reaches each with a cover. 12 tasks take 10 s on 4 jobs::

    progress_slice                   PASS          8 s
    progress_response                PASS          7 s
    progress_memory                  PASS         10 s
    slice_closed_response            PASS          4 s
    slice_closed_memory              PASS          9 s
    rate                             PASS          6 s
    ...
    FORMAL PASS: every task ended PASS as expected

=====================================  ========  ===========  ==========
Property                               Bound     Cover at     RTL 1.3
=====================================  ========  ===========  ==========
channel 0, 1, 2, own ready once in 4   14        step 14      fails at
                                                              step 15
channel 1, channel 0 closed            10        step 10      step 11
channel 2, channel 0 closed            11        step 11      step 12
every ready high                       next      reached      passes
                                       cycle
=====================================  ========  ===========  ==========

The bound counts the cycles in a row in which a head is valid and not
transferred. It is reached just after a reset, when the ready history is
clear: a channel whose first ready comes late is passed over as inactive
once before the two presentations of up to four cycles. With the file of
release 1.3, ``formal/run.sh --expect-fail`` sees every bound task fail on
the bound assertion. The check covers the module alone, not message
contents, order or the wait behind the head.

3 Bench
-------

The backpressure run's new case keeps three messages outstanding on each
channel (south WRITEs to replica and home lines, remote READs that hit) and
drives patterns A, B and C, then each channel closed for 300 cycles while the
other two are high. An open channel must move one message in 16 cycles and
never wait more than 24. Both RTLs give::

    release 1.3:
    ready pattern A: 400 cycles, transfers 0/100/0, longest gap 400/3/400 cycles
    ready pattern B: 400 cycles, transfers 0/0/0, longest gap 400/400/400 cycles
    ready pattern C: 1200 cycles, transfers 0/300/0, longest gap 1200/3/1200 cycles
    mended:
    ready pattern A: 400 cycles, transfers 100/100/100, longest gap 3/3/3 cycles
    ready pattern B: 400 cycles, transfers 67/67/66, longest gap 5/5/5 cycles
    ready pattern C: 1200 cycles, transfers 150/150/150, longest gap 7/7/7 cycles
    ready pattern channel 0 closed: 300 cycles, transfers 0/100/150, longest gap 300/3/1 cycles
    ready pattern channel 1 closed: 300 cycles, transfers 150/0/150, longest gap 1/300/1 cycles
    ready pattern channel 2 closed: 300 cycles, transfers 150/100/0, longest gap 2/2/300 cycles

The first mutants check on the mended RTL, in CI, left mutant 29 alive
(channel 1's ready inverted into the first history register), because the
three patterns never close channel 1. The closed windows catch it: channel 1
is then held while closed and channels 0 and 2 move nothing. The other
figures of the bench are unchanged (64/64/32 bytes, hit 5, walk 524).

4 Layout
--------

The flow builds the mended RTL at the outline, fixed pins, keep-out, macro
placement, power grid and spare groups of release 1.3, with the same
settings. Flow figures of the working build::

    place:  worst slack max 23.9 ps, min 29.5 ps
    cts:    setup_wns_ss_ps 1.8    hold_wns_ff_ps 10.2
    grt:    setup_wns_ss_ps 8.1    hold_wns_ff_ps 8.2
    eco:    setup_wns_ss_ps 15.5   hold_wns_ff_ps 13.2
            misses_left 0    router_violations 0

The abstract rebuilt from it equals ``views/l2s.lef`` byte for byte, and the
Liberty models are committed anew (commit 89f0c54). A partial sign-off run
on the working build read setup +18.2 ps and hold +12.4 ps (slack and
electrical, 36 and 13 items).

5 Whole sign-off run with --record
----------------------------------

``make signoff`` from a clean clone of commit 14e1800, with an empty build
folder beside the locked limits, rebuilt synthesis, the layout and the views,
ran the whole sign-off with ``--record`` in 64 minutes (4 jobs) and then the
own checks, 65 minutes in all. Its layout DEF equals the working build's byte
for byte, and every check passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 538 s
    PASS  gatesim      24 of 24 items passed, 1629 s
    PASS  slack        36 of 36 items passed, 1715 s
    PASS  drc          3 of 3 items passed, 2923 s
    PASS  mutants      2 of 2 items passed, 3026 s
    PASS  routing      6 of 6 items passed, 3811 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS l2s: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: groups 66, unused_spares 1254, faults 0
    hold-correlation: largest_gap_ps 3.98 (4051 ends within 23.3 ps, guard 5.1)
    11 passed, 0 failed

Commit d07f4ae records the run in ``runs/signoff.csv``. The figures are
listed below beside those of release 1.3's whole run.

====================================  =====================  =====================
Figure                                1.3 (9190788)          1.4 (14e1800)
====================================  =====================  =====================
Setup, all modes and corners          +17.8 ps               +18.2 ps
Hold, all modes and corners           +10.5 ps               +12.4 ps
Power at the workload, typical        124.5 mW               124.7 mW
Static IR drop, VDD                   1.55% (10.8 mV)        1.55% (10.8 mV)
Cells at synthesis (size check)       56,676                 57,907
Registers                             20,854                 20,860
Standard cells without fill and taps  72,937                 74,550
Spare groups, unused spares           58, 1,102              66, 1,254
Utilization, core less keep-out       50.2%                  50.4% (50.2% without spares)
SLVT share of cells                   9.4%                   6.0%
Hold buffers                          2,246                  1,735
Registers behind a clock gate         15,288 of 20,854       15,288 of 20,860
Mutants caught, all and control       28 of 30, 20 of 20     28 of 30, 20 of 20
Line and branch coverage              100%, 99.2%            100%, 99.2%
Bench figures                         64/64/32, hit 5,       the same
                                      walk 524
Abstract                              release 1.2's          the same file
====================================  =====================  =====================

The six more registers come from three ready registers of three bits in
place of one. Synthesis gives 1,231 more cells than for release 1.3, which
this record does not break down by unit. The greedy spare cover followed the
new placement to 66 groups. Survivors of the mutant draw are 13 and 30, the
status queue gate clock and the walker's rewrite of release 1.3 (there
numbered 29), equivalent at the ports for the reasons that the verification
document gives.

6 Worst paths
-------------

The worst setup and hold path of each mode and corner (``make worst-paths``
on the run above) are listed below beside those of release 1.3.

======  ======  =====  =====  =========  =========  ==========================
Mode    Corner  Check  Path   1.3 ps     1.4 ps     Class in 1.4
======  ======  =====  =====  =========  =========  ==========================
func    SS      setup  worst  +17.8      +18.2      port to register
func    SS      setup  SRAM   +79.6      +44.5      register to macro
func    SS      hold   worst  +28.1      +27.7      port to register
func    TT      setup  worst  +130.1     +138.8     port to register
func    TT      hold   worst  +19.4      +20.2      scan
func    FF      setup  worst  +189.6     +201.7     port to register
func    FF      hold   worst  +10.5      +12.4      port to register
func    FF      hold   SRAM   +15.3      +17.9      register to macro
shift   SS      setup  worst  +221.0     +192.1     crossing
shift   FF      hold   worst  +10.5      +12.4      port to register
======  ======  =====  =====  =========  =========  ==========================

Setup at SS is limited by fab_in_vc into the inbound port register
u_fab_out.in_data_q[409], and hold at FF by xbar_req_wdata[44] into
entry_wdata_q[0][44]. fab_out_ready no longer sets the worst path. The SRAM
paths are estimates, because the macros have typical-only views.

7 CI
----

``.ci/run`` from a clean clone of commit 8583965 with an empty home and an
empty build folder passed 8 of 8 steps in 330 s (test, function, formal,
place, equiv, early, check, xcheck). Its mutants check left mutant 29 alive,
which led to the closed windows of section 3 (commit 5f5ef08); a mutants run
on that commit caught it and left 13 and 30. ``.ci/run`` from a clean clone
of commit e67635e, the README of this release, passed 8 of 8 steps in 473 s
in the same way. ``make model`` was not run,
because ``protocol/`` has not changed since release 1.2.

8 Release run
-------------

``make release`` from a clean clone of commit d07f4ae (the commit that
records the run of section 5 in ``runs/signoff.csv``), with an empty build
folder, rebuilt synthesis, the layout (its DEF equal to the record run's
byte for byte) and the views, ran the sign-off command with ``--release`` in
81 minutes, then every own check and the model check, 86 minutes in all::

    PASS  routing      6 of 6 items passed, 4824 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s: 30 passed; not applicable: frozen, antenna, levels, faults
    hold-correlation-release: largest_gap_ps 3.98
    model-check: MODEL CHECK PASS (every judged group within 1.2 ps)
    13 passed, 0 failed

9 Not run and known limits
--------------------------

- The property check covers ``l2s_fab_out`` alone, with pushes limited to
  the module's own contract.
- The sign-off bench runs FILL_ENTRIES = 1 only. By hand at 3, the outbound
  case passes, and same_line fails on the RTL of release 1.3 and on the
  mended one at a case of the reference model, whose cause is not found.
- Under the simulator the reset_core run fails on a race of the bench at the
  falling edge, on both RTLs; the sign-off command's Verilator run passes.
- The bound of a walk under load in the interface (1,070 cycles) is derived
  from the walker's share of the slot; the bench's loaded walk writing every
  set took 932 cycles.
- ``make model`` was not run, because ``protocol/`` has not changed. The SRAM
  views are typical only, and the bump map is an assumption.
