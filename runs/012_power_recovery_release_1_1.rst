..  ===========================================================================
..  012_power_recovery_release_1_1.rst    Clock gating, scan order, release 1.1
..  ===========================================================================

012 Power recovery at the released outline and release 1.1
===========================================================

Release 1.0 (commit 378e3f6) drew 133.9 mW at the workload, and a fifth of its
cells were hold buffers. This record traces that power to its groups, gates
every enable register that neither drives nor captures a port, orders the
scan chains along the clock tree and clocks the SRAMs ahead of their
registers, at the same outline, pins, port budgets, margins and function. It
gives the whole sign-off run of the result with ``--record`` and the release
run of release 1.1.

1 Baseline
----------

``make power-table`` groups the per-instance report of the sign-off power
check (workload activity, typical corner) by the clock path of each register
and by buffer kind. On the release run of commit 378e3f6 it gave the table
below. Register rows give internal power, which is almost all clock power,
and the other rows total power.

==============================================  =========  ==========  =========
Group                                           Instances  Power (mW)  Each (uW)
==============================================  =========  ==========  =========
registers outside every clock gate              10,169     13.21       1.30
of those, loading under an enable               7,353      9.23        1.26
of those, driving or capturing a port           4,345      5.56        1.28
registers behind the 32 clock gates             10,684     0.90        0.08
clock tree buffers                              1,567      6.21        3.96
hold buffers (``hold*``)                        19,548     1.15        0.06
repair buffers (``rebuffer*``)                  8,148      2.69        0.33
standard cells, total                                      30.08
SRAM macros, Liberty power                      14         47.81
==============================================  =========  ==========  =========

The power check adds the specification's declared SRAM power of 56 mW to
these 77.9 mW, which gives 133.9 mW. The ungated enable registers without a
port were 1,125 in the miss table, 1,092 in the epoch control, 718 in the
notice logic and 73 elsewhere, and the half-line channels held 1,692 data
registers that loaded in every cycle (2.85 mW). Of the 19,548 hold buffers,
16,165 fed scan inputs, 723 SRAM inputs, 1,540 data inputs and 1,120 other
pins (``make hold-final``). The table differs from the first reading of the
report in one point: 16 of the 1,583 clock buffers drive only SRAM clock pins
and are counted apart.

2 Changes
---------

The changes that reach the layout or the sign-off are listed below.

=========  ===================================================================
Commit     Change
=========  ===================================================================
43a1bb9    miss table entries and free count behind gates
49db7d8    seed masks and configuration registers of both handshakes gated
04022ef    small enable registers of fill staging, walker, response queue
ea3f3da    half-line channel data registers gated on the stage that reads them
3570827    one more bench run, random at seed 4
7b97285    model check's flat sessions at the models' boundary, 2 ps bound
2ef617c    scan enable held on scan flops only in the model check's shift sessions
e19eb5f    scan chains ordered along the clock tree before hold repair
43b0568    each SRAM clocked one or two tree levels ahead where its inputs miss hold
b82755e    hold repair only of ends that miss their aim, closing aim 2.5 ps past the margin
40a7e74    logic that a repair moved onto an input's net put back behind its port buffer
=========  ===================================================================

The gates are listed in the specification, section on clocks. Every RTL
commit gives the power table above as its reason. The RTL of commit 6eb5ce2
gave 69 gates and 15,287 of the 20,853 flops behind them (73.3%). The port
registers, 4,338 of the 5,566 ungated flops, stay ungated.

3 Layout
--------

A first layout of the gated RTL with the release 1.0 flow read 126.3 mW in
the power check, with 20,357 hold buffers. The scan order, the SRAM clock
level and the repair of missed ends only then took the hold buffers to 1,915.
The flow's own figures for commit 894b841 on extracted wires were:

==============================  ========  ========  ========  ========
Stage                           Tree      Route     Repair    Final
==============================  ========  ========  ========  ========
Setup WNS at SS (ps)            +1.4      +9.5      +17.2     +17.2
Hold WNS at FF (ps)             +10.8     +8.3      +10.7     +10.7
Cell area (um2)                 37,564    37,650    37,650    37,650
Instances without fill          78,157    78,646    78,650    78,650
==============================  ========  ========  ========  ========

