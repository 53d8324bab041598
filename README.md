# Icefield-L2S slice (`l2s`)

One replica-versioned L2 slice of a multi-chiplet GPU: 64 KB in 256 sets of four ways, replicas tagged with an epoch
version and invalidated at each kernel boundary by a walker that probes a frozen Bloom filter of the epoch's remote
write notices. ASAP7, 937.5 ps core clock, 14 SRAM macros, restricted cell list.
Release 1.6 holds a message presented on outbound channel 1 or 2 of the north port until it is transferred, however
long the ready of its channel stays low, while channel 0 keeps the 64-cycle window of release 1.5, so that a channel 1
or 2 whose ready comes less often than once in 64 cycles keeps moving (interface, section 3.2). The layout is built
anew at the outline, pins, keep-out, macro placement and spare plan of release 1.5, with the same abstract. The whole
sign-off run of `signoff/l2s.toml` with `--record` from a clean clone of commit 28344c8 with an empty build folder
ends with SIGNOFF PASS (29 passed), and every own check of `make signoff` passes (run record 017; `runs/signoff.csv`
in commit 8ffff63). `make release` of commit 8ffff63 from a clean clone with an empty build folder gives SIGNOFF PASS
under `--release` (30 passed, record 24 of 24), and every own check and the model check pass (13 of 13).
Releases 1.5 (commit 7c81b52), 1.4 (commit d07f4ae), 1.3 (commit 7efc769), 1.2 (commit b9c8ce7), 1.1 (commit 1482f73)
and 1.0 (commit 378e3f6) stay signed off and buildable from their commits.

![Routed layout](doc/images/l2s_layout.png)

Routed layout of release 1.6 (the layout of the whole run of commit 28344c8), 347.4 x 231.6 um (the flow's
picture script on `build/l2s/6_final.def`, reduced to 1,000 pixels wide).

## Targets and measured results

Unless noted, figures come from the whole sign-off run `make signoff` (with `--record`) from a clean checkout of
commit 28344c8 with an empty build folder (release 1.6), recorded in run record 017 (section 5) and
`runs/signoff.csv` (commit 8ffff63). The SRAM macros have typical-only timing views, so every figure that involves
them is an estimate: the timing rows (the worst paths through a macro are given in run record 017, section 6), power
and the IR drop, which rests on that power.

