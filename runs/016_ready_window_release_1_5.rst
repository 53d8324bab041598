..  ===========================================================================
..  016_ready_window_release_1_5.rst    Outbound ready window, release 1.5
..  ===========================================================================

016 Outbound ready window and release 1.5
=========================================

Release 1.4 kept an outbound channel moving only while its ready came at
least once in every four cycles. A fabric that serves its ports in turn
raises a channel's ready once in N cycles, and at gaps above four the slice
passed the slow channel over for good. Release 1.5 widens the window of the
channel choice to 64 cycles, proves the bound in steps on the module, adds
the slow-ready cases to the bench, builds the layout anew and signs it off.
This record gives the cause and the fix, the proof, the bench, the layout,
the whole sign-off run with ``--record`` and the release run.

1 Cause and fix
---------------

A channel was active in the cycle of its ready and the three after it, and
``keep_current`` held the presented channel only while it was active. A
channel whose ready had not come again was withdrawn in the fourth cycle
after its last ready, the channels that were always ready were served in
the next one or two cycles, and the choice came back to the slow channel.
With the other readies high this is a fixed round, and at gaps above four
cycles it could keep away from the slow channel's ready for good. The bench
cases of section 3 gave on the RTL of release 1.4 (transfers on channels 0,
1 and 2, 400 cycles):

==========================================  ===========
Readies                                     Transfers
==========================================  ===========
D: ready[0] in 5k, the others every cycle   0/80/80
E: ready[1] in 6k, the others every cycle   67/0/67
==========================================  ===========

Commit 71ffa5b replaces the three ready history registers with a six-bit
credit per channel, loaded with 63 at each ready and counted down, and a
registered flag of a credit above one. A channel is active in the cycle of
its ready and the 63 after it. The rest of the choice is as before: the
presented channel is held while active and not transferred, and the next is
taken by round robin after it, active channels first, after a transfer and
after a cycle without one alike. The live ready enters the choice as before,
so its path to the select and valid registers is unchanged in depth.

The cost is stated in the interface, section 3.2: a channel whose ready
comes once in N cycles keeps each of its messages presented for up to N
cycles, and the other two channels then move about one message each in every
N cycles. A channel whose ready stays low holds the other two back at most
until its window ends.

2 Property check
----------------

The direct bound of a few hundred cycles was first put to the PDR engine
with the checked ready low for up to 63 cycles in a row and the others free.
Channel 0 closed at 256 cycles in 6.5 minutes and failed at 200 (the trace:
channel 0 passed over as inactive until its first ready, channels 1 and 2
each held up to 64 cycles, then channel 0 held until its ready); channel 1
gave no answer in 20 to 25 minutes at bounds of 256 and 400. The check was
therefore split into steps at the port (commit 03717b1), which the
specification, section 3.4, sums to the interface's bounds of 193 and 257
cycles::

    steps_slice                      PASS          7 s
    steps_response                   PASS         11 s
    steps_memory                     PASS         20 s
    stall_slice                      PASS          4 s
    stall_response                   PASS          5 s
    stall_memory                     PASS          3 s
    rate                             PASS          1 s
    steps_slice_run_reach            FAIL          8 s   run_reach, step 66
    steps_slice_change_reach         FAIL          7 s   changes_reach, step 3
    stall_slice_reach                FAIL          9 s   stall_reach, step 69
    ...
    FORMAL PASS: every task ended as expected (PASS run)

On the release 1.4 module each steps task fails on ``kept`` (steps 6, 6 and
7), and a copy of the new module with a window of 63 cycles fails on
``changes_bound`` or ``kept``. The trace of a failed proof could not be read
back while the design held memories (an error in the witness conversion);
mapping memories to registers first cured it.

3 Bench
-------

