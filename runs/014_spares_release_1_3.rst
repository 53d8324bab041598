..  ===========================================================================
..  014_spares_release_1_3.rst    Spare cells, fixed pins and release 1.3
..  ===========================================================================

014 Spare cells in the base layers, and release 1.3
===================================================

Release 1.3 is the base of the next tape-out. The RTL takes in FILTER_OFF of
release 1.2, the flow builds the layout anew at the released outline, pins,
pin order, keep-out and macro placement, and spare cells in the base layers
allow later functional changes on metal alone. This record gives the fold,
the fixed pins, the spare plan and its figures, the trace of the hold
correlation gap, the closure of the new layout, the whole sign-off run with
``--record`` and the release run.

1 Fold
------

Commit 660e01e makes ``rtl/`` the release 1.1 RTL with the release 1.2 RTL
patch applied exactly, ``model/`` the reference model with its patch, and
``tb/`` with ``tests/cases/config.hex`` the locked release 1.2 bench, which
reads its case files from ``tests/cases``. The patched model writes case
files equal to the locked ones. The same commit removes the ECO folder, its
sign-off configuration and its timing models, moves the patch and hold rounds
to ``eco/`` for any ECO folder, and puts the hold correlation check into the
base flow. ``make ci`` passed on that tree (7 of 7 steps, 499 s). Synthesis
of the folded RTL gives 56,690 cells, 20,854 of them registers (release 1.2's
patched copy: the same).

2 Fixed pins
------------

The pins stage placed pins with place_pins from the netlist. On the folded
RTL it moved clk_core again, to y = 112.512 um (finding S1). The committed
abstracts of releases 1.0 and 1.1 differ in 2,471 of 2,508 pins, 1,169 of
them between M5 and M7 (finding T1; integration notes, section on taking
release 1.1). From commit 6e72fc1 the pins stage fixes each of the 2,506
signal pins from ``flow/pin_table.tsv``, generated once from the release 1.2
abstract by ``scripts/pin_table.py``. place_pin makes the 1,093 odd-length M6
and M7 shapes one database unit long, and the stage cuts them back to their
rows. The rebuilt abstract of the folded RTL equals ``views/l2s.lef`` byte
for byte, in the first trial and in every build since.

3 Spare plan and figures
------------------------

The plan is derived in the specification's section on spare cells. One group
holds 19 spare cells (one SDFHx1 scan flop, 14 LVT gates, two BUFx4 isolation
buffers and two BUFx2 hold buffers) and its own TIEHI and TIELO. Stage
``3_1_spares`` places groups after global placement on a 40 um checkerboard,
then greedily until every control register lies within 22 um and every
one-cycle driver within 12 um of a group, and locks them. The spares check on
the layout of commit a56f1e9 (``make spares``) reports::

    groups 58 (38 control, 17 data, 3 one-cycle)
    unused_spares 1102
    spare_cells 1218          (with the tie cells)
    spare_area_um2 119.2
    control registers 5,049, farthest 22.4 um from a group (reach 25 um)
    one-cycle drivers 74, farthest 12.0 um (isolation reach 15 um)
    utilization 50.24% with spares, 50.09% without
    faults 0

The spare cells are 1.5% of the 72,937 standard cells without fill and taps
(0.9% of their area). A first trial with a 20 ps wire budget per connection
(reach 21 um) and a control lattice of 20 um took 78 groups and 2.1%, over the
limit of 2%. The first trials also showed what the cells need to survive the
flow: with the spares only LOCKED, the electrical repair after placement
added 1,951 tie cells, one per tied pin, and rewired 879 spare cells. With
cells, tie cells and tie nets dont_touch, no spare cell or tie net changed
from ``3_1_spares`` to ``6_final``. A dont_touch spare flop with its clock
tied did not stop the clock tree builder. A trial layout with
spare_g030_flop_1 connected (clock, D, SE and output) stitched it into chain
1 at position 1096, with 17 chains of 20,855 flops.

The FILTER_OFF mapping, connected on the placed spares of the same layout in
a scratch copy of the database (``scripts/spare_trial.tcl``), keeps at least
85 ps of setup at SS and 32 ps of hold at FF, and its isolation buffers hold
the loss of the one-cycle nets to 6 and 7 ps against 33 and 99 ps direct
(specification, section on spare cells).

4 Closing repair
----------------