| Target | Specification or release goal | Measured | Source |
|---|---|---|---|
| Read, write, partial-write bytes per cycle | >= 64, 64, 32 | 64, 64, 32 | goals check |
| Hit latency (READ taken at edge n, xbar_rsp_valid high by edge n+k) | k <= 7 | 6 (the bench figure of 5 counts edges from acceptance to the first cycle with xbar_rsp_valid high) | goals check |
| Unloaded walk, also with the filter-off bit set | <= 530 cycles | 524 | goals check |
| Die area | <= 80,460 um2 | 80,458 um2 (347.4 x 231.6 um) | goals check |
| Bench runs (release 1.6 bench) | all pass | 12 of 12 (RTL, synthesized and final netlists) | bench, gatesim checks |
| Outbound channel progress | bounded for channels 1 and 2 at any ready gap, for channel 0 at a gap of up to 64 cycles, whatever the other readies (interface, section 3.2) | 1 + M0 + N1 + N2 cycles for channels 1 and 2, 1 + N0 + N1 + N2 for channel 0 (193 at gaps of up to 64), summed from steps proven and reached on the module with the readies of channels 1 and 2 free; bench patterns A to G, channel 0 closed, channels 1 and 2 held, and the gap sweeps of 5 to 64 and 65 to 200 cycles pass | `make formal`, bench |
| Queue depths at the ports | queued messages of one channel leave in consecutive cycles with every ready high (interface, section 3.2); 11 ACK places and a twelfth status queue place for a walk's DONE (specification, section 9.3) | bursts of four on channels 0 and 2 at edges 0 1 2 3; 11 of 16 WRITEs forwarded with the response port held; the DONE place taken; the burst rule proven on the module | `make queues` (commit 314f161), `make formal` (commit bf095a9), run record 018 |
| Line and branch coverage | >= 90% | 100%, 99.2% | coverage check |
| Mutants caught | >= 85%, control logic >= 70% | 93.3% (28 of 30), control logic 100% (20 of 20) | mutants check |
| Setup at 937.5 ps, func and shift, all corners | >= 15 ps (release goal) | +19.0 ps (estimate: macro paths +30.5 ps) | slack check (36 of 36), goals check |
| Hold, func and shift, all corners | >= 8 ps (release goal) | +11.3 ps (estimate: macro paths +12.1 ps) | slack check, goals check |
| Power (workload, typical) | <= 130 mW (release goal) | 125.3 mW, estimate | power check, goals check |
| Hold correlation guard of the closing repair | sign-off within 5.1 ps of the flow within 23.3 ps of hold | 4.12 ps (4,343 ends) | own check `hold-correlation` |
| Spare cells | every group complete and tied, none moved, reach of the specification | 62 groups, 1,178 unused spares (1.6% of the cells), 0 faults; control registers within 22.4 um, one-cycle drivers within 12.0 um | own check `spares` |
| Registers behind a clock gate | >= 65% | 73.3% (15,288 of 20,858; 62 unused spare flops apart) | own check `gating-final` |
| Hold buffers in the routed netlist | <= 6,500 | 2,025 | own check `hold-final` |
| Cells at synthesis | about 50,000, at most 100,000 | 57,243 | size check |
| Utilization, core less keep-out | 52% at release 1.0, falls with recovered area | 50.2% with spares, 50.1% without | own checks `floorplan-final`, `spares` |
| SLVT share of cells | <= 32% | 5.6% | own check |
| Cells outside the restricted list (spares included) | 0 | 0 (fill and tap cells counted apart) | own check |
| Keep-out: cells, M1 to M5 metal | none | 0, 0 | own check |
| Static IR drop per rail | <= 2% | 1.55% (10.8 mV), estimate | ir check, bumps of the integration notes |
| DRC, LVS, routing, crossings, clocks, SDC, exceptions, electrical | pass | pass | sign-off checks |
| Hand-off views equal the committed copies | pass | pass (the release 1.2 LEF, unchanged; the new Liberty SS and FF of commit ea453f0) | rebuilt check |
| Timing models against flat timing | a judged group's worst port at most 2 ps better and 15 ps worse than flat | release 1.6: pass, every judged group within 1.1 ps (notice_in hold at SS, 1.1 ps better in the model; release run of 8ffff63) | `make model-check` |
| Scan shift through 17 chains | pass | pass, 20,858 flops | own check `scan-final` |
| Equivalence, netlist and RTL | pass | pass, spares in the netlist | equiv and rtl checks |
| Protocol models | expected results | release 1.2: all configurations as expected (models unchanged since 0791a29) | `make model`, Protocol model checking |

## RTL freeze

The RTL is frozen at commit c0f3dac. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit. Three such changes followed. Commit 1b64e85 holds EPOCH until the closing clear of the last
walk is done, because the bench case for review finding L4 failed. Commits 1380bc2 and ef2b024 end two starvations
at the tag slot, a configuration packet behind remote READs and a south request behind remote WRITEs, because the
bench cases for review findings A3 and A4 failed (design review, section 2). Release 1.1 puts every enable register
that neither drives nor captures a port behind a clock gate (commits 43a1bb9 to ea3f3da), with the per-instance power
report of release 1.0 as the reason, and changes no function. Release 1.3 folds the release 1.2 change (FILTER_OFF) into
the RTL exactly as its patch gave it (commit 660e01e), with release 1.2 as the reason. Release 1.4 mends the outbound
channel choice (commit 3247bf2), because the bench's outbound ready patterns and the property check failed on the
release 1.3 RTL. Release 1.5 widens the window of that choice to 64 cycles (commit 71ffa5b), because the bench's cases
of a ready once in five or six cycles (D, E) and its gap sweep failed on the release 1.4 RTL. Release 1.6 holds a presented message on channels 1 and 2 until it is
transferred (commit d1c3206), because the bench's cases of a ready once in 65 cycles (F, G), its sweep of gaps of 65 to
200 cycles and the property check with free readies on channels 1 and 2 failed on the release 1.5 RTL.

The outline follows from 52% utilization (cells, taps and macros over the core less the keep-out, 1.5:1) of the
routed design of the frozen RTL: 347.4 x 231.6 um, 80,458 um2, with a keep-out of 69.5 x 57.9 um in the north-east
corner (specification, section on the outline; run record 010). The layout of release 1.0 read 52.0%, and that of
release 1.1 reads 50.0% at the same outline.

## Release 1.0

Release 1.0 is commit 378e3f6. `make release` from a clean clone of it, with an empty build folder, rebuilt the
layout and the hand-off views, and the sign-off command with `--release` ended with SIGNOFF PASS (30 passed; frozen,
antenna, levels and faults not applicable), its record check finding every figure equal to `runs/signoff.csv`. Every
own check and the model check passed (run record 011, section 4).

