..  ===========================================================================
..  013_filter_off_eco_release_1_2.rst    FILTER_OFF ECO and release 1.2
..  ===========================================================================

013 FILTER_OFF as an ECO on the release 1.1 database, and release 1.2
======================================================================

Chip integration asked for configuration kind 5 (FILTER_OFF), which forces
clear-all walks on a slice whose notice link loses notices, without the side
effects of EPOCH. The change is made as an ECO on the routed database of
release 1.1, so that the outline, pins, pin order, port budgets, abstract and
the place of every existing cell stay as they are. This record gives the ECO
stages, what failed on the way, the whole sign-off run of the ECO
configuration with ``--record`` and the release run.

1 Change
--------

The RTL patch (``eco/eco1/rtl.patch``) adds the kind, a filter-off register
in the epoch control behind the existing configuration clock gate, and the
bit in the trusted registers' next state. The walk start still reads only the
trusted registers (design review, finding E4). The synthesis of the patched
copy has 56,690 cells and 20,854 registers, against 56,660 and 20,853. The
registers whose next state changes are listed below, with the new one.

===================================  ================================================
Register                             Change
===================================  ================================================
entry_class_q[0..1][2]               kinds 0 to 5 are configuration packets
entry_class_q[0..1][5]               kind 5 waits for the walker and the closing clear
u_epoch_ctrl.trusted_q[0..1]         FILTER_OFF distrusts both; the closing clear
                                     trusts its filter only with the bit at 0
u_epoch_ctrl.filter_off_q            new, clocked by u_epoch_ctrl.u_config_gate
===================================  ================================================

The sign-off equivalence check of the final netlist against the resynthesized
netlist passed, so the list is complete.

2 ECO stages
------------

``make signoff`` (default ``ECO=eco1``) builds the release 1.1 database with
the frozen flow under ``build/l2s``, runs the sign-off command's parasitics
check on it, and then the ECO stages under ``build/eco1/l2s``:

1. ``7_1_patch`` (``eco/eco1/patch.tcl``) reads the release 1.1 database and
   sign-off's parasitics, writes the database's netlist, and has
   ``scripts/eco_cones.py`` copy the fan-in cone of each changed register
   from the patched synthesis up to registers, macros and ports, found by
   name. It then removes the fill, opens an incremental global route, makes
   the cells and nets, sweeps the gates that no longer drive anything,
   clocks the new register from the nearest leaf of its gate's tree, puts it
   into the nearest scan chain of its clock and rewrites the chain report.
   With every start cell locked and under dont_touch, the new paths are
   repaired (placement estimates on new nets, sign-off parasitics on the
   rest, hold aimed at 8 ps), the new cells legalized, the wires of every net
   whose pins changed destroyed, the global route closed, and the design
   routed in detail and checked for antennas.
2. ``5_3_eco`` (``eco/eco1/hold.tcl``) extracts and times the whole block
   with the flow's extraction and repairs setup at 15 ps and hold at every
   end below 8 ps plus the 2.5 ps guard, ends of release 1.1 included, in
   incremental rounds with the start cells locked.
3. The frozen finishing stage fills and writes the final database, then the
   GDS merge and ``make views``.

The stages took 2 and 1 minutes. The ECO's figures from the stage reports
and the frozen check are listed below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
cells added                      115 (81 cone cells, 33 isolation buffers,
                                 1 register)
cells removed                    13 (old cone gates of the changed registers)
cells resized, moved             0, 0
nets routed again                166 in the patch, 15 in the hold round
hold cells added                 0
router violations, antennas      0, 0
new register's clock             clknet_leaf_3__023167_ of the configuration
                                 gate, 4.0 um from its driver
new register's scan place        chain 7, ahead of u_epoch_ctrl.trusted_q[1]
===============================  ==========================================

The flow's own timing of the stages is listed below (worse scene).

==============================  ==========  ===========  ==========
Figure (ps)                     1.1 start   after patch  after hold
==============================  ==========  ===========  ==========
setup WNS at SS                 +16.9       -79.6        +17.0
hold WNS at FF                  +8.9        +10.7        +10.7
==============================  ==========  ===========  ==========