Commit 4f5f1b0 adds cases D and E and a sweep of one slow ready at gaps of
5 to 64 cycles, two phases each, for each channel (66 windows), to the
backpressure run, and derives every limit from the readies (verification,
section 2.2). The closed windows count the waits of the other channels from
the end of the closed ready's first 64 cycles. Figures::

    release 1.4 RTL:
    ready pattern D: 400 cycles, transfers 0/80/80, longest gap 400/4/4
    ready pattern E: 400 cycles, transfers 67/0/67, longest gap 5/400/5
    58 of 66 sweep windows fail, 120 errors in all
    release 1.5 RTL:
    ready pattern D: 400 cycles, transfers 80/80/80, longest gap 4/4/4
    ready pattern E: 400 cycles, transfers 66/67/67, longest gap 5/5/5
    ready pattern channel 0 gap 64 phase 1: 640 cycles, transfers 10/10/10, longest gap 63/63/63
    ready pattern channel 0 closed: 300 cycles, transfers 0/92/138, longest gap 300/24/25
    BENCH PASS

With FILL_ENTRIES = 3 set by hand (a defparam top in the simulator) the
backpressure run passes on the new RTL and fails on release 1.4's (D 0/80/80,
E 67/0/67). The backpressure run grew from about 46,500 to 71,000 cycles,
and the 12 runs of the sign-off bench take 10.9 s. A partial sign-off run
(``--only lock,design,bench,mutants``) on the new RTL passed, and the
mutants check caught 28 of 30 and 20 of 20, survivors 13 and 29, the status
queue gate clock and the walker's rewrite of the verification document.

4 Layout
--------

The flow builds the new RTL at the outline, fixed pins, keep-out, macro
placement, power grid and spare plan of release 1.4, with the same settings.
Flow figures of the working build::

    synth:  57,982 cells, 20,872 registers
    final:  setup_wns_ss_ps 17.6   hold_wns_ff_ps 13.2

The abstract rebuilt from it equals ``views/l2s.lef`` byte for byte, and the
Liberty models are committed anew (commit b5658ba). The first record run,
from a clone of commit 4f5f1b0, was stopped at its views, because the
committed Liberty models were still release 1.4's. The second, of commit
b5658ba, ran from a clone outside the project's parent folder, where the
sign-off command finds no locked limits (its lock check reported N/A), and
was stopped. Both builds gave a DEF equal byte for byte to the record run's.

5 Whole sign-off run with --record
----------------------------------

``make signoff`` from a clean clone of commit fead406, beside the locked
limits, with an empty build folder, rebuilt synthesis, the layout and the
views, ran the whole sign-off with ``--record`` in 66 minutes (4 jobs) and
then the own checks, 77 minutes in all with the build. Every check passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 523 s
    PASS  gatesim      24 of 24 items passed, 1729 s
    PASS  slack        36 of 36 items passed, 1703 s
    PASS  drc          3 of 3 items passed, 3100 s
    PASS  mutants      2 of 2 items passed, 3144 s
    PASS  routing      6 of 6 items passed, 3973 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS l2s: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: groups 61, unused_spares 1159, faults 0
    hold-correlation: largest_gap_ps 4.19 (5110 ends within 23.3 ps, guard 5.1)
    11 passed, 0 failed

Commit 7c81b52 records the run in ``runs/signoff.csv``. The figures are
listed below beside those of release 1.4's whole run.

====================================  =====================  =====================
Figure                                1.4 (14e1800)          1.5 (fead406)
====================================  =====================  =====================
Setup, all modes and corners          +18.2 ps               +19.1 ps
Hold, all modes and corners           +12.4 ps               +10.6 ps
Power at the workload, typical        124.7 mW               124.4 mW
Static IR drop, VDD                   1.55% (10.8 mV)        1.55% (10.8 mV)
Cells at synthesis (size check)       57,907                 57,968
Registers                             20,860                 20,872
Standard cells without fill and taps  74,550                 75,451
Spare groups, unused spares           66, 1,254              61, 1,159
Utilization, core less keep-out       50.4% (50.2% without   50.5% (50.3% without
                                      spares)                spares)
SLVT share of cells                   6.0%                   9.3%
Hold buffers                          1,735                  2,413
Registers behind a clock gate         15,288 of 20,860       15,288 of 20,872
Hold correlation, largest gap         3.98 ps (4,051 ends)   4.19 ps (5,110 ends)
Mutants caught, all and control       28 of 30, 20 of 20     28 of 30, 20 of 20
Line and branch coverage              100%, 99.2%            100%, 99.2%
Bench figures                         64/64/32, hit 5,       the same
                                      walk 524