Closed for the release: every check of the sign-off command and the release bars, the committed LEF and Liberty
views equal to the rebuilt ones, the abstract open on M1 to M5 over the keep-out (0 um2 of obstruction there, read
back in a fresh session), and the timing models within the bounds of flat timing that that release's model check
used. Those bounds were wider than 2 ps because the check's own flat sessions were wrong, which release 1.1 fixed
(design review, section 3, finding H1). Open:
nothing on the pending list. The known limits are listed under Status.

The hand-off views are built under `build/l2s` by `make views` (and by `make release`):

| View | File | Built by |
|---|---|---|
| GDS (SRAM cells empty, filled by integration) | `6_final.gds` | layout stages and the GDS merge |
| Scan-inserted netlist | `views/l2s.v` | `flow/views.tcl` |
| Scan chain description | `views/l2s_scan.txt` | `scripts/scan_description.py` |
| Spare cell list (from release 1.3) | `views/l2s_spares.txt` | `scripts/spare_list.py` |
| LEF abstract (committed as `views/l2s.lef`) | `views/l2s.lef` | `flow/views.tcl`, `scripts/abstract_keepout.py` |
| Liberty, SS and FF (committed under `views/`) | `views/l2s_ss.lib`, `views/l2s_ff.lib` | `flow/views.tcl`, one session a corner |
| SPEF | `views/l2s.spef` | `flow/views.tcl` |
| SDC, one self-contained file a mode | `views/l2s_func.sdc`, `views/l2s_shift.sdc` | `flow/resolve_sdc.tcl` |
| Cell-list script | `scripts/celllist.py` | run on integration's own Liberty install |

What each holds and how integration uses it is in the integration notes, hand-off section.

## Release 1.1

Release 1.1 is commit 1482f73. It recovers power and area at the outline, keep-out, port budgets, function and speed
of release 1.0. Its pins are not those of 1.0: the pins stage placed them again from the new netlist, and 2,471 of the
2,508 pins of the abstract moved, so integration had to re-place and re-route the top's connections to the block before
taking 1.1 in place of 1.0 (integration notes, section on taking release 1.1).
`make release` from a clean clone of it, with an empty build folder, rebuilt the layout and the views, and the
sign-off command with `--release` ended with SIGNOFF PASS (29 passed, record check 24 of 24 against
`runs/signoff.csv`); every own check and the model check passed (11 of 11 steps, run record 012, section 9).

| Figure | Release 1.0 (378e3f6) | Release 1.1 (1482f73) |
|---|---|---|
| Power at the workload, typical | 133.9 mW | 125.5 mW |
| Registers behind a clock gate | 51.2% (10,684 of 20,853, 32 gates) | 73.3% (15,287 of 20,853, 69 gates) |
| Hold buffers in the routed netlist | 19,548 | 1,915 |
| Standard cells without fill and taps | 89,994 | 70,756 |
| Setup, hold (all modes and corners) | +20.7 ps, +10.5 ps | +18.0 ps, +8.8 ps |
| Cells at synthesis | 58,285 | 56,660 |
| Utilization, core less keep-out | 52.0% | 50.0% |
| Static IR drop, VDD | 1.55% | 1.55% (10.8 mV) |
| Die area, keep-out, port budgets | as released | unchanged |
| Pins of the LEF abstract | as released | 2,471 of 2,508 moved, 1,169 of them between M5 and M7 |
| Throughput, hit latency, walk | 64/64/32 bytes, 6 cycles, 523 cycles | unchanged |

Closed for release 1.1: every check of the sign-off command and its release bars, the three release goals in the
sign-off configuration (power, setup, hold), the own checks for gated registers and hold buffers, the model check at
its 2 ps bound with the scan groups measured in shift, and `make model` (design review, section 3). Open: nothing on
the pending list. The views that changed (LEF, both Liberty models, netlist, SPEF, SDC, scan chain description, GDS)
are rebuilt by `make views`, and the LEF and Liberty copies under `views/` are committed with their rebuilt entries.

## Release 1.2

Release 1.2 adds configuration kind 5 (FILTER_OFF), which forces clear-all walks on a slice whose notice link loses
notices, as an ECO on the routed database of release 1.1 (interface document, section on configuration packets;
integration notes, sections on notice link faults and taking release 1.2). The frozen RTL, bench and flow stayed as
they were, so at its commit `make ECO=` builds and signs off release 1.1 from them. The change is a set of patches in
`eco/eco1/` (RTL, reference model, bench) that make applies to a copy under `build/eco1/src`, and the ECO is a
script stage on the release 1.1 database: the changed registers' fan-in cones come from the synthesis of the patched
copy by register name, the new register joins the nearest leaf of its configuration gate and the nearest scan chain,
and a second round repairs setup and hold on the routed block. Its sign-off configuration `signoff/l2s_eco1.toml`
has the locked limits, a [frozen] table and the ECO's goals.