At the clock tree stage the hold repair inserted 1,484 buffers (12,604 at the
same stage of release 1.0). The data macros moved
one or two tree levels ahead of their registers and the Bloom macros' write
clocks one level, while the tag macros stayed at the leaf level, whose
inputs have 12 to 32 ps of setup there. The routed layout holds 1,915 hold
buffers, by the pin class that each feeds:

===================  ============  ========
Pin class            Hold buffers  End pins
===================  ============  ========
SRAM macro input     103           97
scan input (SI)      24            22
flop data input (D)  1,055         667
other pin            733           664
total                1,915         1,450
===================  ============  ========

Utilization by the project's check is 50.0% of the core less the keep-out
(52.0% in release 1.0) at the released outline, with 3.2% SLVT cells and
70,756 standard cells. The scan chains hold 792 to 1,254 flops, with the
notice chain at 792. The clock sinks (``make clock-report``) gave:

===========  ======  =======  ===================  =========
Clock        Corner  Sinks    Insertion (ps)       Skew (ps)
===========  ======  =======  ===================  =========
clk_core     SS      20,075   325.8 to 395.5       69.7
clk_core     FF      20,075   194.1 to 247.9       53.8
clk_notice   SS      792      289.0 to 305.6       16.7
clk_notice   FF      792      184.6 to 192.2       7.6
===========  ======  =======  ===================  =========

The clk_core skew includes the SRAM clock pins, which now lead their
registers on purpose. Over the registers alone it is 38.3 ps at SS and
34.6 ps at FF.

4 Whole sign-off run with --record
----------------------------------

``make signoff`` from a clean clone of commit 894b841 ran the whole sign-off
command with ``--record`` in 74 minutes (4 jobs), then the own checks. The
build folder held the layout that ``make finish`` had built from the same
committed flow at the default thread counts, and make rebuilt only the views,
which the rebuilt check found equal to the committed copies. Every check
passed::

    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  bench        16 of 16 items passed, 461 s
    PASS  power        4 of 4 items passed, 1343 s
    PASS  electrical   13 of 13 items passed, 2114 s
    PASS  slack        36 of 36 items passed, 2119 s
    PASS  gatesim      24 of 24 items passed, 2154 s
    PASS  drc          3 of 3 items passed, 3815 s
    PASS  mutants      2 of 2 items passed, 3876 s
    PASS  routing      6 of 6 items passed, 4414 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS l2s: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    scan-final: SCAN PASS: 17 chains, 20853 flops, 2572 shifts
    celllist-final: outside_list 0
    floorplan-final: PASS  utilization        50.0% of the core less the keep-out, target 52%
    floorplan-final: PASS  slvt_share         2247 of 70756 cells, 3.2%, limit 32%
    gating-final: gated_percent 73.3
    hold-final: hold_buffers 1915
    9 passed, 0 failed

The lock check was not applicable in the clone, which has no locked copy
beside it. ``signoff lock`` in the working checkout passed on the same files.
The goals check read power at 125.5 mW against 130, setup at +18.0 ps
against 15 and hold at +8.8 ps against 8, with the die area at 80,458 um2.
The mutants check drew the same 30 and 20 mutants as on commit 6eb5ce2 and
caught 26 and 20, with the survivors 0, 13, 29 and 31.

The worst setup and hold path of each mode and corner
(``reports/worst_paths.txt``) are listed below, each with the worst path that
starts or ends at an SRAM, whose timing view is typical only. Shift mode
times the scan clocks at 10 ns.

======  ======  =====  =====  ========  =========================  ============
Mode    Corner  Check  Path   Slack ps  Class                      Typical-only
======  ======  =====  =====  ========  =========================  ============
func    SS      setup  worst  +18.0     port to register           no
func    SS      setup  SRAM   +26.4     macro to register          yes
func    SS      hold   worst  +37.5     port to register           no
func    SS      hold   SRAM   +88.0     register to macro          yes
func    TT      setup  worst  +141.9    port to clock gate         no
func    TT      hold   worst  +22.4     scan                       no
func    FF      setup  worst  +199.4    port to register           no
func    FF      hold   worst  +8.8      register to register       no
func    FF      hold   SRAM   +11.7     register to macro          yes
shift   SS      setup  worst  +224.5    crossing                   no
shift   SS      hold   worst  +37.5     port to register           no
shift   FF      setup  worst  +585.6    crossing                   no
shift   FF      hold   worst  +8.8      register to register       no
shift   FF      hold   SRAM   +11.7     register to macro          yes
======  ======  =====  =====  ========  =========================  ============

