# Icefield-L2S slice (`l2s`)

One replica-versioned L2 slice of a multi-chiplet GPU: 64 KB in 256 sets of four ways, replicas tagged with an epoch
version and invalidated at each kernel boundary by a walker that probes a frozen Bloom filter of the epoch's remote
write notices. ASAP7, 937.5 ps core clock, 14 SRAM macros, restricted cell list.
Signed off: release 1.1 (commit 1482f73) ends with SIGNOFF PASS under `--release` (`make release`, 29 passed, record
24 of 24), on the layout whose whole sign-off run with `--record` is recorded in run record 012. Release 1.0 (commit 378e3f6)
stays buildable from its commit.

![Routed layout](doc/images/l2s_layout.png)

Routed layout of release 1.1 (commit 1482f73, RTL of commit 6eb5ce2), 347.4 x 231.6 um (`make picture`, reduced
to 1,000 pixels wide).

## Targets and measured results

Unless noted, figures come from the whole sign-off run `make signoff` (with `--record`) from a clean checkout of
commit 894b841 (RTL of commit 6eb5ce2), recorded in run record 012 and `runs/signoff.csv`. The SRAM macros have
typical-only timing views, so every figure that involves them is an estimate: the timing rows (the worst paths through
a macro are given in run record 012, section 4), power and the IR drop, which rests on that power.

| Target | Specification or release 1.1 | Measured | Source |
|---|---|---|---|
| Read, write, partial-write bytes per cycle | >= 64, 64, 32 | 64, 64, 32 | goals check |
| Hit latency (acceptance to response) | <= 7 cycles | 5 | goals check |
| Unloaded walk | <= 530 cycles | 523 | goals check |
| Die area | <= 80,460 um2 | 80,458 um2 (347.4 x 231.6 um) | goals check |
| Bench runs | all pass | 12 of 12 (RTL, synthesized and final netlists) | bench, gatesim checks |
| Line and branch coverage | >= 90% | 100%, 99.2% | coverage check |
| Mutants caught | >= 85% | 86.7% (26 of 30), control logic 100% | mutants check |
| Setup at 937.5 ps, func and shift, all corners | >= 15 ps (release 1.1 goal) | +18.0 ps (estimate: macro paths +26.4 ps) | slack check (36 of 36), goals check |
| Hold, func and shift, all corners | >= 8 ps (release 1.1 goal) | +8.8 ps (estimate: macro paths +11.7 ps) | slack check, goals check |
| Power (workload, typical) | <= 130 mW (release 1.1 goal) | 125.5 mW, estimate | power check, goals check |
| Registers behind a clock gate | >= 65% | 73.3% (15,287 of 20,853) | own check `gating-final` |
| Hold buffers in the routed netlist | <= 6,500 | 1,915 | own check `hold-final` |
| Cells at synthesis | about 50,000, at most 100,000 | 56,660 (FILL_ENTRIES = 1) | size check |
| Utilization, core less keep-out | 52% at release 1.0, falls with recovered area | 50.0% | own check, `make signoff` |
| SLVT share of cells | <= 32% | 3.2% | own check |
| Cells outside the restricted list | 0 | 0 (fill and tap cells counted apart) | own check |
| Keep-out: cells, M1 to M5 metal | none | 0, 0 | own check |
| Static IR drop per rail | <= 2% | 1.55% (10.8 mV), estimate | ir check, bumps of the integration notes |
| DRC, LVS, routing, crossings, clocks, SDC, exceptions, electrical | pass | pass | sign-off checks |
| Hand-off views equal the committed copies | pass | pass (LEF, Liberty SS and FF) | rebuilt check |
| Timing models against flat timing | within 2 ps at each group's worst port | pass, +1.6 ps at most | `make model-check`, run record 012 |
| Scan shift through 17 chains | pass | pass, 20,853 flops | own check |
| Equivalence, netlist and RTL | pass | pass | equiv check |
| Clock insertion and skew, registers | reported | clk_core 357 to 396 ps, skew 38.3 ps at SS | `make clock-report`, run record 012 |
| Protocol models | expected results | all 33 configurations as expected | `make model`, Protocol model checking |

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

Release 1.1 is commit 1482f73. It recovers power and area at the outline, pins, keep-out, port budgets, function and
speed of release 1.0, so integration can take it in place of 1.0.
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
| Die area, keep-out, pins, port budgets | as released | unchanged |
| Throughput, hit latency, walk | 64/64/32 bytes, 5 cycles, 523 cycles | unchanged |

Closed for release 1.1: every check of the sign-off command and its release bars, the three release goals in the
sign-off configuration (power, setup, hold), the own checks for gated registers and hold buffers, the model check at
its 2 ps bound with the scan groups measured in shift, and `make model` (design review, section 3). Open: nothing on
the pending list. The views that changed (LEF, both Liberty models, netlist, SPEF, SDC, scan chain description, GDS)
are rebuilt by `make views`, and the LEF and Liberty copies under `views/` are committed with their rebuilt entries.

## Use

- Test command (CI): `make ci`
- Flow: `make place`, `make finish` (GDS), `make views` (hand-off views), `make model-check`, `make clock-report`,
  `make picture`; `make model` runs the protocol models (about 25 minutes).
- `make signoff` builds the layout and the views, runs the whole sign-off with `--record` and the project's own
  checks (worst paths of each mode and corner, scan shift through every chain, cells outside the restricted list,
  utilization, SLVT share, keep-out cells and metal, bump feed points, registers behind a clock gate, hold buffers by
  the pin class they feed, reset four-state check) and fails if any failed. `make power-table` groups the power
  check's per-instance report by register and buffer kind. `make release` refuses a checkout with changes, then builds the same from it, runs the sign-off command
  with `--release` (which compares the figures with `runs/signoff.csv`), the own checks and the model check.
- Required tools: the installed `signoff` command (sign-off), and the synthesis, place-and-route, simulation and
  equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD and OpenSTA, KLayout, rumur and
  Python 3 with pytest.
- Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst` (with the hand-off section),
  `doc/design_review.rst`, `doc/model_checking.rst`, `doc/verification.rst`. Run records: `runs/`.

## Status

Closed: every check of the sign-off command and every own check of `make signoff` on the layout of release 1.1; the
release run of commit 1482f73 with the model check; review findings A1 to A5 and C1 to C3 (design review, section 2) and
P1 to P3 and H1 to H3 (section 3); both protocol models.

Open and known limits: the pending list is empty. The bench judges the freeze-acknowledge window of a walk at the
ports only, the random runs judge hit or miss only where the port history decides it, the response queues' overflow
is judged at the ports, and four mutants survive for the reasons given in the verification document (two of them, 0
and 31, have directed cases that wait for a later release of the frozen testbench). A single input pin of the timing
models can read up to 6.9 ps better in hold than flat timing, because a Liberty pin holds its wire as one lumped
load (integration notes, hand-off section). The SRAM views are typical only. The bump map is an assumption until chip
integration confirms it.