The ECO's hold round aims at 8 ps plus a guard for the gap between the flow's extraction and sign-off's. The first
whole run (commit f5a6b0a, guard 2.5 ps as in release 1.1) passed the sign-off command but not the own hold
correlation check: sign-off read one register's hold 2.66 ps below the flow's. Commit 5bd3b84 raises the ECO's guard
to 3.5 ps from a measurement of the largest gap near hold (3.02 ps on the release 1.1 layout; run record 013, section
10), and the hold round then adds 8 hold buffers. The whole sign-off run with `--record` of commit 5bd3b84 (commit
5f6ad69 records it in `runs/signoff.csv`) gave SIGNOFF PASS (30 passed) with the goals below, and every own check
passed (10 of 10, hold correlation 3.07 ps against the 3.5 ps guard), against release 1.1's run of commit 894b841
(run record 013, section 11).

| Figure | Release 1.1 (1482f73) | Release 1.2 (5bd3b84) |
|---|---|---|
| Setup, hold (all modes and corners) | +18.0 ps, +8.8 ps | +17.4 ps, +10.2 ps |
| Power at the workload, typical | 125.5 mW | 124.5 mW (the workload run now has walks with the bit set) |
| Cells added, removed, resized, moved | | 123, 13, 0, 0 (goal: at most 300 added) |
| Standard cells without fill and taps | 70,756 | 70,866 |
| Hold buffers | 1,915 | 1,923 |
| Registers behind a clock gate | 15,287 of 20,853 | 15,288 of 20,854 |
| Mutants caught | 26 of 30, 20 of 20 | 28 of 30, 20 of 20 (patched RTL and bench) |
| Bench walk figure | 523 cycles | 524 cycles |
| Outline, pins, pin order, port budgets, LEF | as released | unchanged (frozen and rebuilt checks) |
| Scan chains | 1253 to 1254 flops | chain 7 one flop longer (1255) |

`make release` of commit 5f6ad69 from a clean clone with an empty build folder rebuilt the release 1.1 layout (its
DEF equal to the working build's), sign-off's parasitics of it, the ECO and the views (equal to the committed
copies), and gave SIGNOFF PASS under `--release` (31 passed, frozen 7 of 7, record 24 of 24) in 90 minutes; every own
check and the model check passed (12 of 12 steps, hold correlation 3.07 ps, 129 minutes in all; run record 013,
section 11). An earlier release run of commit a94733b (2.5 ps guard) had failed the hold correlation check.

Integration takes the ECO's Liberty models (`views/eco1/`), netlist, SPEF, SDC, scan chain description and GDS, keeps
the LEF of release 1.1, and gets the new configuration kind (integration notes, section on taking release 1.2).

## Release 1.3

Release 1.3 is the base of the next tape-out. The RTL takes in FILTER_OFF of release 1.2 (commit 660e01e: the
release 1.1 RTL with the release 1.2 patch applied exactly, the reference model and the locked release 1.2 bench), and
the flow builds the layout anew at the outline, pins, pin order, keep-out, macro placement, power grid, 17 scan chains
and clock structure of release 1.2, with spare cells in the base layers so that later functional changes can be made
on metal alone. The ECO folder of release 1.2 left the head with the fold; release 1.2 stays buildable from its
commit. Changes of the flow:

- Pins are fixed from `flow/pin_table.tsv`, generated once from the release 1.2 abstract (`scripts/pin_table.py`),
  so the rebuilt abstract equals `views/l2s.lef` byte for byte.
- Stage `3_1_spares` places 58 groups of 19 spare cells (1,102 cells, 1.5% of the standard cells) with their own tie
  cells after global placement, denser around the control units and beside the one-cycle drivers (specification,
  section on spare cells). The flow and every scan and gate check tell an unused spare from a functional cell by its
  connections. Own check `make spares` and the spare cell list view `views/l2s_spares.txt` are new.
- The closing repair swaps a clock gate that misses setup on its enable, and the kept port buffer on that enable, to
  the SLVT cell of its size, and delays the gate's clock by one buffer if it still misses.
- The hold guard is 5.1 ps, from a net-by-net trace of the gap between the flow's extraction and sign-off's (run
  record 014, section 5), and the hold correlation check runs in `make signoff`.

The whole sign-off run with `--record` from a clean clone of commit 9190788 with an empty build folder gave SIGNOFF
PASS (29 passed) in 96 minutes, and every own check passed (11 of 11, spares 0 faults, hold correlation 4.59 ps
against the 5.1 ps guard); commit 7efc769 records it (run record 014, section 6). `make release` of commit 7efc769, in a clean clone on the record run's build folder (built from empty by that run; nothing was rebuilt but the views' own files), gave SIGNOFF PASS under `--release` (30 passed, record 24 of 24) and every own check and the model check passed (13 of 13, 90 minutes; run record 014, section 9). The figures
against release 1.2's whole run are listed below.