The endpoints behind the table are::

    func SS setup  fab_in_vc -> u_fab_out.in_data_q[357]$_DFFE_PP_/D
    func SS setup  g_bloom[0].u_bloom_ram.u_macro/rdata_out[0] -> u_tag_pipe.t2_usable_previous_q[3]$_DFF_P_/D
    func FF hold   u_fab_out.g_intake[0].data_q[89]$_DFF_P_/QN -> g_channel[0].u_data_path.t2_data_q[89]$_DFF_P_/D
    func FF hold   u_walker.g_result[0].entries_q[65]$_DFF_P_/QN -> g_tag[1].u_tag_ram.u_macro/wd_in[31]

The setup limit is now the capture of the inbound fabric register behind
fab_in_vc, a port register that stays ungated. The enable of an outbound
queue's clock gate, the limit of release 1.0 at +20.7 ps, no longer appears
among the worst paths at SS. The smallest margin, +8.8 ps, is a hold path at
FF from a remote intake register into the gated T2 data register of a
half-line channel, 0.8 ps above the goal. The shift paths no longer set hold:
the worst scan path is at +22.4 ps at TT.

5 Power against release 1.0
---------------------------

The power table of the same run is given below beside that of release 1.0
(internal power for the register rows, total power for the others, in mW).

==============================================  ================  ================
Group                                           Release 1.0       Release 1.1
==============================================  ================  ================
registers outside every clock gate              10,169: 13.21     5,566: 7.17
of those, loading under an enable               7,353: 9.23       4,438: 5.67
of those, driving or capturing a port           4,345: 5.56       4,338: 5.54
registers behind clock gates                    10,684: 0.90      15,287: 1.85
clock gates                                     32: 0.03          69: 0.07
clock tree buffers                              1,567: 6.21       1,897: 4.77
hold buffers (``hold*``)                        19,548: 1.15      1,915: 0.13
repair buffers (``rebuffer*``)                  8,148: 2.69       7,881: 2.37
other logic                                     39,830: 4.84      38,125: 4.43
standard cells, total                           30.08             21.72
SRAM macros, Liberty power                      47.81             47.80
power check, with declared SRAM power           133.9             125.5
==============================================  ================  ================

Gating took 6.0 mW of clock power from the ungated registers at a cost of
1.0 mW behind the new gates. The clock tree gained 330 buffers below the new gates, but those
toggle only while their gate is open, and the tree drew 1.4 mW less. The
hold buffers gave 1.0 mW and the repair buffers 0.3 mW. Of the 100 ungated
enable registers without a port, most are one-bit flags with enables of
their own. The seed copy of the epoch control (348 bits, 0.43 mW) loads in
every cycle and stays ungated, because a gate would need a new register for
its enable. Leakage stayed at 1.9 mW.

6 Mutants on the gated RTL
--------------------------

The mutants check ran on commit 6eb5ce2, the gated RTL, before the layout
work (``signoff run --only mutants``). With the eleven bench runs of release
1.0 it caught 25 of 30 (83.3%, limit 85%) and 20 of 20 in the control logic.
The survivors were 0, 13, 29, 31 and 32. Five bench runs were tried (random
seeds 3 and 4, and backpressure, walk and config at seed 2), and the same
draw then caught 26 of 30, with mutant 32 caught by the random run at seed
4 and no other survivor caught by the other four. The sign-off design check
allows at most 12 bench runs, so only the run at seed 4 was kept, and none
of the eleven runs of release 1.0 was removed or changed. Mutant 13 is the kind that release 1.0's
mutant 11 was: a gate with an inverted clock whose registers take fixed data
through the enabled cycle. The reasons for the four survivors are in the
verification document, section on results. Bench cases that catch mutants 0
and 31 were written and caught both in a trial run of a patched bench (28 of
30), but the testbench is frozen for this release.

7 Timing models
---------------