The first layout of the folded RTL (commit 43e47be) missed the 15 ps setup
margin by 6.1 ps after both repair rounds, at the clock gate of an outbound
request body, with the enable from fab_out_ready[2]::

    470.0  906.1 v input external delay
     22.0  934.3 v port_buffer16222/Y (BUFx6f_ASAP7_75t_L)
     24.1  958.4 v remap15938/Y (AND2x4_ASAP7_75t_SL)
     18.7  977.1 ^ remap22107/Y (OAI21x1_ASAP7_75t_SL)
     27.3 1004.4 ^ remap22108/Y (AND2x6_ASAP7_75t_SL)
      4.6 1009.0 ^ u_fab_out.g_request[1].g_body[0].u_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
                 ...  clock at the gate 1099.4 (162 ps of latency against 436 ps at the registers)
    -53.6 1017.9     library setup time
            8.9      slack

The gate sits high in the tree and sees its clock about 270 ps before the
registers that set the port budget, and the repair sizes neither clock gates
nor the kept port buffers ("Unable to repair all setup violations"). Commit
2ba47e8 swaps such a gate and the kept port buffer on its enable to the SLVT
cell of their size (+16.1 ps on that layout). On the spare layout the gate of
body 2 still read +8.9 ps after its swap, so commit a56f1e9 gives a gate that
is SLVT already its clock through one BUFx4 in the next round (two gates,
+16.5 ps). Flow figures of the layout of commit a56f1e9::

    eco round 1: hold ff 1.8 ps
    eco round 2: hold ff 7.7 ps
    setup_wns_ss_ps  19.6     hold_wns_ff_ps  13.2
    misses_left 0    router_violations 0

5 Hold correlation
------------------