| Figure | Release 1.2 (5bd3b84) | Release 1.3 (9190788) |
|---|---|---|
| Setup, hold (all modes and corners) | +17.4 ps, +10.2 ps | +17.8 ps, +10.5 ps |
| Power at the workload, typical | 124.5 mW | 124.5 mW |
| Standard cells without fill and taps | 70,866 | 72,937 (1,102 unused spares) |
| Utilization, core less keep-out | 50.0% | 50.2% (50.1% without spares) |
| Hold buffers | 1,923 | 2,246 (hold guard 5.1 ps against 3.5 ps) |
| SLVT share | 3.2% | 9.4% |
| Registers behind a clock gate | 15,288 of 20,854 | 15,288 of 20,854 |
| Mutants caught | 28 of 30, 20 of 20 (patched RTL) | 28 of 30, 20 of 20 (folded RTL) |
| Outline, pins, pin order, keep-out, LEF | as released in 1.1 | unchanged (the same LEF file, rebuilt check) |
| Scan chains | 17, chain 7 of 1,255 flops | 17 chains, 20,854 flops, spares off the chains |
| Function at the ports | FILTER_OFF by ECO | the same, from the RTL |

Integration keeps the LEF, takes the new Liberty models, netlist, SPEF, SDC, scan chain description and GDS, and the
spare cell list; the function at the ports is that of release 1.2 (integration notes, sections on taking release 1.3
and on metal-only changes).

## Release 1.4

Release 1.4 changes the outbound channel choice of the north port and nothing else at the ports. With messages
waiting on all three outbound channels, the choice of release 1.3 stopped channels when the fabric raised the
readies in turn (alternating pairs, one channel a cycle, one cycle in four out of phase), since it chose from the
readies of two cycles before and withdrew a message as soon as another channel had been ready. The mended choice
(commit 3247bf2) marks a channel active while its ready was high in the current cycle or one of the three before,
holds the presented channel until it is transferred or no longer active, and then takes the next by round robin,
active channels first. The property check `make formal` proves that a channel whose ready is high once in every four
cycles leaves the head within 14 cycles (10 and 11 for channels 1 and 2 with channel 0 closed), and it fails on the
release 1.3 module. The bench's backpressure run drives the three patterns and each channel closed in turn (commits
8583965 and 5f5ef08); on the release 1.3 RTL patterns A, B and C moved 0/100/0, 0/0/0 and 0/300/0 messages, on the
mended one 100/100/100, 66/67/67 and 150/150/150. The layout is built anew by the unchanged flow at the outline,
fixed pins, keep-out, macro placement, power grid and spare plan of release 1.3, and its abstract equals
`views/l2s.lef` byte for byte; the Liberty models are new (commit 89f0c54).

