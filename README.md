# Mouhoun-ARW

Mouhoun-ARW is the inbound IPsec ESP anti-replay engine of one 400 Gb/s NIC
port, in ASAP7 at 893 MHz. It infers the 64-bit extended sequence number of
each packet, tests it against a 256-packet window of its security association,
returns a verdict 11 cycles after the descriptor is presented, and records the
number once the decryptor reports a good ICV. It serves 1,024 associations at
one check and one commit per cycle over four queue groups. The design is one
hardened partition, `arw_partition`, placed four times around the spine of the
top level, `mouhoun_arw`, which holds the association table, the crossbars and
the merge.

![routed top](doc/images/mouhoun_arw_route.png)

The routed top of run r21 after its ECO, as the flow's final report draws it:
the four partitions around the spine, the association banks in the middle of
it, the AXI pins on the north edge, the descriptor and verdict pins on the
west edge and the ICV pins on the east.

## Targets

The partition's figures are from r10 (signed off on the RTL before the
repairs below), except the rows marked r23 (the partition's sign-off on the
present RTL, SIGNOFF PASS); the top's from r21, built and signed off at
commit f7695c2, with the own checks run on the same layout
(`runs/r21_top_rebuild.rst`), except the rows marked r22: sign-off's timing
checks run alone on r22's final top, built at commit a589758
(`runs/r22_top_clock_rebuild.rst`).
Figures that rest on the SRAMs' abstract, typical-only models are estimates.

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power, both levels' drops added | 3% | VDD 1.25%, VSS 1.51%, the top's drop at the partitions' supply pins plus the partition's own (top cells alone 0.89% and 1.12%), at 1.25 x the virus run's 97.5 mW at the top with each partition at its own 16.1 mW (`make ir-map`); SRAM power is an estimate, about 2.5 mW a window bank and 3.3 mW an association bank, above the specification's 1.2 and 2.0 mW, so the drop is pessimistic | r21, r10 |
| setup and hold in every mode, by sign-off (partitions by their views) | met | partition met (+11.1 ps setup, +3.0 ps hold, r23); top: setup -5.2 ps at SS on 2 endpoints (missed), hold met (+3.0 ps), by sign-off's timing checks run alone (r21, whole sign-off: -14.1 ps on 12) | r23, r22 |
| setup and hold across both levels, flat (`make flat-timing`) | met | setup -19.1 ps at SS on 12 endpoints, hold -21.7 ps at the west ports (missed) | r21 |
| slew at 320 ps, clock-pin slew at 60 ps (TT) | met | met: no pin over either limit, by sign-off's timing checks run alone (r21: 11 data pins and 21 clock pins over) | r22 |
| port skew, SS | 56 ps | 64.8 ps, 1 of 743 port registers over (missed), by sign-off's timing checks run alone (r21: 62.0 ps, 5 over) | r22 |
| clock skew between levels, SS | 56 ps | south copies 71.5 ps before the top's registers, north 31.8 ps (missed) | r21 |
| idle power / sustained line-rate power (standard cells) | 15% | 12.4%: idle 2.81 mW (clock network 1.19 mW), line rate 22.58 mW, power virus 42.11 mW, both levels' standard cells from gate-level runs on the final netlists with parasitics at TT (`make power-table`); SRAM banks 12.2, 50.7 and 50.7 mW by their Liberty views alone (2.5 mW for each clocked bank, 0.13 mW of leakage for each gated one), an estimate | r21 |
| SLVT share of instances | 25% at most | 0% SLVT, 15.7% LVT of 139,643 instances (`make vt-mix`) | r21 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r21 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000 (bank_thrash, nine SAs of one association bank: 346 checks) | r21; bench at this commit |
| mutants caught, partition (bars 26 of 30, 14 of 20) | 85%, 70% | 28 of 30, 19 of 20 (the partition's sign-off of r23, bench of commit 278e9bc) | RTL |
| mutants caught, top | 85%, 70% | 23 of 30 (missed), 19 of 20 (`--only mutants` at commit 8145a1e, the same seven survivors as r21) | RTL |
| coverage, lines and branches | 90% | partition 99.8%, 99.4% (r10); top 99.9%, 99.5% (`--only coverage` at commit 8145a1e) | r10, RTL |
| die area (outline at RTL freeze) | partition 12,100 um2, top 86,800 um2 | 12,067 um2, 86,784 um2 | r10, r21 |
| utilization | estimate | partition 55.2% (plan 53%), top 69.3% with partitions and banks | r10, r21 |
| cells (specification: partition 22,616, top about 31,000) | estimate | 22,616 and 30,513 synthesized | r10, r21 |
| routing, DRC, LVS | clean | clean at both levels | r10, r21 |

## Status

Closed: specification, interface, protocol models, RTL at full size, the
self-checking bench (thirteen runs, all passing, the power virus measuring
what it toggles), constraints by mode, scan insertion, the reset simulation,
and the partition from synthesis to a routed, ECO-fixed layout with
`SIGNOFF PASS` on the present RTL (r23).

The RTL carries four repairs: `desc<g>_ready` falls from the first reset
stage, so no descriptor is taken at the edge at which its skid stage is
reset; drop events carry their check's generation and count only on an
entry of it; the merge takes an ESN-off entry's T modulo 2^32; and the
pending table issues the oldest passed commit first, while the merge takes
a waiting drop after at most three commits, so that a passed commit waits a
bounded number of merge operations and 256 SA commands cannot bring the
generation back under it. Each has a bench case that fails on the earlier
RTL.

Open: run r23 (`runs/r23_rebuild.rst`) rebuilds both levels on this RTL. The
partition is routed, ECO-fixed and signed off on it: `signoff run
signoff/arw_partition.toml --record` at commit e10fc7c ends SIGNOFF PASS (28
checks passed; its figures written to `runs/signoff.csv`, so `record` was
not judged in that run). The top is routed clean (nine passes). Its first
ECO left 96 hold misses of up to -25.5 ps at FF, which clock repeaters in
the ECO had made, so the ECO runs again without them; its sign-off and the
own checks are still to run. The top's figures of the table are therefore
those of r22 and r21, laid out on the earlier RTL. On r22 (commit a589758)
the top's whole sign-off, at commit 9bf6b65, ended SIGNOFF OPEN with 26
checks passed and open only on pending rows: setup -5.2 ps on 2 endpoints,
the port window (64.8 ps on one register), the top's mutants (23 of 30) and
the record row. `signoff/pending` lists each open item with its figure.
`doc/integration.rst` still gives r21's hand-off figures (insertion table,
mean register arrival 642.7 ps at SS, where r22's sign-off read 694.7 ps).

## Use

    make ci          # the test command: sign-off's bench, mutants and coverage at both levels, the bench's cases, partition placement with its checks, early sign-off, floorplan check, reset simulation
    make abstract-partition   # the partition to its routed, ECO-fixed layout and timing views
    make eco-top     # the top to its routed layout, final report and ECO (about 4 hours)
    make signoff     # both levels to GDS, sign-off of each, then the project's own checks (hours)
    make handoff     # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs of both levels, with a manifest
    make model       # protocol models in rumur (outside CI)

The project's own checks are `make reset-sim`, `shift-sim`, `vt-mix`,
`utilization`, `flat-timing`, `power-table` and `ir-map`; each also runs
once on a bad input from `tests/cases/` and must fail there.

The project needs the `signoff` command, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs
the Debian packages that the flow adds to these. The top's detailed routing
needs about 23 GB and runs on 14 threads.

## Documents

- `doc/specification.rst`: the specification, with clocking and budgets
- `doc/interface.rst`: ports, fields, verdict codes, registers and resets
- `doc/microarchitecture.rst`: partition-to-top interface and cycle schedule
- `doc/physical.rst`: floorplan, power grid and IR drop, clocking, budgets
- `doc/integration.rst`: hand-off files, clocks, resets, port budgets, power and test
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_models.rst`: the rumur models
- `runs/`: the table of runs and their records