The start column is timed on sign-off's parasitics, the others on the flow's
extraction. After the patch, two new cone ends missed setup
(entry_class_q[0][5] by 79.6 ps, entry_class_q[1][5] by 46.0 ps): the cones
come from synthesis without the layout's sizing, and their first repair saw
only placement estimates on the new nets. The hold round's setup repair
swapped 8 of the new cells to faster threshold voltages and reached +17.0 ps
without new cells.

3 What failed on the way
------------------------

The first patch (commit da41352) connected each cone straight to the nets of
the database. On the flow's extraction the tag RAM enables then missed setup
by up to 54.1 ps::

    u_epoch_ctrl.epoch_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)  fanout 6  12.7 fF  slew 200.6  172.3 ps
    ...
    g_tag[2].u_tag_ram.u_macro/ce_in (fakeram7_256x34)    slack -54.1 ps

epoch_q[0] feeds the version check of the tag slot's one-cycle path, and the
new cone of the trusted registers had added a far load to it. The fix puts
one buffer at the driver of each such net, so that a net of the database
gains one small load beside its driver and the cone hangs behind it (33
buffers). The tag RAM enables then kept their release 1.1 slack.

The same run's frozen check failed on one moved cell: rebuffer17499 had moved
by 0.16 um in the patch's repair, before the start cells were locked for
legalization. The start cells are now locked before any repair, and each
round fails if a start cell moved. The hold round had also aimed setup at
5 ps, because it read the closing margins before the routing settings, which
set the same variable; it now reads them after.

The partial sign-off run of that layout (``--only frozen,equiv,...``) passed
equivalence, structure, crossings, placement, routing, slack (+16.8 ps setup,
+8.9 ps hold) and electrical, and failed frozen on the moved cell and the
missing exceptions, and rebuilt on the timing models, which were not yet
committed.

4 Clock sinks of the touched leaf
---------------------------------

The new register joined clknet_leaf_3__023167_, one of four leaves of the
configuration gate's tree. The hold of the registers on that leaf before the
ECO (release 1.1 on sign-off's parasitics) and after it (the flow's
extraction of the ECO layout) is listed below. The lowest of the gate's 56
sink pins (28 registers) is at +20.5 ps. Before and after come from two
extractions, so differences under about 2 ps are not the ECO's.

The table below gives the leaf's 16 data and scan pins.

==================================  ===  ==========  ==========
Register (u_epoch_ctrl.)            Pin  Before ps   After ps
==================================  ===  ==========  ==========
epoch_q[0]                          D          80.1        83.5
epoch_q[0]                          SI         49.8        50.4
epoch_prev_q[0]                     D          54.0        54.6
epoch_prev_q[0]                     SI         34.8        36.8
epoch_prev_q[1]                     D          54.3        54.9
epoch_prev_q[1]                     SI         50.8        52.0
epoch_q[1]                          D          95.6        98.4
epoch_q[1]                          SI         22.5        23.1
epoch_q[2]                          D          92.7        94.6
epoch_q[2]                          SI         44.7        45.4
way_disable_q[3]                    D          74.7        76.6
way_disable_q[3]                    SI         46.8        47.2
way_disable_q[1]                    D          77.5        79.3
way_disable_q[1]                    SI         48.3        49.0
way_disable_q[0]                    D          77.7        79.6
way_disable_q[0]                    SI         46.8        47.1
==================================  ===  ==========  ==========

5 Whole sign-off run with --record
----------------------------------

