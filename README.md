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

The routed top of run r25 after its ECO, as the flow's final report draws it:
the four partitions around the spine, the association banks in the middle of
it, the AXI pins on the north edge, the descriptor and verdict pins on the
west edge and the ICV pins on the east.

## Targets

Figures are from run r25 (`runs/r25_admission.rst`): the top built at
commit e0597ef, ECO-fixed, and run through its whole sign-off at commit
7b72ffa, with the project's own checks on that layout at commit 68c6615.
The partition's layout is r23's (`runs/r23_rebuild.rst`), built again
from synthesis in r26 with the same figures and signed off again at commit
ca2501a (SIGNOFF PASS). Rows marked r23 were not
measured again on r25. Figures that rest on the SRAMs' abstract,
typical-only models are estimates.

The merge's choice of buffer entries changed at commit a7c272d (run r26,
`runs/r26_merge_victim.rst`), and the admission matrix's form at commit
ca2501a. r25's top is a layout of the RTL before them,
so its layout figures below are those of the earlier merge. The top's
layout on the present RTL has been run through its whole sign-off once,
by `make signoff` from a clean checkout at commit a6fd1e4; its slew row
below is from that run. The throughput and top mutant rows give the
present RTL's bench, rates testbench and mutants, and `runs/signoff.csv`
holds the present RTL's bench figures and synthesized cells for the top
(run r27, `runs/r27_slew_records.rst`).

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power, both levels' drops added | 3% | VDD 1.25%, VSS 1.51% (`make ir-map` on r25's top and r23's partition at commit 7b72ffa's tree); sign-off's own IR check on r25 at the workload: VDD 0.86%, VSS 0.92% | r25 |
| setup and hold in every mode, by sign-off (partitions by their views) | met | missed: partition setup +11.1 ps, hold +3.0 ps (r23); top setup -10.5 ps at SS on partition 2's root gate enable (2 endpoints), hold -3.3 ps at FF on one endpoint | r25 |
| setup and hold across both levels, flat (`make flat-timing`) | met | missed: setup -10.6 ps at SS on 2 endpoints, hold -3.3 ps at FF (shift mode -3.0 ps at SS) | r25 |
| slew at 320 ps, clock-pin slew at 60 ps (TT) | met | missed on the present RTL: 4 pins over at SS in both modes, worst 352.8 ps at `u_merge/sa_rsp_data[40]`'s scan input and 349.3 ps at the buffer of `s_axi_rdata[12]` (`make signoff` at a6fd1e4); the ECO's threshold-voltage step now repairs slew (`flow/mouhoun_arw/eco_vt.tcl`), not yet run on a top layout. r25: no pin over, clock-pin slew 46.9 ps | a6fd1e4, r25 |
| port skew, SS | 56 ps | missed: 65.1 ps at SS, 59.0 ps at TT on `u_merge/u_buffer/entries[1][160]` and `[148]`, 54.2 ps at FF | r25 |
| clock skew between levels, SS | 56 ps | met: the partitions' registers 39.5 to 48.4 ps before the top's | r25 |
| idle power / sustained line-rate power (standard cells) | 15% | 12.4% on r23 (`make power-table`, not run on r25); sign-off's workload power on r25 82.0 mW | r23 |
| SLVT share of instances | 25% at most | 0% SLVT, 16.3% LVT of 140,428 instances (`make vt-mix`) | r25 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r25 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000; nine SAs of one association bank: 441 checks at the same numbers from a fresh start (bank_thrash); the rows of the specification's table give 351 to 522 (`make rates`; at PENDING_ENTRIES 20: 333 to 545), samples and not bounds: other traffic before gives less (289 seen at PENDING_ENTRIES 12 and 290 at 20, r28) | RTL at a7c272d and ca2501a, r28 |
| mutants caught, partition (bars 26 of 30, 14 of 20) | 85%, 70% | 29 of 30, 19 of 20 (partition sign-off at ca2501a) | r23, r26 |
| mutants caught, top | 85%, 70% | 24 of 30 (missed), control logic passes (`signoff run --only mutants` on the present RTL and bench, CI at ca2501a) | RTL at ca2501a |
| coverage, lines and branches | 90% | partition 99.8%, 99.4% (sign-off at ca2501a); top passes (CI at ca2501a) | r25, r26 |
| die area (outline at RTL freeze) | partition 12,100 um2, top 86,800 um2 | 12,067 um2, 86,784 um2 | r25 |
| utilization | estimate | partition 55.4% (plan 53%), top 69.4% with partitions and banks (`make utilization`) | r25 |
| cells (specification: partition 22,616, top about 31,000) | estimate | 22,976 synthesized in the partition; 31,957 synthesized in the top (`signoff run --only size --record`) | r23, r27 |
| routing, DRC, LVS | clean | clean at both levels | r25 |

## Status

