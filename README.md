# Mouhoun-ARW

Mouhoun-ARW is the inbound IPsec ESP anti-replay engine of one 400 Gb/s NIC
port, in ASAP7 at 893 MHz. It infers the 64-bit extended sequence number of
each packet, tests it against a 256-packet window of its security association,
returns a verdict 11 cycles after the descriptor is presented, and records the
number once the decryptor reports a good ICV. It serves 1,024 associations at
one check and one commit per cycle over four queue groups. The design is one
hardened partition, `arw_partition`, placed four times in a 2 x 2 arrangement
around the spine of the top level, `mouhoun_arw`, which holds the association
table, the crossbars and the right-edge merge.

![routed partition](doc/images/arw_partition_route.png)

The routed partition after its ECO (run r10), M2 to M6: the four window banks
at the west and east edges under the M5 and M6 straps, the pins on the south
edge.

![routed top](doc/images/mouhoun_arw_route.png)

The routed top of run r13, as the flow's final report draws it (`make
final-top`): the four partitions as blocks around the 116.7 um spine, the
association banks in the middle of it, the AXI pins on the north edge, the
descriptor and verdict pins on the west edge and the ICV pins on the east.
The white crosses mark the five violations that routing left: four M7
spacings at north pins and one M3 spacing at bank 1's SRAM. The placed top
of r11 is `doc/images/mouhoun_arw_place_r11.png`.

## Targets

Figures come from the runs named in `runs/runs.rst`, at the commit each run
names; the sign-off figures of the partition are in `runs/signoff.csv`. The
partition has a routed, ECO-fixed layout and a sign-off run of it (r10, run
again on the RTL of r12). The top is routed and has a sign-off run of its
layout before its ECO (r13, commit f77fc1b), which failed; the whole
design's targets below are that layout's. The top is being rebuilt (r14).

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power | 3% (top 2.0%, partition 0.4% at workload power) | partition: VDD 0.17%, VSS 0.19% at 1.25 x its virus power (`make ir-map`, 16.1 mW before scaling); top, with the partitions at their own runs' power: VDD 0.93%, VSS 12.16% at 1.25 x its virus power (90.1 mW before scaling), VSS 9.71% at workload power in sign-off (limit 2%), worst in the row between the north partitions and the die's edge; SRAM power is an estimate | r10, r13 |
| setup and hold in every mode | met | partition: +37.1 ps setup at SS, +3.4 ps hold at FF, func and shift, every corner (sign-off PASS); top (sign-off, partitions by their Liberty views): setup -95.1 ps at SS on 426 endpoints, hold -14.6 ps at FF on 43, func and shift; flat across both levels: setup -95.1 ps, hold -86.6 ps at SS and -49.5 ps at FF on paths from input ports | r10, r13 |
| idle power / sustained line-rate power (standard cells) | 15% | 14.5%: idle 3.32 mW, line rate 22.86 mW (power virus 42.07 mW), standard cells of both levels from gate-level runs of the bench on the final netlists with both levels' parasitics at TT (`make power-table`, on the layout before the ECO); SRAM banks by their Liberty views 12.2 and 50.7 mW, an estimate | r13 |
| SLVT share of instances | 25% | 0% SLVT, 15.9% LVT over the whole design's 136,330 instances (`make vt-mix`) | r13 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r10 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000 | r10 |
| mutants caught, partition (bars 26 of 30, 14 of 20) | 85%, 70% | 27 of 30, 17 of 20 | r10 |
| mutants caught, top | 85%, 70% | 23 of 30 (missed), 18 of 20 (sign-off run of r13) | r12, r13 |
| coverage, partition sign-off run | 90% | lines 99.8%, branches 99.4% | r10 |
| partition utilization (plan 53%) | estimate | 55.2% routed (sign-off figure) | r10 |
| partition cells (plan 22,000) | estimate | 22,616 synthesized (sign-off figure) | r10 |
| top cells (plan 15,000) | estimate | 30,712 synthesized | r09 |
| die, within 1.2 of square (plan) | 1.2 | top 268.974 x 322.65 um, 1.1996 | r11 |
| top utilization | estimate | 69.1% routed, partitions and banks included (`make utilization`) | r13 |
| clock skew between levels, SS | 56 ps | partitions' registers 118 to 149 ps ahead of the top's (`make flat-timing`) | r13 |

## Status

Closed: specification, interface, review table, protocol models, RTL of
every unit at full size, the self-checking bench (thirteen runs, the power
virus among them, all passing), constraints by mode, scan insertion, the
four-state reset simulation in Icarus (`make reset-sim`), and the partition
from synthesis to a routed, ECO-fixed GDS with `SIGNOFF PASS` (27 checks
passed, 6 not applicable; run r10).

The partition's ECO (`flow/arw_partition/eco.tcl`, then
`flow/arw_partition/eco_vt.tcl` on the extracted layout) gave each bank a
clock buffer of its own, buffered `scan_in[7]`, renamed the chain-end
buffers, repaired hold with 30 buffers, routed the 68 touched nets to zero
violations, and swapped 20 LVT cells to RVT where the extracted layout still
missed hold at FF. The shift simulation of its 8 chains passes
(`make shift-sim`), and its power-virus IR map is committed as
`doc/images/arw_partition_ir_VDD.png` and `..._VSS.png` (r10).

Open, each with its figure in `signoff/pending`: the top. Its last
complete layout is that of run r13 (commit f77fc1b): routed with 5
violations left, and a sign-off run of it failed on setup (-95.1 ps at SS on
426 endpoints), hold (-14.6 ps at FF on 43), 316 pins over the slew limit,
clock-pin slew over 60 ps at TT on 209 pins, the 5 routing violations, and
VSS drop (9.71% at workload power, in the one row between the north
partitions and the die's edge). The figures in the table above are that
layout's.

Three of r13's failures are closed without a new layout. The partition's
assertions now wait for a reset as the top's do (behind `ifndef SYNTHESIS`,
so both levels' synthesized netlists are unchanged), and the top's
gate-level runs pass all 24 runs on r13's layout. With the partitions'
`scan_in` pins held at 0 under `[[inserted]]` (a partition reads them only
while `scan_en` is high), `equiv` and `rtl` pass on that layout as well; the
`rtl` failures had come from the pairing of registers that synthesis widens
(`u_merge.u_buffer.entries`, 8 x 128 bits, becomes 2 x 512), which the check
reads correctly once no other point differs.

Run r14 (`runs/r14_top_rebuild.rst`) rebuilds the top from its floorplan
with the changes that r13's failures called for: no rows in the north and
south channels along the partitions (`MACRO_ROWS_HALO_Y`), north pins two
pitches clear of the straps, leaf buffers moved to their loads and a chain
ahead of each partition's clock pin (`flow/mouhoun_arw/cts_balance.tcl`),
repairs at a slew margin of 20%, and setup repair after global routing to
30 ps. Global routing ended without overflow at -47.0 ps setup (TNS -286 ps,
against -2,440 in r13) and +9.7 ps hold. Detailed routing, sign-off and the
project's own checks of r14 are not yet recorded.

The project's own checks on r13's layout: flat timing across the hierarchy
(`make flat-timing`) reads -95.1 ps setup at SS and a worst hold of -86.6
ps at SS, the five worst paths of which start at input ports; the
partitions' registers sit 118 to 149 ps ahead of the top's at SS (limit 56
ps). The power-virus IR map at 1.25 times its power reads VDD 0.93% and VSS
12.16% (`doc/images/mouhoun_arw_ir_VSS.png`). The scan shift simulation
passes through the top's 9 chains (`make shift-sim`). vt_mix reads 15.9% LVT
and no SLVT over the whole design, utilization 69.1% at the top. The power
table (`make power-table`) reads 14.5% from idle to line-rate power in the
standard cells (limit 15%).

The top's mutation test catches 23 of 30 mutants (bar 85%). None of the
seven survivors shows at a port in the bench's runs: two only hold a
partition's clock gate open, and the others are unreachable or change
nothing that a port shows (`signoff/pending`). The ECO on the routed top
(`make eco-top`) lost setup in both runs of r13 and now repairs no setup.
RTL freeze is not declared. The whole design is not signed off.

The locked planned sizes (`cells` in `signoff/*.limits.toml`) are 44,000 for
the partition and 30,000 for the top, twice the specification's 22,000 and
15,000. The `size` check therefore allows more than the specification does.
The top is over the specification's estimate in any case, and
`signoff/pending` lists it under `top_size_against_specification`.

## Use

    make ci          # the test command: bench at both levels and its SA index case, partition placement with its checks, early sign-off, floorplan check, reset simulation
    make model       # protocol models in rumur (outside CI)
    make abstract-partition   # the partition to its routed, ECO-fixed layout and timing views
    make eco-top     # the top to its routed layout, final report and ECO (hours)
    make signoff     # both levels to GDS, sign-off of each, then the project's own checks (hours)
    make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff

The project's own checks are `make reset-sim`, `shift-sim`, `vt-mix`,
`utilization`, `flat-timing`, `power-table` (idle, line-rate and
power-virus power from gate-level runs of the bench on the final netlists)
and `ir-map` (the drop of each rail at 1.25 times the power of the bench's
virus run, from the voltage files of sign-off's ir check); each also runs
once on a bad input from `tests/cases/` and must fail there. The SDC sets no clock-path
slew limit, so no clock-slew script of the project's is needed.

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages the
flow adds to these.

## Documents

- `doc/specification.rst`: the specification, with clocking and budgets
- `doc/interface.rst`: ports, fields, verdict codes, registers and resets
- `doc/microarchitecture.rst`: partition-to-top interface and cycle schedule
- `doc/physical.rst`: floorplan, power grid and physical budgets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_models.rst`: the rumur models
- `runs/`: the table of runs and their records