``make signoff`` from a clean clone of commit f5a6b0a ran the ECO
configuration's whole sign-off with ``--record`` in 85 minutes (4 jobs), then
the own checks. The clone's build folder was the working build of the same
committed files, so make rebuilt only the ECO's source copy, the abstract
and the constraints views, which the rebuilt check found equal to the
committed copies. Every check passed::

    PASS  rebuilt      3 of 3 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  frozen       7 of 7 items passed, 390 s
    PASS  bench        16 of 16 items passed, 553 s
    PASS  lvs          7 of 7 items passed, 1096 s
    PASS  power        4 of 4 items passed, 1968 s
    PASS  slack        36 of 36 items passed, 2312 s
    PASS  gatesim      24 of 24 items passed, 2585 s
    PASS  drc          3 of 3 items passed, 4632 s
    PASS  routing      6 of 6 items passed, 5011 s
    PASS  mutants      2 of 2 items passed, 5055 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS l2s_eco1: 30 passed; not applicable: antenna, levels, faults, record
    scan-final: scan flops in the netlist: 20854, on chains: 20854
    celllist-final: outside_list 0
    floorplan-final: PASS  utilization        50.0% of the core less the keep-out, target 52%
    floorplan-final: PASS  slvt_share         2257 of 70858 cells, 3.2%, limit 32%
    gating-final: gated_registers 15288
    hold-final: hold_buffers 1915
    9 passed, 0 failed

The frozen check found ports, pins, pin order, outline, placement and clock
tree unchanged but for its 14 listed exceptions, with 115 cells added, 13
removed, none resized or moved and 183 nets routed again. The hold
correlation check was left out of this run by an ordering fault of the
Makefile (its list was set before the check list that it joined), and was run
on the same run's parasitics straight after it (section 6). The figures
against release 1.1 are listed below.

====================================  =====================  =====================
Figure                                Release 1.1 (894b841)  Release 1.2 (f5a6b0a)
====================================  =====================  =====================
Setup, all modes and corners          +18.0 ps               +18.2 ps
Hold, all modes and corners           +8.8 ps                +9.1 ps
Power at the workload, typical        125.5 mW               124.5 mW
Static IR drop, VDD                   1.55%                  1.55% (10.8 mV)
Cells at synthesis                    56,660                 56,676
Standard cells without fill and taps  70,756                 70,858
Registers behind a clock gate         15,287 of 20,853       15,288 of 20,854
Hold buffers                          1,915                  1,915
Mutants caught, all and control       26 of 30, 20 of 20     28 of 30, 20 of 20
Line and branch coverage              100%, 99.2%            100%, 99.2%
Bench walk figure                     523 cycles             524 cycles
====================================  =====================  =====================

Power fell by 1.0 mW because the workload run of the ECO bench spends part
of its time in the walks with the bit set, and not because of the layout.
The mutants check drew from the patched RTL and caught 28 and 20, with the
survivors 13 and 29 of the verification document.

6 Hold correlation
------------------

``make hold-correlation`` reads the ECO layout twice in one session of the
router's timer: once with the flow's extraction, once with the parasitics of
the sign-off run, and compares the hold of every register data and scan pin
that lies within 15.5 ps on the flow's extraction::

    ends_compared                268
    guard_ps                     2.5
    largest_gap_ps               2.66
    largest_gap_end              g_channel\[0\].u_data_path.t2_data_q\[23\]$_DFF_P_/D
    largest_gap_slacks_ps        flow 14.9, sign-off 12.2
    Error: correlation.tcl, 97 sign-off reads hold 2.66 ps below the flow at ..., past the 2.5 ps guard

The guard of release 1.1 (2.1 ps measured once, 2.5 ps applied) is thus 0.16
ps short on this layout. No end misses the goal, since sign-off's worst hold
is +9.1 ps, but an end repaired to exactly 10.5 ps on the flow's extraction
could read 7.84 ps at sign-off. The miss stands in signoff/pending. A larger
guard needs another hold round and another whole sign-off run, which this
record does not include; section 10 raises the guard and section 11 gives
those runs. The ends of the patched cones read as listed below.