Release 1.2 set the ECO's hold guard at 3.5 ps from two measurements of the
release 1.1 layout family, without a cause. On the folded RTL's first layout
(commit 43e47be, no spares) sign-off's parasitics (``signoff run
signoff/l2s.toml --only parasitics``) were compared with the flow's
extraction (``scripts/hold_gap_trace.tcl`` under ``make inspect``, which also
writes the flow's SPEF with its coupling kept), net by net for the 20 ends
with the largest gap within 20 ps of hold (``scripts/hold_gap_table.py``).

Every extraction setting that the flow controls matches sign-off's: the same
rules file, one extraction for all corners, the same via resistance and the
same 50 ohm resistor merge limit. The flow's timing extraction grounds the
coupling, and a SPEF with coupling written and read back gave the same hold
at all 41,708 register pins. Resistance agrees within 1 to 2% on every traced
net. The gap comes from the two engines:

1. The flow reads 6 to 14% more capacitance per um on M2 to M6 and 35% more
   per via (fit over all 74,497 nets: M2 0.1445 against 0.1263 fF/um, via
   0.0159 against 0.0118 fF), so its cells on short low-layer nets are
   slower, and sign-off sees the launch and data paths about 2.5 ps faster
   at each worst end.
2. Sign-off keeps a long M6 or M7 run as one resistor and puts all its
   coupling on the far node (on clknet_leaf_11_clk_core a 400.7 ohm run with
   3.05 fF at its far end). On the capture branch this adds 0.36 ps of wire
   delay per long clock net. Splitting each coupling evenly over its
   resistor's ends in a scratch copy of sign-off's SPEF lowered the gap from
   3.97 to 3.28 ps within 18.5 ps.

No extraction option of the flow (coupling model, context depth, resistor
limit, exact mode, older extractor versions) moved the flow closer, so the
guard covers the gap and nothing in the flow was changed. The guard must
exceed the largest gap within 8 ps plus three guards of hold. On the first
layout 3.5 ps and 4.0 ps failed, 4.1 and 4.4 ps passed by 0.01 ps, 4.5 to
5.0 ps failed on one end at 21.34 ps with a 5.04 ps gap, and 5.1 ps passed.
Commit a56f1e9 sets 5.1 ps. On the release 1.3 layout (commit a56f1e9,
sign-off parasitics of run ``pre_rc``) the gaps are::

    window_ps   ends  largest_gap_ps  end
      15.5       414  3.49  g_channel[0].u_data_path.t2_mask_q[31]/D
      17.0       793  4.10  g_channel[0].u_data_path.t2_mask_q[30]/D
      18.5      1191  4.44  g_channel[0].u_data_path.t2_mask_q[4]/D
      21.5      2475  4.44  g_channel[0].u_data_path.t2_mask_q[4]/D
      23.3      5914  4.59  u_fab_out.g_intake[1].data_q[98]/D
      25.0     10132  4.87  u_fill_stage.g_entry[0].line_data_q[98]/D

    guard 5.1 ps, window 23.3 ps: largest gap 4.59 ps, covered

The nets of the worst end on the release 1.3 layout, t2_mask_q[4]/D of
channel 0 (flow +17.86 ps, sign-off +13.42 ps at FF), are listed below. R is
the resistance from driver to load, C in fF and delays in ps, each as flow
against sign-off. The slack changes by part are: common launch -0.86, launch
-1.31, data -1.49, common capture -0.21, capture -0.68, library hold +0.11.

=======  ===========================  ====================================  =========  =============  ============  ===========  ===========
Part     Net                          Layers (um), vias                     R (ohm)    C ground       C coupling    Driver       Wire
=======  ===========================  ====================================  =========  =============  ============  ===========  ===========
launch   clknet_2_1__f_clk_core       M4 1.1, M5 16.4, 8 vias               458/462    1.98/1.40      0.58/0.93     23.46/23.04  1.03/1.11
launch   clknet_leaf_10_clk_core      M6 110.3, M7 88.2, 53 vias            510/517    22.56/19.32    6.96/9.55     18.08/17.72  5.62/5.59
launch   clknet_4_1__f_clk_core       M6 68.4, M7 53.6, 26 vias             635/642    15.62/15.01    0.88/1.26     22.61/22.48  4.06/4.08
launch   clknet_5_6__f_clk_core       M6 45.2, M7 31.9, 53 vias             510/517    9.73/8.37      2.62/3.43     19.98/19.83  3.60/3.63
launch   clknet_leaf_64_clk_core      M2 15.1, M3 16.8, M4 6.6, 85 vias     278/285    6.57/4.39      0.11/1.11     20.27/19.97  2.54/2.50
data     _002752_                     M2 0.9, M3 0.6, 7 vias                144/148    0.37/0.16      0.00/0.10     39.75/39.15  0.12/0.12
data     _032684_                     M2 0.6, M3 0.9, 7 vias                150/154    0.34/0.13      0.00/0.16     7.67/7.40    0.09/0.10
data     _032686_                     M2 2.9, M3 0.2, M4 0.3, 7 vias        219/223    0.62/0.37      0.00/0.08     17.48/16.87  0.18/0.16
capture  clknet_leaf_12_clk_core      M6 69.3, M7 71.6, 38 vias             733/742    16.78/14.25    5.96/7.62     19.15/18.79  8.20/8.23
capture  clknet_0__023214_            M6 4.4, M7 136.4, 37 vias             1021/1028  13.46/13.93    6.41/7.38     17.48/17.47  6.71/7.50
capture  clknet_2_2__f__023214_       M5 8.2, M6 24.8, M7 36.0, 35 vias     582/588    9.23/7.85      1.80/2.73     21.68/21.96  2.95/3.08
capture  clknet_leaf_13__023214_      M3 8.2, M4 17.7, 68 vias              130/134    4.36/2.44      0.00/1.37     21.75/21.57  0.95/0.95
=======  ===========================  ====================================  =========  =============  ============  ===========  ===========

The pattern is that of the first layout: on short low-layer nets sign-off
reads less ground capacitance and its drivers are 0.3 to 0.6 ps faster, and
on the long M7 run of clknet_0__023214_ its wire delay is 0.8 ps higher. The
cause lies in sign-off's own extraction engine as much as in the flow's, so
the guard stays at the measured gap.

6 Whole sign-off run with --record
----------------------------------

``make signoff`` from a clean clone of commit 9190788, with an empty build
folder (beside the locked limits, so the lock check ran), rebuilt synthesis,
the layout and the views (about 15 minutes), ran the whole sign-off with
``--record`` in 96 minutes (4 jobs), then the own checks, in 98 minutes in
all. Its layout DEF is equal byte for byte to the working build of commit
a56f1e9, and every check passed::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      3 of 3 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  bench        16 of 16 items passed, 643 s
    PASS  power        4 of 4 items passed, 1955 s
    PASS  slack        36 of 36 items passed, 2748 s
    PASS  gatesim      24 of 24 items passed, 2970 s
    PASS  drc          3 of 3 items passed, 4662 s
    PASS  mutants      2 of 2 items passed, 4835 s
    PASS  routing      6 of 6 items passed, 5737 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS l2s: 29 passed; not applicable: frozen, antenna, levels, faults, record
    spares: groups 58, unused_spares 1102, faults 0
    hold-correlation: largest_gap_ps 4.59 (5914 ends within 23.3 ps, guard 5.1)
    11 passed, 0 failed

Commit 7efc769 records the run in ``runs/signoff.csv``. The figures are
listed below beside those of release 1.2's whole run.

====================================  =====================  =====================
Figure                                1.2 (5bd3b84)          1.3 (9190788)
====================================  =====================  =====================
Setup, all modes and corners          +17.4 ps               +17.8 ps
Hold, all modes and corners           +10.2 ps               +10.5 ps
Power at the workload, typical        124.5 mW               124.5 mW
Static IR drop, VDD                   1.55% (10.8 mV)        1.55% (10.8 mV)
Cells at synthesis (size check)       56,676                 56,676
Standard cells without fill and taps  70,866                 72,937 (1,102 spares)
Utilization, core less keep-out       50.0%                  50.2% (50.1% without spares)
SLVT share of cells                   3.2%                   9.4%
Hold buffers                          1,923                  2,246
Registers behind a clock gate         15,288 of 20,854       15,288 of 20,854
Mutants caught, all and control       28 of 30, 20 of 20     28 of 30, 20 of 20
Line and branch coverage              100%, 99.2%            100%, 99.2%
Bench walk figure                     524 cycles             524 cycles
Abstract                              release 1.1's          the same file
====================================  =====================  =====================

The SLVT share rose because the repairs of the new layout rebuilt more logic
in SLVT cells (the flow's own choice, within the specification's 32%), and
the hold buffers because the repair aims at 8 ps plus the 5.1 ps guard
instead of 3.5 ps. The mutants check drew from the folded RTL; survivors 13
and 29 are those of release 1.2, equivalent at the ports for the reasons that
the verification document gives.

7 Worst paths
-------------

The worst setup and hold path of each mode and corner (``make worst-paths``
on the run above) are listed below beside those of release 1.2.

======  ======  =====  =====  =========  =========  ==========================
Mode    Corner  Check  Path   1.2 ps     1.3 ps     Class in 1.3
======  ======  =====  =====  =========  =========  ==========================
func    SS      setup  worst  +17.4      +17.8      port to clock gate
func    SS      setup  SRAM   +26.3      +79.6      macro to register
func    SS      hold   worst  +37.4      +28.1      port to register
func    TT      setup  worst  +139.8     +130.1     port to clock gate
func    TT      hold   worst  +22.8      +19.4      port to register
func    FF      setup  worst  +194.3     +189.6     port to clock gate
func    FF      hold   worst  +10.2      +10.5      register to register
func    FF      hold   SRAM   +11.7      +15.3      register to macro
shift   SS      setup  worst  +218.3     +221.0     crossing
shift   FF      hold   worst  +10.2      +10.5      register to register
======  ======  =====  =====  =========  =========  ==========================

Setup at SS is limited by fab_out_ready[1] into the clock gate of
u_fab_out's response queue (the class of section 4), and hold at FF by
u_rsp_queue.g_body[4].data_q[375] into head_data_q[375]. The SRAM paths are
estimates, because the macros have typical-only views.

8 Function and CI
-----------------

The fold's function checks run in CI. ``.ci/run`` passed from a clean clone
of commit a56f1e9 with an empty home and an empty build folder in 517 s
(test, function, place, equiv, early, check and xcheck). ``make model`` was
not run, because ``protocol/`` has not changed since it passed as a whole in
release 1.2 (models as committed in 0791a29). Before the whole run, partial
sign-off runs on the working build of commit a56f1e9 gave slack and
electrical (setup +17.8 ps, hold +10.5 ps), structure, equiv, rtl and
crossings as in the whole run.

The spares check failed, as it must, on two edited copies of the final
netlist and DEF: with the tie of spare_g010_nand2_1/A removed (3 faults: the
input untied, the cell no longer an unused spare, group g010 one nand2 short)
and with spare_g010_ao22_1 moved 30 um (1 fault: 30.0 um from its group's
centre, more than 6 um).

9 Release run
-------------

``make release`` from a clean clone of commit 7efc769 (the commit that
records the run of section 6 in ``runs/signoff.csv``), with its build folder
linked to the one that the run of section 6 had built from empty, rebuilt
only the views that depend on file dates (abstract, constraints, spare list;
the layout stages' content sums were unchanged), ran the sign-off command
with ``--release`` in 84 minutes, then every own check and the model check,
in 90 minutes in all::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS l2s: 30 passed; not applicable: frozen, antenna, levels, faults
    hold-correlation-release: largest_gap_ps 4.59
    model-check: MODEL CHECK PASS (func SS and FF: every judged group within 0.7 ps)
    13 passed, 0 failed

The release run did not start from an empty build folder; the run of
section 6 did.

10 Not run and known limits
---------------------------

- The hold guard of 5.1 ps covers the largest gap by 0.51 ps on this layout.
  The gap grows with the distance from hold, so the check's window rule
  leaves some guards uncovered between covered ones (section 5).
- The spare trial timed FILTER_OFF only. The other three changes are mapped
  but not timed, and the starvation fixes need a group within about 10 um of
  the slot arbiter, which the reach rule does not check apart.
- The [frozen] keys that prove a metal-only change (base_layers, pins,
  pin_order) have not yet been run on a metal-only change of this layout.
- The wire delay per layer of the specification's spare section comes from
  Liberty and the kit's wire values, not from the flow's timer.
- Mutants 13 and 29 survive, as in release 1.2. The SRAM views are typical
  only, and the bump map is an assumption.
