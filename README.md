# Icefield-L2S slice (`l2s`)

One replica-versioned L2 slice of a multi-chiplet GPU: 64 KB in 256 sets of four ways, replicas tagged with an epoch
version and invalidated at each kernel boundary by a walker that probes a frozen Bloom filter of the epoch's remote
write notices. ASAP7, 937.5 ps core clock, 14 SRAM macros, restricted cell list.
Signed off: `signoff run` ends with SIGNOFF PASS on the layout of commit a31a5d5.

![Routed layout](doc/images/l2s_layout.png)

Routed layout of commit a31a5d5 (RTL of commit 1b64e85), 347.4 x 231.6 um (`make picture`, reduced to 1,000 pixels wide).

## Targets and measured results

Unless noted, figures come from the whole sign-off run (`make signoff`, with `--record`) on the layout of commit
a31a5d5 (RTL of commit 1b64e85), recorded in run record 010 and `runs/signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read, write, partial-write bytes per cycle | >= 64, 64, 32 | 64, 64, 32 | goals check |
| Hit latency (acceptance to response) | <= 7 cycles | 5 | goals check |
| Unloaded walk | <= 530 cycles | 523 | goals check |
| Bench runs | all pass | 11 of 11 (RTL, synthesized and final netlists) | bench, gatesim checks |
| Line and branch coverage | >= 90% | 100%, 99.2% | coverage check |
| Mutants caught | >= 85% | 86.7% (26 of 30), control logic 100% | mutants check |
| Setup at 937.5 ps, func and shift, all corners | >= 0 | +40.2 ps | slack check (36 of 36) |
| Hold, func and shift, all corners | >= 0 | +4.9 ps | slack check |
| Cells at synthesis | about 50,000, at most 100,000 | 58,488 (FILL_ENTRIES = 1) | size check |
| Utilization, core less keep-out | 52% | 51.6% | own check, `make signoff` |
| Die | 1.5:1 at 52% | 347.4 x 231.6 um, 80,458 um2 | run record 010 |
| SLVT share of cells | <= 32% | 7.0% | own check |
| Cells outside the restricted list | 0 | 0 | own check |
| Keep-out: cells, M1 to M5 metal | none | 0, 0 | own check |
| Static IR drop per rail | <= 2% | 1.55% (10.9 mV) | ir check, bumps of the integration notes |
| Power (workload, typical) | reported | 134.2 mW | power check |
| DRC, LVS, routing, crossings, clocks, SDC, exceptions | pass | pass | sign-off checks |
| Scan shift through 17 chains | pass | pass, 20,852 flops | own check |
| Equivalence, netlist and RTL | pass | pass | equiv check |
| Clock insertion and skew, all sinks | reported | clk_core 371 to 409 ps, skew 37.7 ps at SS | `make clock-report`, run record 010 |
| Protocol models | expected results | all 24 configurations as expected | `make model`, Protocol model checking |

## RTL freeze

The RTL is frozen at commit c0f3dac. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit. One such change followed: commit 1b64e85 holds EPOCH until the closing clear of the last walk
is done, because the bench case for review finding L4 failed.

The outline follows from 52% utilization (cells, taps and macros over the core less the keep-out, 1.5:1) of the
routed design of the frozen RTL: 347.4 x 231.6 um, 80,458 um2, with a keep-out of 69.5 x 57.9 um in the north-east
corner (specification, section on the outline; run record 010).

## Use

- Test command (CI): `make ci`
- Flow: `make place`, `make finish` (GDS), `make views`, `make clock-report`, `make picture`; `make model` runs the
  protocol models (about 17 minutes); `make signoff` runs the whole sign-off with `--record` and the project's own
  checks (scan shift through every chain, cells outside the restricted list, utilization, SLVT share, keep-out cells
  and metal, bump feed points, reset four-state check) and fails if any failed.
- Required tools: the installed `signoff` command (sign-off), and the synthesis, place-and-route, simulation and
  equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD, KLayout, rumur and Python 3 with
  pytest.
- Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`,
  `doc/model_checking.rst`, `doc/verification.rst`. Run records: `runs/`.

## Status

Closed: every check of the sign-off command (28 passed, the rest not applicable) and every own check of
`make signoff` on the layout of commit a31a5d5; the bench with the cases of commits 78aeaf9 and 5a4d8fd; both protocol
models; RTL freeze and the outline.

Open and known limits: the pending list is empty. The bench judges the freeze-acknowledge window of a walk at the
ports only, the random runs do not judge hit or miss, no case is aimed at the single fill staging entry, and four
mutants survive for the reasons given in the verification document. The mutant check of the signed-off run may have
read the same_line cases of commit 5a4d8fd, which were written during it; they pass in runs of their own. The bump map
is an assumption until chip integration confirms it. `make model` takes about 17 minutes.