====================================  =====  ========  =========
Register                              Pin    Flow ps   Sign-off ps
====================================  =====  ========  =========
entry_class_q[0][2]                   D      109.2     108.1
entry_class_q[0][2]                   SI     22.2      22.0
entry_class_q[1][2]                   D      71.2      69.4
entry_class_q[1][2]                   SI     22.7      22.0
entry_class_q[0][5]                   D      84.6      83.0
entry_class_q[0][5]                   SI     28.6      28.2
entry_class_q[1][5]                   D      58.0      57.7
entry_class_q[1][5]                   SI     24.6      24.4
u_epoch_ctrl.trusted_q[0]             D      51.3      51.0
u_epoch_ctrl.trusted_q[0]             SI     50.0      48.4
u_epoch_ctrl.trusted_q[1]             D      47.9      47.3
u_epoch_ctrl.trusted_q[1]             SI     26.1      25.8
u_epoch_ctrl.filter_off_q             D      56.7      56.1
u_epoch_ctrl.filter_off_q             SI     18.0      17.4
====================================  =====  ========  =========

7 Worst paths
-------------

The worst setup and hold path of each mode and corner (``make worst-paths``
on the sign-off run) are listed below beside those of release 1.1. Every
limit is a path of release 1.1. No worst path runs through a patched cone.

======  ======  =====  =====  =========  =========  ==========================
Mode    Corner  Check  Path   1.1 ps     1.2 ps     Class
======  ======  =====  =====  =========  =========  ==========================
func    SS      setup  worst  +18.0      +18.2      port to register
func    SS      setup  SRAM   +26.4      +26.3      macro to register
func    SS      hold   worst  +37.5      +38.1      port to register
func    TT      setup  worst  +141.9     +140.5     port to clock gate
func    TT      hold   worst  +22.4      +21.8      scan in 1.1, port in 1.2
func    FF      setup  worst  +199.4     +198.9     port to register
func    FF      hold   worst  +8.8       +9.1       register to register
func    FF      hold   SRAM   +11.7      +11.7      register to macro
shift   SS      setup  worst  +224.5     +218.3     crossing
shift   FF      hold   worst  +8.8       +9.1       register to register
======  ======  =====  =====  =========  =========  ==========================

The endpoints are those of release 1.1: fab_in_vc into
u_fab_out.in_data_q[357] for setup at SS, and u_fab_out.g_intake[0].data_q[89]
into g_channel[0].u_data_path.t2_data_q[89] for hold at FF.

8 Function and models
---------------------

