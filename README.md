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

The routed top of run r23 after its ECO, as the flow's final report draws it:
the four partitions around the spine, the association banks in the middle of
it, the AXI pins on the north edge, the descriptor and verdict pins on the
west edge and the ICV pins on the east.

## Targets

Figures are from run r23 (`runs/r23_rebuild.rst`), both levels built on the
present RTL: the partition signed off at commit e10fc7c (SIGNOFF PASS), the
top built at commit f28794f and run through its whole sign-off there, and
the project's own checks run on that layout. Rows marked r24
(`runs/r24_port_window.rst`, commit 3b12289) come from the top's ECO run
again with a port-window step, on r23's routed top, and a sign-off run of
its layout checks. Figures that rest on the SRAMs'
abstract, typical-only models are estimates.

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power, both levels' drops added | 3% | VDD 1.25%, VSS 1.51%: the top's drop at the partitions' supply pins plus the partition's own (top cells alone 0.99% and 1.21%), at 1.25 x the virus run's 97.4 mW at the top with each partition at its own 16.0 mW (`make ir-map`); SRAM power is an estimate, about 2.5 mW a window bank and 3.3 mW an association bank, above the specification's 1.2 and 2.0 mW, so the drop is pessimistic | r23 |
| setup and hold in every mode, by sign-off (partitions by their views) | met | met: partition setup +11.1 ps, hold +3.0 ps; top setup +7.7 ps at SS (partition 3's root gate enable), hold +6.2 ps at FF | r23, r24 |
| setup and hold across both levels, flat (`make flat-timing`) | met | setup -54.1 ps at SS on 40 endpoints, from the top's merge into `u_part1`'s descriptor inputs (missed); hold met, +11.5 ps at SS | r24 |
| slew at 320 ps, clock-pin slew at 60 ps (TT) | met | no pin over the slew or capacitance limit; clock-pin slew 86.7 ps at TT on `u_axi/u_regs/sa_cmd_data[15]`, the register that the port-window step moved (missed), 1 of 6,290 pins | r24 |
| port skew, SS | 56 ps | met: 39.8 ps at SS, 34.2 ps at TT, 32.8 ps at FF (r23: 77.8 ps at SS on `u_axi/u_regs/sa_cmd_data[15]`) | r24 |
| clock skew between levels, SS | 56 ps | met: `u_part3`'s registers 27.5 ps before the top's, the other copies within 8.0 ps | r24 |
| idle power / sustained line-rate power (standard cells) | 15% | 12.4%: idle 2.87 mW (clock network 1.26 mW), line rate 23.19 mW, power virus 41.96 mW, both levels' standard cells from gate-level runs on the final netlists with parasitics at TT (`make power-table`); SRAM banks 12.2, 50.7 and 50.7 mW by their Liberty views alone, an estimate | r23 |
| SLVT share of instances | 25% at most | 0% SLVT, 16.7% LVT of 139,888 instances (`make vt-mix`) | r24 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r23 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000; nine SAs of one association bank: 346 checks at the same numbers from a fresh start (bank_thrash), 296 to 409 with other numbers and traffic (`make rates`, at PENDING_ENTRIES 20: 187 to 421) | r23 |
| mutants caught, partition (bars 26 of 30, 14 of 20) | 85%, 70% | 28 of 30, 19 of 20 | r23 |
| mutants caught, top | 85%, 70% | 23 of 30 (missed), 19 of 20 | r23 |
| coverage, lines and branches | 90% | partition 99.8%, 99.4%; top 99.9%, 99.5% | r23 |
| die area (outline at RTL freeze) | partition 12,100 um2, top 86,800 um2 | 12,067 um2, 86,784 um2 | r23 |
| utilization | estimate | partition 55.4% (plan 53%), top 69.4% with partitions and banks (`make utilization`) | r23 |
| cells (specification: partition 22,616, top about 31,000) | estimate | 22,976 synthesized in the partition; 28,825 placed in the top, buffers and ties aside | r23 |
| routing, DRC, LVS | clean | clean at both levels | r23 |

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

Run r23 (`runs/r23_rebuild.rst`) builds both levels on this RTL. The
partition is routed, ECO-fixed and signed off: `signoff run
signoff/arw_partition.toml --record` at commit e10fc7c ends SIGNOFF PASS (28
checks passed; its figures written to `runs/signoff.csv`, so `record` was
not judged in that run). The top is routed clean and ECO-fixed, and its
whole sign-off (`signoff run signoff/mouhoun_arw.toml --record` at commit
f28794f, on that layout) passed 26 checks, timing in both modes at every
corner, slew, routing, DRC, LVS, IR, power, bench, coverage, gate-level
simulation and equivalence among them. It ended SIGNOFF FAIL on two
pending rows that it found nothing under (the setup row and the record
row, which its own run wrote), both removed since in commit a57b6df, and
open on the port window and the top's mutants.

Run r24 (`runs/r24_port_window.rst`, commit 3b12289) runs the top's ECO
again on r23's routed top with a port-window step that moves one register
to a nearer leaf net. `signoff run signoff/mouhoun_arw.toml --only` on every
layout check (bench, coverage, mutants, gate-level simulation, goals and
record left out, as the RTL and testbench are r23's) passes 23 checks, the
port window among them, and fails `clocks` on that register's clock-pin
slew alone (86.7 ps at TT, limit 60). The files of the top in the build
folder are r24's.

Open, each in `signoff/pending` with its figure:

- the clock-pin slew of `u_axi/u_regs/sa_cmd_data[15]` at TT, in both
  modes: the port-window step estimates arrival, not slew, and hangs the
  register on a 40 um branch with no buffer;
- flat timing across the levels: setup -54.1 ps at SS from the merge into
  `u_part1`'s descriptor inputs, where sign-off by the partition's views
  meets setup;
- the top's mutants (23 of 30, bar 26).

Open and not in sign-off:

- admission starvation (`make rates-starvation`, a listed miss that fails):
  after one sequence of traffic on association bank 0, group 3's head
  descriptor waits at its port for 9,212 cycles while the other groups take
  its stripe's credits. The specification bounds verdict latency only
  without contention, and sets no bound on this wait; the RTL is not
  changed;
- the rates testbench (`tests/unit/rates/`) repeats about 1,000 lines of
  the bench's port and model tasks, and reads two merge signals by
  hierarchical name for its miss counts.

## Use

    make ci          # the test command: sign-off's bench, mutants and coverage at both levels, the bench's cases, partition placement with its checks, early sign-off, floorplan check, reset simulation
    make rates       # checks per kcycle of nine SAs of one association bank at PENDING_ENTRIES 12 and 20 (outside CI)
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