Closed: specification, interface, protocol models, RTL at full size, the
self-checking bench (thirteen runs, all passing, the power virus measuring
what it toggles), constraints by mode, scan insertion, the reset simulation,
and the partition from synthesis to a routed, ECO-fixed layout with
`SIGNOFF PASS` on the present RTL (r23's layout, built again in r26).

The RTL carries four repairs: `desc<g>_ready` falls from the first reset
stage, so no descriptor is taken at the edge at which its skid stage is
reset; drop events carry their check's generation and count only on an
entry of it; the merge takes an ESN-off entry's T modulo 2^32; and the
pending table issues the oldest passed commit first, while the merge takes
a waiting drop after at most three commits, so that a passed commit waits a
bounded number of merge operations and 256 SA commands cannot bring the
generation back under it. Each has a bench case that fails on the earlier
RTL.

Run r23 (`runs/r23_rebuild.rst`) built both levels. The partition is
routed, ECO-fixed and signed off: run r26 built it again from synthesis
with r23's figures, and `signoff run signoff/arw_partition.toml --record`
on that layout at commit ca2501a ends SIGNOFF PASS (28 checks).

Admission takes the least recently admitted group first, so that a head
that waits for its stripe's credits is passed at most once by each other
group (bench case `admission_turns` in the reorder run fails on the earlier
RTL). Run r25 (`runs/r25_admission.rst`) builds the top again on it from
synthesis. It routes clean and its ECO routes clean. Its whole sign-off
(`signoff run signoff/mouhoun_arw.toml --record` at commit 7b72ffa) passes
25 checks, DRC, LVS, routing, IR, power, slew, bench, coverage, gate-level
simulation and equivalence among them. It ends SIGNOFF FAIL on one item
alone: `levels` found the pending row for the partition's older report
with nothing failing under it. That row is removed, and `levels` alone
then passes (`--only levels`); every other failing item has a pending row,
but no whole run of the top has ended SIGNOFF OPEN yet. The top is not
signed off.

The merge keeps the buffer entries whose commits are still to come
(commit a7c272d, `runs/r26_merge_victim.rst`): an entry stays while a check
on it waits for its commit or drop, or while its SA heads a commit FIFO,
and the victim of a miss or a check-time fill is otherwise the most
recently used entry, whose next commit is furthest. The bench case
`merge_commits_to_come` in the bank_thrash run (nine SAs of one bank right
after twelve others, 395 checks per kcycle at PENDING_ENTRIES 12) fails on
the earlier RTL (132).

The simulation checks arm once a unit's reset has been low for six edges
in a row. From a random start, the reset pipeline's own random values
could show a reset of one edge at a partition, after which the pending
table's commit-credit assertion fired on a credit register that had not
been reset; gate-level simulation of r25 failed so in 24 of 96 runs at
commit 68c6615, and passes in all 96 now.

Open: the top on the present RTL is not signed off. Its one whole sign-off,
`make signoff` from a clean checkout at commit a6fd1e4, misses slew at SS
on four pins in both modes (worst 352.8 ps against 320 ps). The ECO's last
run (`eco_vt.tcl`) repairs slew by threshold voltage and takes back any
swap that pushes a pin over its bound; it has not run on a layout of the
top. The setup, hold, port-window and flat-timing rows of
`signoff/pending`, the top's other layout figures in the targets above and
the project's own checks below are r25's, a layout of the RTL before
commit a7c272d. The top's clock-tree stage on the present RTL (r27) ends
its hold repair after 822 s and 5,304 hold buffers, and its final report
reads a worst setup slack of -795.7 ps on input-port and reset paths
through the balance's delay buffers in the trunk, not examined further;
the setup row in `signoff/pending` covers any setup miss at SS, so the
present layout's setup at sign-off is not known from this list.

Open, each in `signoff/pending` with its figure:

- slew at SS in both modes, four pins over on the present RTL (352.8 ps,
  `make signoff` at a6fd1e4);
- setup at SS on partition 2's root gate enable (-10.5 ps) and hold at FF
  on one endpoint (-3.3 ps), in both modes;
- the port window at SS and TT on two merge-buffer registers (65.1 ps);
- flat timing across the levels (-10.6 ps setup, -3.3 ps hold);
- the top's mutants (24 of 30 on the present RTL, bar 26).

Open and not in sign-off:

- the write buffer's write-back pick in the partition (`make
  write-back-turns`, a listed miss that fails): its rotating pointer moves
  past a word that the read bank holds back, so that one word can be passed
  by the same other word without bound. The mend needs the partition's
  layout, and with it the top's, built again;
- `make power-table` was not run on r25;
- the ECO steps that r25 no longer needs stay in the tree outside the flow:
  `flow/mouhoun_arw/eco_clock.tcl` (run at commit bae68a0);
- the rates testbench (`tests/unit/rates/`) repeats about 1,000 lines of
  the bench's port and model tasks, and reads three merge signals by
  hierarchical name for its miss counts;
- a check that ends in no commit or drop (an ICV failure) leaves its count
  on its merge buffer entry until the entry lapses, seven age ticks without
  use; until then the entry stays as if a commit were to come;
- the top's layout figures in `runs/signoff.csv` (area, wire, power,
  slack) are r25's; its bench figures and synthesized cells are the
  present RTL's (r27);
- the merge's unit testbench (`tests/unit/merge/run.sh`) is run by hand,
  not by make or CI.

## Use

    make ci          # the test command: sign-off's bench, mutants and coverage at both levels, the bench's cases, partition placement with its checks, early sign-off, floorplan check, reset simulation
    make rates       # checks per kcycle of nine SAs of one association bank at PENDING_ENTRIES 12 and 20 (outside CI)
    make rates-starvation   # no head descriptor waits 2,000 cycles after credits come back one at a time (outside CI)
    make write-back-turns   # the write-back pick's turns (outside CI, fails: a listed miss)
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