The ECO configuration's design, bench and mutants checks also run in CI
(``make eco-function``). A local run of ``.ci/run`` on commit f5a6b0a with an
empty home and an empty build folder passed every step in 579 s. ``make
model`` ran every configuration as expected in 38 minutes on the working
tree of the models as committed in 0791a29 (the specification's model
checking document gives each configuration's states and time). The frozen
base configuration, run alone with the locked bench
(``signoff run signoff/l2s.toml --only lock,design,bench,mutants``) on commit
230ac57, passed lock, design and bench (16 of 16) and the mutants check caught
28 of 30 and 20 of 20, with survivors 13 and 29.

9 Release run
-------------

``make release`` from a clean clone of commit a94733b, whose build folder was
linked to the working build (not empty, so the layout was not rebuilt and
make only rebuilt the abstract and constraints views), ran the sign-off
command with ``--release`` in 93 minutes, then every own check and the model
check::

    PASS  frozen       7 of 7 items passed, 443 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s_eco1: 31 passed; not applicable: antenna, levels, faults
    hold-correlation-release: largest_gap_ps               2.66
    model-check: MODEL CHECK PASS
    11 passed, 1 failed

The one failed step is the hold correlation check of section 6, on the
release run's own parasitics, with the same 2.66 ps gap; it stands on the
pending list. The model check passed at its 2 ps bound in every group on the
ECO's timing models.

10 Hold guard of 3.5 ps
-----------------------

Sections 5 to 9 describe the ECO with the 2.5 ps guard of release 1.1.
Commit 5bd3b84 sets the ECO's own guard to 3.5 ps in
``eco/eco1/settings.tcl`` (the frozen flow of release 1.1 keeps 2.5 ps), and
the hold correlation check now reads that guard. The value comes from one
measurement on the release 1.1 layout, rebuilt by make from an empty build
folder: its sign-off parasitics (``signoff run signoff/l2s.toml --only
parasitics``) against the flow's extraction, for the hold of every register
data and scan pin (worse scene, 41,706 pins)::

    window (flow hold, ps)   ends   largest gap (ps)   end
    <= 15.5                   279   2.62               g_channel[0].u_data_path.t2_data_q[23]/D
    <= 17.0                   450   3.02               g_channel[0].u_data_path.t2_mask_q[28]/D
    <= 18.5                   698   3.02               g_channel[0].u_data_path.t2_mask_q[28]/D
    <= 20.0                  1006   3.24               g_channel[0].u_data_path.t2_data_q[27]/D

Every largest gap lies at a data register of channel 0's data path. The
check compares the ends within 8 ps plus three guards of hold, so its window
widens with the guard: a guard of 3.0 ps would have failed at 3.02 ps in its
17 ps window, while 3.5 ps covers its 18.5 ps window with 0.48 ps to spare.
The hold round then aims at 11.5 ps instead of 10.5 ps.

The ECO stages rerun on that guard found the same patch and, in the hold
round, 7 ends under 11.5 ps (flow hold at FF +10.7 ps before the round). The
round added 8 hold buffers and routed 31 nets again; its second pass found
nothing to repair.

===============================  ==================  ==================
Figure                           guard 2.5 (f5a6b0a)  guard 3.5 (5bd3b84)
===============================  ==================  ==================
cells added                      115                 123 (8 hold buffers)
cells removed, resized, moved    13, 0, 0            13, 0, 0
flow setup WNS at SS             +17.0 ps            +17.0 ps
flow hold WNS at FF              +10.7 ps            +11.7 ps
router violations, antennas      0, 0                0, 0
===============================  ==================  ==================

The hold of the touched leaf's registers (section 4) and of the patched
cones' ends (section 6) is unchanged. Before the whole run, a parasitics-only
sign-off run of the new layout (``--only parasitics``) and ``make
hold-correlation`` on it gave::

    ends_compared                676
    near_ps                      18.5
    guard_ps                     3.5
    largest_gap_ps               3.07
    largest_gap_end              g_channel\[0\].u_data_path.t2_mask_q\[28\]$_DFF_P_/D
    largest_gap_slacks_ps        flow 17.2, sign-off 14.1

The lowest register hold on sign-off's parasitics rose from +8.92 ps (release
1.1, t2_data_q[89]) to +10.34 ps (u_notice_sync.stage2_q[0]/SI).

11 Whole sign-off and release runs of the 3.5 ps guard
------------------------------------------------------

``make signoff`` from a clean clone of commit 5bd3b84, its build folder
linked to the working build (which make had built from an empty folder in the
same session, so the clone rebuilt only the constraints views), ran the ECO
configuration's whole sign-off with ``--record`` in 87 minutes (4 jobs), then
the own checks, in 89 minutes in all. Every check passed::

    PASS  rebuilt      3 of 3 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  bench        16 of 16 items passed, 337 s
    PASS  frozen       7 of 7 items passed, 414 s
    PASS  power        4 of 4 items passed, 2130 s
    PASS  gatesim      24 of 24 items passed, 2582 s
    PASS  slack        36 of 36 items passed, 2646 s
    PASS  drc          3 of 3 items passed, 4352 s
    PASS  mutants      2 of 2 items passed, 4494 s
    PASS  routing      6 of 6 items passed, 5197 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS l2s_eco1: 30 passed; not applicable: antenna, levels, faults, record
    hold-correlation: largest_gap_ps               3.07
    10 passed, 0 failed

The hold correlation check ran in this run on its own parasitics and passed
(676 ends compared, largest gap 3.07 ps against the 3.5 ps guard, the figures
of section 10). The figures against the 2.5 ps guard's run are listed below.