Abstract                              release 1.2's          the same file
====================================  =====================  =====================

The twelve more registers are the credits and flags of the window (3 x 7)
in place of the three history registers (3 x 3). The survivors of the
mutant draw are 13 and 29, the status queue gate clock and the walker's
rewrite, equivalent at the ports for the reasons that the verification
document gives. Hold buffers rose by 678 and the SLVT share by 3.3 points
with the new placement; both stay within their limits (6,500 and 32%), and
this record does not break the change down further.

6 Worst paths
-------------

The worst setup and hold path of each mode and corner (``make worst-paths``
on the run above) are listed below beside those of release 1.4.

======  ======  =====  =====  =========  =========  ==========================
Mode    Corner  Check  Path   1.4 ps     1.5 ps     Class in 1.5
======  ======  =====  =====  =========  =========  ==========================
func    SS      setup  worst  +18.2      +19.1      port to register
func    SS      setup  SRAM   +44.5      +84.9      macro to register
func    SS      hold   worst  +27.7      +18.6      port to register
func    TT      setup  worst  +138.8     +140.1     port to register
func    TT      hold   worst  +20.2      +19.4      port to register
func    FF      setup  worst  +201.7     +197.7     port to register
func    FF      hold   worst  +12.4      +10.6      register to register
func    FF      hold   SRAM   +17.9      +13.5      register to macro
shift   SS      setup  worst  +192.1     +208.2     crossing
shift   FF      hold   worst  +12.4      +10.6      register to register
======  ======  =====  =====  =========  =========  ==========================

Setup at SS is limited by fab_in_vc into the inbound port register
u_fab_out.in_data_q[5], and hold at FF by the response queue's body to head
move, response_body_data_q[430] to response_head_data_q[430]. The SRAM paths
are estimates, because the macros have typical-only views.

7 CI
----

``.ci/run`` from a clean clone of commit fce70a1 with an empty home passed 8
of 8 steps in 340 s (test, function, formal 14 s, place, equiv, early,
check, xcheck), and from a clean clone of commit 3e8484d, the README of this
release, 8 of 8 in 356 s. ``make model`` was not run, because ``protocol/``
has not changed since release 1.2.

8 Release run
-------------

``make release`` from a clean clone of commit 7c81b52 (the commit that
records the run of section 5 in ``runs/signoff.csv``), beside the locked
limits, with an empty build folder, rebuilt synthesis, the layout (its DEF
equal to the record run's byte for byte) and the views, ran the sign-off
command with ``--release`` in 70 minutes, then every own check and the model
check, 83 minutes in all::

    PASS  routing      6 of 6 items passed, 4151 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s: 30 passed; not applicable: frozen, antenna, levels, faults
    hold-correlation-release: largest_gap_ps 4.19
    model-check: MODEL CHECK PASS
    13 passed, 0 failed

The model check's largest difference at a judged group's worst port is
3.7 ps (fab_in, setup at FF, the model 3.7 ps worse than flat timing),
against 1.2 ps in release 1.4's run and the check's limits of 2 ps better
and 15 ps worse.

9 Not run and known limits
--------------------------

- While one channel's ready comes once in N cycles, the other two move about
  one message each in every N cycles (interface, section 3.2). The choice
  does not learn the period of a ready.
- The bound of 193 cycles (257 after a reset) is summed from the proven
  steps, not proven as one property; the engine closed the direct bound of
  channel 0 at 256 cycles but gave no answer for channel 1.
- The property check covers ``l2s_fab_out`` alone, with pushes limited to
  the module's own contract.
- The sign-off bench runs FILL_ENTRIES = 1 only. By hand at 3 in the
  simulator, every run gives the verdict of FILL_ENTRIES = 1, and same_line
  still fails at a case of the reference model, whose cause is not found.
- Under the simulator the reset_core run fails on a race of the bench at the
  falling edge; the sign-off command's Verilator run passes.
- ``make model`` was not run, because ``protocol/`` has not changed. The SRAM
  views are typical only, and the bump map is an assumption.
