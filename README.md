# Icefield-L2S slice (`l2s`)

One replica-versioned L2 slice of a multi-chiplet GPU: 64 KB in 256 sets of four ways, replicas tagged with an epoch
version and invalidated at each kernel boundary by a walker that probes a frozen Bloom filter of the epoch's remote
write notices. ASAP7, 937.5 ps core clock, 14 SRAM macros, restricted cell list. **Not signed off**: see
`signoff/pending`.

![Routed layout](doc/images/l2s_layout.png)

Routed layout of the RTL of commit 8bcbe29 (run record 008), 342 x 228 um.

## Targets and measured results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Read bytes per cycle | >= 64 | 64 | bench workload, commit 6705486 |
| Write bytes per cycle | >= 64 | 64 | bench workload, commit 6705486 |
| Partial-write bytes per cycle | >= 32 | 32 | bench workload, commit 6705486 |
| Hit latency | <= 7 cycles | 5 | bench workload, commit 6705486 |
| Unloaded walk | <= 530 cycles | 523 | bench workload, commit 6705486 |
| Bench runs passing | 11 of 11 | 6 of 11 (open) | bench, commit 6705486 |
| Setup and hold, func and shift, SS and FF | >= 0 | met (36 of 36 items), setup +32.4 ps SS, hold +4.9 ps FF | sign-off slack on run 008 layout, RTL 05:35 |
| Cells at synthesis | about 50,000 | 58,519 (FILL_ENTRIES = 1) | run 007, commit 8f14d8d |
| Utilization, core less keep-out | 52% | 51.8% placed | run 004 |
| SLVT share | <= 32% | 7.5% placed | run 005 |
| LVS, crossings, structure, grid, placement, macros, electrical | pass | pass | sign-off on run 008 layout |
| DRC, routing, IR drop, power | pass | not yet run | |

## Use

- Test command (CI): `make ci`
- Flow: `make place`, `make finish` (GDS), `make views`; `make model` runs the protocol models; `make signoff` runs the
  whole sign-off (`signoff run signoff/l2s.toml`) and the project's own checks.
- Required tools: the installed `signoff` command (sign-off), synthesis, place-and-route, simulation and equivalence
  tools as listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, rumur, Python 3 with pytest.
- Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`,
  `doc/model_checking.rst`. Run records: `runs/`.

## Status

Closed: full-size RTL, flow to GDS, timing at both corners in both modes on the run 008 layout, equivalence of the
placed netlist with the RTL, reset four-state check, scan shift through 17 chains (placed netlist), protocol message
model configurations listed in the model-checking document.
Open: five bench runs (same_line, boundary, backpressure, config, protocol), the clear-all freeze fault found by the
message model, a whole sign-off run on a layout of the current RTL, coverage, mutants, power and IR, DRC, RTL freeze.