====================================  =====================  =====================
Figure                                guard 2.5 (f5a6b0a)    guard 3.5 (5bd3b84)
====================================  =====================  =====================
Setup, all modes and corners          +18.2 ps               +17.4 ps
Hold, all modes and corners           +9.1 ps                +10.2 ps
Power at the workload, typical        124.5 mW               124.5 mW
Static IR drop, VDD                   1.55% (10.8 mV)        1.55% (10.8 mV)
Cells added, removed, resized, moved  115, 13, 0, 0          123, 13, 0, 0
Nets routed again (frozen check)      183                    199
Standard cells without fill and taps  70,858                 70,866
Hold buffers                          1,915                  1,923
Registers behind a clock gate         15,288 of 20,854       15,288 of 20,854
Mutants caught, all and control       28 of 30, 20 of 20     28 of 30, 20 of 20
Bench walk figure                     524 cycles             524 cycles
====================================  =====================  =====================

The worst hold is now at FF on xbar_req_wdata[382] into entry_wdata_q[0][382]
(+10.2 ps, port to register), and the register path of release 1.1 (into
t2_data_q[89]) has a hold buffer. Setup stays at the same endpoint
(fab_in_vc into u_fab_out.in_data_q[357]) and is 0.8 ps lower; that path
has no new cell, and two of the new hold buffers sit on inputs of
u_fab_out's intake registers nearby, but the cause was not traced further.
The worst path of each mode and corner (``make worst-paths`` on this run)
beside the rows of section 7 is listed below.

======  ======  =====  =====  =========  =========  =========
Mode    Corner  Check  Path   1.1 ps     2.5 ps     3.5 ps
======  ======  =====  =====  =========  =========  =========
func    SS      setup  worst  +18.0      +18.2      +17.4
func    SS      setup  SRAM   +26.4      +26.3      +26.3
func    SS      hold   worst  +37.5      +38.1      +37.4
func    TT      setup  worst  +141.9     +140.5     +139.8
func    TT      hold   worst  +22.4      +21.8      +22.8
func    FF      setup  worst  +199.4     +198.9     +194.3
func    FF      hold   worst  +8.8       +9.1       +10.2
func    FF      hold   SRAM   +11.7      +11.7      +11.7
shift   SS      setup  worst  +224.5     +218.3     +218.3
shift   FF      hold   worst  +8.8       +9.1       +10.2
======  ======  =====  =====  =========  =========  =========

In the same session ``make model`` ran every configuration as expected in
42 minutes beside the layout jobs, on the models as committed in 0791a29
(walks took 234 s of its 300 s budget), and a local run of ``.ci/run`` on
commit 5f6ad69 with an empty home and an empty build folder passed in 615 s.

``make release`` from a clean clone of commit 5f6ad69 (the commit that
records the run above in ``runs/signoff.csv``), with an empty build folder,
rebuilt the release 1.1 layout (its DEF equal to the working build's byte for
byte), sign-off's parasitics of it, the ECO (final DEF equal to the working
build's) and the views, ran the sign-off command with ``--release`` in 90
minutes, then every own check and the model check, in 129 minutes in all::

    PASS  frozen       7 of 7 items passed, 410 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s_eco1: 31 passed; not applicable: antenna, levels, faults
    hold-correlation-release: largest_gap_ps               3.07
    model-check: MODEL CHECK PASS
    12 passed, 0 failed

12 Not run and known limits
---------------------------

* The guard of 3.5 ps rests on two measurements of one layout family
  (release 1.1 and the ECO, section 10); the largest gaps sit at one group
  of registers, and their cause in the two extractions was not traced.
* The first round's repair sees only placement estimates on the new nets, so
  the cones' setup is repaired in the second round, on routed wires (section
  2). A larger patch would need a global-route estimate in the first round.
* The isolation buffers add one load beside the driver of each database net
  that a cone reads. The release 1.1 paths through those nets kept their
  slack here, but the rule was not tested on a net of the tag slot's
  one-cycle path with less margin.
* The whole sign-off runs of sections 5 and 11 used the working build folder;
  only the release run of section 11 started from an empty one.
* Setup fell by 0.8 ps with the 3.5 ps guard, at an endpoint whose path has
  no new cell (section 11); the cause was not traced.