The release 1.0 check read the SS model up to 11 ps better than flat timing
at notice_ready and up to 6.5 ps better at the inputs, which was put down to
derates missing from the models. A second SS model written with every derate
at 1.0 moved its setup and hold arcs (notice_valid hold 160.9 to 143.1 ps),
so the arcs do hold the derates. The differences came from the check's flat
sessions: they kept the driving cell of the clock ports, which the models
are written without, and they read the parasitics before the constraints,
whose clock arrival query made the timer keep reduced parasitics, so the
output loads set afterwards never reached notice_ready (0.4 of 4.4 fF) and
the other outputs. Read after the constraints, flat notice_ready moved from
218.8 / 255.6 ps to 204.9 / 266.9 ps against the model's 204.7 / 266.6 ps.

In shift mode the flat sessions now hold scan_en at 1 on the scan flops' SE
pins only, so the gates' test enables stay free and gated registers keep
their clock. On release 1.0 the old sessions left 19 of the 34 scan ports
with a model arc and no flat slack, and the check now fails such a port. The
bound is back at 2 ps at each group's worst port. ``make model-check`` on
the layout of this record gave, at SS in functional mode (model, flat,
difference, in ps):

===========  ==========================  ==========================
Group        Setup                       Hold
===========  ==========================  ==========================
xbar_in      47.0, 47.7, -0.7            41.6, 42.0, -0.4
xbar_out     108.6, 108.4, +0.2          154.8, 154.3, +0.6
fab_in       20.4, 21.4, -1.0            38.5, 44.4, -5.9
fab_out      77.9, 77.1, +0.8            136.2, 135.7, +0.6
notice_in    163.2, 162.9, +0.3          55.2, 54.1, +1.1
notice_out   241.7, 242.2, -0.5          224.1, 224.3, -0.1
scan_in      255.6, 256.3, -0.7          72.0, 72.3, -0.4
scan_out     157.8, 157.4, +0.4          216.8, 216.4, +0.5
===========  ==========================  ==========================

At FF and in shift mode every group lies within +1.6 ps, and the check
passed (MODEL CHECK PASS). A single input pin can still read up to 6.9 ps
better in hold than flat timing (fab_in_data[178] at FF), because a Liberty pin carries its wire
inside the block as one lumped load. The check allows 8 ps at a single port.

8 Protocol models
-----------------

``make model`` ran every configuration of both models, 33 in all, in 25
minutes (commit 5eca5a7, whose protocol files equal those of the release
commit). Every configuration gave its recorded result: the passing ones
explored their whole state space and each switched-off rule stopped on its
recorded error.

9 Release run
-------------

The record of section 4 was committed as commit 1482f73, the release
commit. ``make release`` from a clean clone of it, with an empty build
folder, checked that the checkout had no changes, built the layout and the
views, ran the sign-off command with ``--release`` (66 minutes, 4 jobs), the
worst paths, the own checks and the model check. The record check compared
the 24 figures with ``runs/signoff.csv``::

    PASS  routing      6 of 6 items passed, 3936 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    release-run passed    3945 s
    gating-final passed       6 s
    hold-final passed       7 s
    model-check passed     202 s
    11 passed, 0 failed

``make model`` ran on a clean clone of the release commit at the same time
(25 minutes) and gave every recorded result (model checks: all as
expected).

10 Not run, failed or changed on the way
----------------------------------------

* The mutants check first failed on the gated RTL (25 of 30), as section 6
  gives, and passed once the five bench runs were added. The first whole
  sign-off run with the 16 runs then failed the design check (at most 12
  bench runs) and was stopped. Commit 3570827 keeps the run at seed 4 alone.
* The second whole sign-off run, on the layout of commit 3570827, failed the
  electrical check: the repair after global routing had rebuilt an AND2 onto
  the net of xbar_req_valid, so the port met logic with no buffer. Its other
  checks that had ended passed (setup +15.5 ps, hold +9.2 ps, power
  125.5 mW). It was stopped, and commit 40a7e74 puts such loads back behind
  the port's buffer after every repair and keeps the port nets from later
  repair.
* The hold repair after routing first used the router's default, which also
  pads ends that meet the margin. The closing repair of release 1.0 inserted
  2,815 buffers and resized 1,031 cells for 63 ends under 8 ps that way.
* The power table's first reading of the report mixed internal and total
  power. The table above gives each kind where it belongs.