The whole sign-off run with `--record` from a clean clone of commit 14e1800 with an empty build folder gave SIGNOFF
PASS (29 passed) in 64 minutes, and every own check passed (11 of 11, spares 0 faults, hold correlation 3.98 ps
against the 5.1 ps guard); commit d07f4ae records it (run record 015, section 5). `make release` of commit d07f4ae, in a clean clone with an empty
build folder, rebuilt the layout (its DEF equal to the record run's byte for byte) and the views, gave SIGNOFF PASS
under `--release` (30 passed, record 24 of 24) in 81 minutes, and every own check and the model check passed (13 of
13, hold correlation 3.98 ps, 86 minutes in all; run record 015, section 8). The figures against
release 1.3's whole run are listed below.

| Figure | Release 1.3 (9190788) | Release 1.4 (14e1800) |
|---|---|---|
| Setup, hold (all modes and corners) | +17.8 ps, +10.5 ps | +18.2 ps, +12.4 ps |
| Power at the workload, typical | 124.5 mW | 124.7 mW |
| Cells at synthesis, registers | 56,676, 20,854 | 57,907, 20,860 |
| Standard cells without fill and taps | 72,937 (1,102 unused spares) | 74,550 (1,254 unused spares) |
| Spare groups | 58 | 66 (the greedy control cover follows the placement) |
| Utilization, core less keep-out | 50.2% | 50.4% (50.2% without spares) |
| Hold buffers | 2,246 | 1,735 |
| SLVT share | 9.4% | 6.0% |
| Mutants caught | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Outline, pins, pin order, keep-out, LEF | as released in 1.1 | unchanged (the same LEF file, rebuilt check) |
| Function at the ports | FILTER_OFF from the RTL | outbound channel choice mended |

Integration keeps the LEF and takes the new Liberty models, netlist, SPEF, SDC, scan chain description, GDS and spare
cell list; the base layers differ from release 1.3's (integration notes, section on taking release 1.4).

## Release 1.5

Release 1.5 changes the outbound channel choice of the north port and nothing else at the ports. Release 1.4 held a
presented channel only while its ready had come in the current cycle or one of the three before, so a channel whose
ready came once in five cycles or less often was withdrawn before its ready and, with the other readies high, could be
passed over for good: with ready[0] once in five cycles channel 0 moved nothing (case D), with ready[1] once in six
channel 1 moved nothing (case E), and channel 1 moved nothing at every gap from 5 to 64 cycles. The new choice (commit
71ffa5b) keeps a six-bit credit per channel, loaded at each ready, so that a channel stays active for the cycle of its
ready and the 63 after it; the hold and the round robin are unchanged. A channel whose ready comes once in N cycles, N
up to 64, now leaves within 193 cycles, whatever the other readies do. While one channel is that slow the other two
move about one message each in every N cycles, and a channel whose ready stays low holds the others back at most until
its window ends (the port is never more than 65 cycles without a transfer while an always-ready channel waits).
`make formal` proves the steps of the bound on the module in 24 s and fails on the release 1.4 module (commit
03717b1); the bench adds cases D and E and a sweep of one slow ready at gaps of 5 to 64 cycles for each channel
(commit 4f5f1b0), which fail on the release 1.4 RTL (D 0/80/80, E 67/0/67 messages, 58 of 66 sweep windows) and pass
on the new one. The layout is built anew by the unchanged flow at the outline, fixed pins, keep-out, macro placement,
power grid and spare plan of release 1.4, and its abstract equals `views/l2s.lef` byte for byte; the Liberty models
are new (commit b5658ba).

The whole sign-off run with `--record` from a clean clone of commit fead406 with an empty build folder gave SIGNOFF
PASS (29 passed) in 66 minutes, and every own check passed (11 of 11, spares 0 faults, hold correlation 4.19 ps against
the 5.1 ps guard); commit 7c81b52 records it (run record 016, section 5). `make release` of commit 7c81b52, in a clean clone with
an empty build folder, rebuilt the layout (its DEF equal to the record run's byte for byte) and the views, gave
SIGNOFF PASS under `--release` (30 passed, record 24 of 24) in 70 minutes, and every own check and the model check
passed (13 of 13, hold correlation 4.19 ps, model check within 3.7 ps, 83 minutes in all; run record 016, section 8). The figures against release
1.4's whole run are listed below.

| Figure | Release 1.4 (14e1800) | Release 1.5 (fead406) |
|---|---|---|
| Setup, hold (all modes and corners) | +18.2 ps, +12.4 ps | +19.1 ps, +10.6 ps |
| Power at the workload, typical | 124.7 mW | 124.4 mW |
| Cells at synthesis, registers | 57,907, 20,860 | 57,968, 20,872 |
| Standard cells without fill and taps | 74,550 (1,254 unused spares) | 75,451 (1,159 unused spares) |
| Spare groups | 66 | 61 (the greedy control cover follows the placement) |
| Utilization, core less keep-out | 50.4% (50.2% without spares) | 50.5% (50.3% without spares) |
| Hold buffers | 1,735 | 2,413 |
| SLVT share | 6.0% | 9.3% |
| Mutants caught | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Outline, pins, pin order, keep-out, LEF | as released in 1.1 | unchanged (the same LEF file, rebuilt check) |
| Function at the ports | outbound channel choice mended | window of the channel choice 64 cycles |

Integration keeps the LEF and takes the new Liberty models, netlist, SPEF, SDC, scan chain description, GDS and spare
cell list; the base layers differ from release 1.4's (integration notes, section on taking release 1.5).

## Release 1.6

Release 1.6 changes the outbound channel choice of the north port and nothing else at the ports. Release 1.5 held a
presented channel only while its ready had come in the current cycle or one of the 63 before, on all three channels, so
a channel 1 or 2 whose ready came less often was withdrawn just before its ready and, with the other readies high,
moved nothing: with ready[1] once in 65 cycles channel 1 moved no message (case F), and with ready[2] once in 65
cycles south WRITEs to home lines waited 141 to 843 cycles for their forward (case G). The fabric drains channels 1
and 2 without depending on any request (integration notes, section 2.1), so the new choice (commit d1c3206) treats them
as always active: a message presented on them is held until it is transferred and is never passed over as inactive.
Channel 0 keeps its 64-cycle window, so a channel 0 whose ready stays low still cannot stop channels 1 and 2. A head of
channel 1 or 2 now leaves within 1 + M0 + N1 + N2 cycles and a head of channel 0 within 1 + N0 + N1 + N2, where N0, N1
and N2 are the ready gaps and M0 the smaller of N0 and 64; at gaps of up to 64 that is release 1.5's 193 cycles. While a
channel 1 or 2 is slow, the other two move about one message each in every N cycles, and a ready of channel 1 or 2
that never comes back stops the port, which the fabric contract rules out. `make formal` proves the steps of the bound
with the readies of channels 1 and 2 free in about 15 s and fails on the release 1.5 module (commit ca81c1c); the
bench adds cases F and G, a sweep of gaps of 65 to 200 cycles on channels 1 and 2, a check that a presented channel 1
or 2 message is never withdrawn, and held patterns of channels 1 and 2 in place of their closed patterns (commit
28344c8), which fail on the release 1.5 RTL (120 errors) and pass on the new one. The layout is built anew by the
unchanged flow at the outline, fixed pins, keep-out, macro placement, power grid and spare plan of release 1.5, and its
abstract equals `views/l2s.lef` byte for byte; the Liberty models are new (commit ea453f0).

The whole sign-off run with `--record` from a clean clone of commit 28344c8 with an empty build folder gave SIGNOFF
PASS (29 passed) in 74 minutes, and every own check passed (11 of 11, spares 0 faults, hold correlation 4.12 ps
against the 5.1 ps guard); commit 8ffff63 records it (run record 017, section 5). `make release` of commit 8ffff63, in a
clean clone with an empty build folder, rebuilt the layout (its DEF equal to the record run's byte for byte) and the
views, gave SIGNOFF PASS under `--release` (30 passed, record 24 of 24) in 79 minutes, and every own check and the
model check passed (13 of 13, hold correlation 4.12 ps, model check within 1.1 ps, 84 minutes in all; run record 017,
section 8). The figures
against release 1.5's whole run are listed below.

| Figure | Release 1.5 (fead406) | Release 1.6 (28344c8) |
|---|---|---|
| Setup, hold (all modes and corners) | +19.1 ps, +10.6 ps | +19.0 ps, +11.3 ps |
| Power at the workload, typical | 124.4 mW | 125.3 mW |
| Cells at synthesis, registers | 57,968, 20,872 | 57,243, 20,858 |
| Standard cells without fill and taps | 75,451 (1,159 unused spares) | 72,774 (1,178 unused spares) |
| Spare groups | 61 | 62 (the greedy control cover follows the placement) |
| Utilization, core less keep-out | 50.5% (50.3% without spares) | 50.2% (50.1% without spares) |
| Hold buffers | 2,413 | 2,025 |
| SLVT share | 9.3% | 5.6% |
| Mutants caught | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Outline, pins, pin order, keep-out, LEF | as released in 1.1 | unchanged (the same LEF file, rebuilt check) |
| Function at the ports | window of the channel choice 64 cycles | channels 1 and 2 held until transferred |

Integration keeps the LEF and takes the new Liberty models, netlist, SPEF, SDC, scan chain description, GDS and spare
cell list; the base layers differ from release 1.5's (integration notes, section on taking release 1.6).

## Use

- Test command (CI): `make ci` (unit tests of the scripts, the function checks of the sign-off command, the property
  check of the outbound channel choice, the queue depth testbench, placement, equivalence of the placed netlist, the early sign-off run, the
  floorplan and scan check and the reset check)
- Flow: `make place`, `make finish` (GDS), `make views` (hand-off views), `make model-check`, `make clock-report`,
  `make picture`; `make model` runs the protocol models (about 40 minutes). `make ECO=NAME` builds a functional ECO
  of folder `eco/NAME` on the released database (`eco/eco.mk`); none is in work. `make formal` runs the property check
  of the outbound channel choice (`formal/run.sh`, 13 tasks in about 15 s, which with `--expect-fail FILE` must see a
  faulty module fail). `make queues` runs the queue depth testbench (`tb/l2s_queue_tb.sv`) on `$(RTL_FILELIST)`.
- `make signoff` builds the layout and the views, runs the whole sign-off with `--record` and the project's own
  checks (worst paths of each mode and corner, scan shift through every chain, cells outside the restricted list,
  utilization, SLVT share, keep-out cells and metal, bump feed points, registers behind a clock gate, hold buffers by
  the pin class they feed, spare cells, hold correlation of the flow's and sign-off's extraction, reset four-state
  check) and fails if any failed. `make power-table` groups the power check's per-instance report by register and
  buffer kind. `make release` refuses a checkout with changes, then builds the same from it, runs the sign-off command
  with `--release` (which compares the figures with `runs/signoff.csv`), the own checks and the model check.
- Releases: 1.0 is commit 378e3f6, 1.1 commit 1482f73, 1.2 commit b9c8ce7 (ECO configuration `signoff/l2s_eco1.toml`
  at that commit), 1.3 commit 7efc769, 1.4 commit d07f4ae, 1.5 commit 7c81b52, 1.6 commit 8ffff63; each builds with `make release` on its own commit.
- Scripts that the release 1.6 layout does not run stay in the tree outside the build and CI: the ECO rounds under
  `eco/` (patch and hold rounds, run as `eco/eco1` for release 1.2 at commit b9c8ce7, and not run since their move to
  `eco/` in commit 660e01e), and the spare trial `scripts/spare_trial.tcl` (run with `make inspect` on the release
  1.3 layout of commit a56f1e9, as the specification's spare section gives it).
- Required tools: the installed `signoff` command (sign-off), and the synthesis, place-and-route, simulation and
  equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD and OpenSTA, KLayout, rumur and
  Python 3 with pytest.
- Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst` (with the hand-off section),
  `doc/design_review.rst`, `doc/model_checking.rst`, `doc/verification.rst`. Run records: `runs/`.

## Status

Closed: every check of the sign-off command on the release 1.6 layout (whole run of commit 28344c8 from an empty
build folder), with its goals (setup, hold, power); every own check of `make signoff`, the spares and hold
correlation checks included; the outbound channel choice with channels 1 and 2 held until transferred at any ready
gap and channel 0 at gaps of up to 64 cycles, with the steps of its bound proven by `make formal` and its slow-ready
cases in the bench; the queue depths at the ports (queued bursts on channels 0 and 2, the 11 ACK places and the
DONE place, run record 018); review findings S1 to S5, T1 and K1 (design review, section 5), and those of the earlier releases.
`make model` was not run for releases 1.3 to 1.6, because the protocol models have not changed since they passed in
release 1.2 (they model the outbound channels as queues, not the port's choice). The pending list is empty.

Open and known limits: while one outbound channel's ready comes once in N cycles, the other two channels move about
one message each in every N cycles, since each of the slow channel's messages keeps the port until its ready comes
(interface, section 3.2); the choice does not learn the period of a ready. A ready of channel 1 or 2 that never comes
back stops the port, which the fabric contract rules out (integration notes, section 2.1). The bounds are summed from
the proven steps, not proven as one property. The bench's outbound limits rest on its own 8-cycle pipeline margin and
do not check a withdrawal of channel 0 while it is active, the bound before channel 0's first ready after a reset, or
a ready of channel 1 or 2 low for much longer than 300 cycles (verification document, limits). The
5.1 ps hold guard covers the largest measured gap (4.59 ps on the release 1.3 layout, 4.12 ps on release 1.6's), and
the gap lies in the two extraction engines, which no flow setting moved (run record 014, section 5). The base layers
of release 1.6 differ from release 1.5's, so a chip that has taken 1.5's base layers needs new masks for 1.6. The
property check covers the module `l2s_fab_out` alone. The queue depth cases stand in a testbench of their own, outside
the locked sign-off bench, so they take no part in the coverage and mutant figures, and they run one seed. The sign-off bench runs FILL_ENTRIES = 1 only; by hand at 3 in the
simulator the backpressure run passes on the release 1.6 RTL, and same_line fails, as on the RTL of releases 1.3 to
1.5, at a case of the reference model (verification document, limits).
Under the simulator the reset_core run fails on a race of the bench that Verilator
does not show. The spare trial timed FILTER_OFF only; the other three late changes are mapped but not timed, and the
[frozen] keys that prove a metal-only change have not yet been run on one. The bench judges the freeze-acknowledge
window of a walk at the ports only, the random runs judge hit or miss only where the port history decides it, and
mutants 13 and 29 survive for the reasons given in the verification document. A single input pin of the timing models
can read up to 6.9 ps better in hold than flat timing on release 1.1 (integration notes, hand-off section). The SRAM
views are typical only. The bump map is an assumption until chip integration confirms it.
