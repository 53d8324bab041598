# Icefield-L2S slice (`l2s`)

One replica-versioned L2 slice of a multi-chiplet GPU: 64 KB in 256 sets of four ways, replicas tagged with an epoch
version and invalidated at each kernel boundary by a walker that probes a frozen Bloom filter of the epoch's remote
write notices. ASAP7, 937.5 ps core clock, 14 SRAM macros, restricted cell list.
Release 1.2 (configuration kind 5, FILTER_OFF) is an ECO on the routed database of release 1.1: the whole sign-off
run of its configuration `signoff/l2s_eco1.toml` with `--record` (commit 5bd3b84, run record 013, section 11) ends
with SIGNOFF PASS, 30 passed, and every own check of `make signoff` passes, the hold correlation check included; the
pending list is empty. `make release` of commit 5f6ad69 from a clean clone with an empty build folder gives SIGNOFF
PASS under `--release` (31 passed, record 24 of 24), and every own check and the model check pass. Release 1.1
(commit 1482f73) and release 1.0 (commit 378e3f6) stay signed off and buildable from their commits.

![Routed layout](doc/images/l2s_layout.png)

Routed layout of release 1.2 (ECO layout of commit 5bd3b84 on the release 1.1 layout), 347.4 x 231.6 um (the flow's
picture script on `build/eco1/l2s/6_final.def`, reduced to 1,000 pixels wide).

## Targets and measured results

Unless noted, figures come from the whole sign-off run `make signoff` (with `--record`) from a clean checkout of
commit 5bd3b84, the release 1.2 ECO configuration with the 3.5 ps hold guard, recorded in run record 013 (sections
10 and 11) and `runs/signoff.csv` (commit 5f6ad69). The SRAM macros
have typical-only timing views, so every figure that involves them is an estimate: the timing rows (the worst paths
through a macro are given in run record 013, section 7), power and the IR drop, which rests on that power.

| Target | Specification or release 1.1 | Measured | Source |
|---|---|---|---|
| Read, write, partial-write bytes per cycle | >= 64, 64, 32 | 64, 64, 32 | goals check |
| Hit latency (acceptance to response) | <= 7 cycles | 5 | goals check |
| Unloaded walk, also with the filter-off bit set | <= 530 cycles | 524 | goals check |
| Die area | <= 80,460 um2 | 80,458 um2 (347.4 x 231.6 um) | goals check |
| Bench runs | all pass | 12 of 12 (RTL, synthesized and final netlists) | bench, gatesim checks |
| Line and branch coverage | >= 90% | 100%, 99.2% | coverage check |
| Mutants caught (patched RTL) | >= 85% | 93.3% (28 of 30), control logic 100% | mutants check |
| Setup at 937.5 ps, func and shift, all corners | >= 15 ps (release 1.2 goal) | +17.4 ps (estimate: macro paths +26.3 ps) | slack check (36 of 36), goals check |
| Hold, func and shift, all corners | >= 8 ps (release 1.2 goal) | +10.2 ps (estimate: macro paths +11.7 ps) | slack check, goals check |
| Power (workload, typical) | <= 130 mW (release 1.2 goal) | 124.5 mW, estimate | power check, goals check |
| Cells added by the ECO | <= 300 (release 1.2 goal) | 123 (13 removed, none resized or moved) | frozen check, goals check |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | pass (13 removed gates, 1 new register) | frozen check |
| Hold correlation guard of the ECO's hold round | sign-off within 3.5 ps of the flow within 18.5 ps of hold | 3.07 ps (676 ends) | own check `hold-correlation` |
| Registers behind a clock gate | >= 65% | 73.3% (15,288 of 20,854) | own check `gating-final` |
| Hold buffers in the routed netlist | <= 6,500 | 1,923 | own check `hold-final` |
| Cells at synthesis (patched RTL) | about 50,000, at most 100,000 | 56,676 (FILL_ENTRIES = 1) | size check |
| Utilization, core less keep-out | 52% at release 1.0, falls with recovered area | 50.0% | own check, `make signoff` |
| SLVT share of cells | <= 32% | 3.2% | own check |
| Cells outside the restricted list | 0 | 0 (fill and tap cells counted apart) | own check |
| Keep-out: cells, M1 to M5 metal | none | 0, 0 | own check |
| Static IR drop per rail | <= 2% | 1.55% (10.8 mV), estimate | ir check, bumps of the integration notes |
| DRC, LVS, routing, crossings, clocks, SDC, exceptions, electrical | pass | pass | sign-off checks |
| Hand-off views equal the committed copies | pass | pass (the release 1.1 LEF, the ECO's Liberty SS and FF) | rebuilt check |
| Timing models against flat timing | within 2 ps at each group's worst port | release 1.1: pass, +1.6 ps at most (run record 012); release 1.2: pass in the release run of 5f6ad69 (func 1.7 ps at most) | `make model-check` |
| Scan shift through 17 chains | pass | pass, 20,854 flops | own check |
| Equivalence, netlist and RTL | pass | pass | equiv check |
| Clock insertion and skew, registers | reported | release 1.2 (layout of 5bd3b84): clk_core registers 357.3 to 395.5 ps, skew 38.2 ps at SS (release 1.1: 38.3 ps) | `make clock-report`, run record 012 |
| Protocol models | expected results | all configurations as expected, FILTER_OFF included (42 minutes, models as committed in 0791a29, walks 234 s of its 300 s budget) | `make model`, Protocol model checking |

## RTL freeze

The RTL is frozen at commit c0f3dac. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit. Three such changes followed. Commit 1b64e85 holds EPOCH until the closing clear of the last
walk is done, because the bench case for review finding L4 failed. Commits 1380bc2 and ef2b024 end two starvations
at the tag slot, a configuration packet behind remote READs and a south request behind remote WRITEs, because the
bench cases for review findings A3 and A4 failed (design review, section 2). Release 1.1 puts every enable register
that neither drives nor captures a port behind a clock gate (commits 43a1bb9 to ea3f3da), with the per-instance power
report of release 1.0 as the reason, and changes no function.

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
| Throughput, hit latency, walk | 64/64/32 bytes, 5 cycles, 523 cycles | unchanged |

Closed for release 1.1: every check of the sign-off command and its release bars, the three release goals in the
sign-off configuration (power, setup, hold), the own checks for gated registers and hold buffers, the model check at
its 2 ps bound with the scan groups measured in shift, and `make model` (design review, section 3). Open: nothing on
the pending list. The views that changed (LEF, both Liberty models, netlist, SPEF, SDC, scan chain description, GDS)
are rebuilt by `make views`, and the LEF and Liberty copies under `views/` are committed with their rebuilt entries.

## Release 1.2

Release 1.2 adds configuration kind 5 (FILTER_OFF), which forces clear-all walks on a slice whose notice link loses
notices, as an ECO on the routed database of release 1.1 (interface document, section on configuration packets;
integration notes, sections on notice link faults and taking release 1.2). The frozen RTL, bench and flow stay as
they are, so `make ECO=` still builds and signs off release 1.1 from them. The change is a set of patches in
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

## Use

- Test command (CI): `make ci` (the flow and function checks of the release 1.1 design, and the design, bench and
  mutants checks of the ECO configuration)
- Every target builds the release 1.2 ECO by default (`ECO=eco1`, under `build/eco1/l2s`); `ECO=` builds release 1.1
  alone under `build/l2s`.
- Flow: `make place`, `make finish` (GDS), `make views` (hand-off views), `make model-check`, `make clock-report`,
  `make picture`; `make eco-sources` makes the patched copy; `make model` runs the protocol models (about 40 minutes).
- `make signoff` builds the release 1.1 layout, sign-off's parasitics of it, the ECO and the views, runs the ECO
  configuration's whole sign-off with `--record` and the project's own checks (worst paths of each mode and corner,
  scan shift through every chain, cells outside the restricted list, utilization, SLVT share, keep-out cells and
  metal, bump feed points, registers behind a clock gate, hold buffers by the pin class they feed, reset four-state
  check, hold correlation of the flow's and sign-off's extraction) and fails if any failed. `make power-table` groups
  the power check's per-instance report by register and buffer kind. `make release` refuses a checkout with changes,
  then builds the same from it, runs the sign-off command with `--release` (which compares the figures with
  `runs/signoff.csv`), the own checks and the model check.
- Required tools: the installed `signoff` command (sign-off), and the synthesis, place-and-route, simulation and
  equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD and OpenSTA, KLayout, rumur and
  Python 3 with pytest.
- Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst` (with the hand-off section),
  `doc/design_review.rst`, `doc/model_checking.rst`, `doc/verification.rst`. Run records: `runs/`.

## Status

Closed: every check of the sign-off command on the release 1.2 ECO layout (whole run of commit 5bd3b84), with its
goals (setup, hold, power, cells added) and the [frozen] table; every own check of `make signoff`, the hold
correlation check included; `make model` with the FILTER_OFF configurations; review findings E1 to E5 and J1 (design
review, section 4), and those of the earlier releases. The pending list is empty.

Open and known limits: the ECO's 3.5 ps hold guard rests on two measurements of one layout family, and the cause of
the largest gaps (all at data registers of channel 0's data path) in the two extractions was not traced (run record
013, section 12). Setup fell by 0.8 ps with the hold buffers, at the same endpoint, for a cause not traced. The
bench judges the freeze-acknowledge window of a walk at the ports only, the random runs judge hit or miss only where
the port history decides it, and mutants 13 and 29 survive for the reasons given in the verification document. A
single input pin of the timing models can read up to 6.9 ps better in hold than flat timing on release 1.1 (integration
notes, hand-off section). The SRAM views are typical only. The bump map is an assumption until chip integration
confirms it.
