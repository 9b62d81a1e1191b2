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

The routed top of run r18 after its ECO rounds, as the flow's final report
draws it (`make eco2-top`, reduced to 256 colours): the four partitions as
blocks around the 116.7 um spine, the association banks in the middle of it,
the AXI pins on the north edge, the descriptor and verdict pins on the west
edge and the ICV pins on the east. The three white crosses mark the
violations that routing left, M3 spacings at the top edges of banks 1, 2 and
3's SRAMs. The placed top
of r11 is `doc/images/mouhoun_arw_place_r11.png`.

## Targets

Figures come from the runs named in `runs/runs.rst`, at the commit each run
names; the sign-off figures of the partition are in `runs/signoff.csv`. The
partition has a routed, ECO-fixed layout and a sign-off run of it (r10, run
again on the RTL of r12). The top, rebuilt from its floorplan in r14 and
mended by two ECO rounds (r17, r18; a third, r19, was tried and not
taken), is routed and has a sign-off run of its
final layout (r18, commit 276d293's flow), which ended SIGNOFF OPEN: every
check it failed is on `signoff/pending`. Rows that name r14 were not yet run
again on r18's layout.

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power | 3% (top 2.0%, partition 0.4% at workload power) | partition: VDD 0.17%, VSS 0.19% at 1.25 x its virus power (`make ir-map`, 16.1 mW before scaling); top, with the partitions at their own runs' power: VDD 0.99%, VSS 1.82% at 1.25 x its virus power of 91.7 mW (`make ir-map`), VDD 0.74% and VSS 1.27% at workload power in sign-off; SRAM power is an estimate | r10, r18 |
| setup and hold in every mode | met | partition: +37.1 ps setup at SS, +3.4 ps hold at FF, func and shift, every corner (sign-off PASS); top (sign-off, partitions by their Liberty views): setup -24.9 ps at SS on 2 endpoints, hold -7.4 ps at SS on 2, -5.2 ps at TT on 2, -5.0 ps at FF on 5, func and shift (r14: -74.2 on 131, -26.5 on 11); flat across both levels: setup -111.5 ps at SS on 174 endpoints (into u_part1), hold -36.1 ps at SS and -23.0 ps at FF (`make flat-timing`) | r10, r18 |
| idle power / sustained line-rate power (standard cells) | 15% | 15.4% (missed): idle 3.63 mW, line rate 23.62 mW (power virus 43.60 mW), standard cells of both levels from gate-level runs of the bench on the final netlists with both levels' parasitics at TT (`make power-table`; 2,109 drivers without parasitics in each run); r14 read 14.8%; SRAM banks by their Liberty views 12.2 and 50.7 mW, an estimate | r18 |
| SLVT share of instances | 25% | 0% SLVT, 15.8% LVT over the whole design's 141,756 instances (`make vt-mix`) | r18 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r10 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000 | r10 |
| mutants caught, partition (bars 26 of 30, 14 of 20) | 85%, 70% | 27 of 30, 17 of 20 | r10 |
| mutants caught, top | 85%, 70% | 23 of 30 (missed), 18 of 20 (sign-off run of r13) | r12, r13 |
| coverage, partition sign-off run | 90% | lines 99.8%, branches 99.4% | r10 |
| partition utilization (plan 53%) | estimate | 55.2% routed (sign-off figure) | r10 |
| partition cells (plan 22,000) | estimate | 22,616 synthesized (sign-off figure) | r10 |
| top cells (plan 15,000) | estimate | 30,712 synthesized | r09 |
| die, within 1.2 of square (plan) | 1.2 | top 268.974 x 322.65 um, 1.1996 | r11 |
| top utilization | estimate | 69.6% routed, partitions and banks included (`make utilization`) | r18 |
| clock skew between levels, SS | 56 ps | partitions' registers 66.6 to 106.1 ps ahead of the top's at SS (all four over; r14: 23.2 to 61.5), 38.7 to 52.4 ps at FF (`make flat-timing`) | r18 |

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

Open, each with its figure in `signoff/pending`: the top. Run r14
(`runs/r14_top_rebuild.rst`) rebuilt it from its floorplan with the changes
that r13's sign-off failures called for: no rows in the north and south
channels along the partitions, where the M6 VSS strap is cut to 32 nm
(`MACRO_ROWS_HALO_Y`); north pins two pitches clear of the straps; leaf
buffers moved to their loads and a chain ahead of each partition's clock
pin (`flow/mouhoun_arw/cts_balance.tcl`); repairs at a slew margin of 20%;
setup repair after global routing to 30 ps. Two rounds of a scripted ECO
(r17, r18, below) then mended its routed layout. The sign-off run of r18's
layout (commit 276d293) ended SIGNOFF OPEN with 24 checks passed, among them
drc, lvs, equiv, rtl, gatesim, levels, power and the IR drop at workload
power (VSS 1.27%, VDD 0.74%, limit 2%). Open: setup -24.9 ps at SS on 2
endpoints (`u_part3` into the merge root gate's enable) and hold -7.4 ps at
SS, -5.2 at TT and -5.0 at FF (`u_part3` into `u_admission`); 50 pins over
the slew limit at SS; 7 clock pins over 60 ps of slew at TT and a port skew
of 226.9 ps at SS (125 of 745 port registers over 56 ps; r14: 154.2 ps, 42
over), which the ECO's clock balance made worse since it moves its groups
for setup alone; three routing violations at SRAM edges; mutants.

Three of r13's failures were closed on r13's layout before the rebuild and
pass on r14's. The partition's assertions wait for a reset as the top's do
(behind `ifndef SYNTHESIS`, so both levels' synthesized netlists are
unchanged), and the top's gate-level runs pass. With the partitions'
`scan_in` pins held at 0 under `[[inserted]]` (a partition reads them only
while `scan_en` is high), `equiv` and `rtl` pass; the `rtl` failures had
come from the pairing of registers that synthesis widens
(`u_merge.u_buffer.entries`, 8 x 128 bits, becomes 2 x 512), which the check
reads correctly once no other point differs.

The project's own checks on r18's layout: the scan shift simulation passes
through the top's 9 chains (`make shift-sim`), vt_mix reads 15.8% LVT and
no SLVT, utilization 69.6% at the top. The power-virus IR map at 1.25 times
its power reads VDD 0.99% and VSS 1.82% (`doc/images/mouhoun_arw_ir_VSS.png`).
Flat timing reads -111.5 ps setup at SS (r14: -115.8) and hold -36.1 ps at
SS and -23.0 ps at FF; across the partitions' edges hold is now -19.4 ps at
SS (r14: +4.8), from `u_part3` into `u_admission`. The partitions' registers
sit 66.6 to 106.1 ps ahead of the top's at SS (limit 56 ps; r14: 23.2 to
61.5): the clock balance moved the partitions earlier and the top's groups
later for setup, with no window between the levels. The power table on r18's layout (`make power-table`)
reads 15.4% from idle to line-rate power in the standard cells, over the
15% limit (r14: 14.8%): idle rose from 3.43 to 3.63 mW, 1.96 mW of it in
the clock network, after the ECO's clock and repair buffers. A probe of the
idle run puts 1.03 mW of that in the tree's BUFx12 buffers, 0.56 mW in the
BUFx12 delay buffers of its chains and 0.18 mW in the ECO's chain buffers,
all on the ungated part of the tree (`signoff/pending`, idle_power_ratio).
Swapping the 153 chain buffers that drive one buffer to BUFx4 in the same
STA session, wires unchanged, took the idle clock power from 1.960 to
1.633 mW. It moved the top's register groups 0 (`u_merge`) to 70 ps
(`u_clock_control`) later at TT, so the chains would need balancing again.
This is an estimate and no layout has it yet.

The project's own checks on r14's layout: the power-virus IR map at 1.25
times its power reads VDD 0.98% and VSS 1.79% (limit 3%,
`doc/images/mouhoun_arw_ir_VSS.png`), against 12.16% on VSS in r13. Flat
timing across the hierarchy (`make flat-timing`) reads -115.8 ps setup at
SS, on a path from the top into `u_part1`, and hold -29.2 ps at SS and -22.7
ps at FF. The partitions' registers sit 23.2 to 61.5 ps ahead of the top's
at SS (limit 56 ps, `u_part2` over) and 15.4 to 28.5 ps at FF, against 118
to 149 ps at SS in r13. The scan shift simulation passes through the top's
9 chains (`make shift-sim`). vt_mix reads 16.0% LVT and no SLVT, utilization
69.4% at the top. The power table on r14's layout (`make power-table`)
reads 14.8% from idle to line-rate power in the standard cells (limit 15%;
r13: 14.5%).

The top's mutation test catches 23 of 30 mutants (bar 85%). None of the
seven survivors shows at a port in the bench's runs: two only hold a
partition's clock gate open, and the others are unreachable or change
nothing that a port shows (`signoff/pending`).

Run r15 (`runs/r15_top_eco.rst`) is the ECO on r14's routed top (`make
eco-top`). On r14's sign-off parasitics the free registers of `clk` arrived
at 914.6 ps on average and the groups behind the top's clock gates at 744
to 955 ps, which gave r14's worst setup path. The ECO now first shifts the
clock tree's groups against each other by whole buffers, taken out of
their own chains or added ahead of them, from difference constraints on
the slack between each pair of groups (`flow/mouhoun_arw/clock_balance.tcl`;
61 buffers added, 6 taken out), and splits the 27 leaf clock nets with a
register over 60 ps of slew at SS. It then repairs slew, swaps cells
between RVT and LVT in place for setup, and repairs hold. Before routing, in
the flow's timing (extracted parasitics, changed nets estimated), setup
went from -74.2 to -21.2 ps and hold from -26.5 to +8.0 ps. Detailed routing
ended with no violation, but the final report of that layout reads -3,688.9
ps of setup and -813.9 ps of hold: the 5,239 nets routed again detoured
(206 nets over 1.5 times their capacitance), since global routing for them
ran on the whole netlist after repair rather than incrementally; global
routing in the repair's own run replaces the extracted parasitics, and with
it opened for incremental routing, repair_design stops (EST-0104). r15's
layout was therefore not used.
Run r16 (`runs/r16_top_eco_replay.rst`) copies r15's clock and repair edits
onto r14's routed database inside global routing's incremental bracket
(`flow/mouhoun_arw/eco_replay.tcl`), so that only the changed nets are
routed globally again; its detailed routing was at 15 violations after 16
passes when the session ended, and its final report is not in that record.
Run r17 (`runs/r17_top_eco.rst`) ran the whole ECO stage from `make
eco-top` at commit 143a5c0, with the same edits: detailed routing left 3
violations after 24 passes (M3 spacings at the top edge of bank 2's SRAM),
and only 10 rerouted nets came out over 1.5 times their capacitance. The
flow's final report of that layout reads setup -24.2 ps (r14: -74.2; 29
endpoints, TNS -263.0 ps against -3,604.9), 48 pins over the slew limit
(r14: 130), but hold -88.7 ps at SS (r14: -26.5): a split leaf clock net
of `u_lookup` routed to 43.9 fF and took its registers' clock 150 ps late,
where the repair had estimated it from placement. A second round of the
ECO on that layout and its extracted parasitics (`make eco2-top`, run r18)
repairs hold where it can now see it; its repair run reached hold +8.1 ps
and setup -24.2 ps (one endpoint, the merge root gate's enable) with 84
hold and 270 scan-input buffers. Its detailed routing left 3 violations
after 24 passes, M3 spacings at the top edges of three SRAMs, and the flow's
final report reads setup -24.9 ps on 2 endpoints (TNS -25.1 ps), hold -7.4
ps on 3 (TNS -8.2 ps) and 50 pins over the slew limit
(`runs/r18_top_eco2.rst`). r18's layout (variant `eco2`) is now the top's
final layout, which sign-off, the handoff and the own checks read; its
sign-off figures are in the table above and in `signoff/pending`.

A third round (`make eco3-top`, run r19, `runs/r19_top_eco3.rst`) ran the
clock balance on r18's layout with windows: the registers on port paths of
`clk` and the partitions' registers were planned within 44 and 40 ps of one
common centre (`ECO_PORT_WINDOW_PS`, `ECO_PORT_SPREAD_PS`,
`ECO_LEVEL_WINDOW_PS`), and late registers on port paths moved up their
branches as far as their own setup and hold slacks allow. Its layout was
signed off for slack and clocks alone (`signoff run ... --only clocks,slack
-D layout=eco3`). Setup came to -13.5 ps and the router left one
violation. Hold fell to -33.8 ps at SS and -27.6 ps at FF, 647 of 745 port
registers fell outside sign-off's window (r18: 125), and 16 clock pins went
over 60 ps of slew, so r19 was not taken. The balance centred the port
registers on their own mean, but sign-off centres them on the mean of every
register of `clk` at the top, which moved 46 ps with the merge's 3,711
registers. Run r20 (`runs/r20_top_eco3_centre.rst`) centred the windows on
that weighted mean, found again after each solve; the plan drifted 194 ps
later with 247 buffers, so it was stopped in repair and taken back. With the windows off, as
`eco-top` runs it, the changed clock step writes r17's clock database again
(compared as DEF). The ECO stages' stamps still change with the scripts, so
`make signoff` builds rounds one and two again (about five hours).

RTL freeze: the RTL (`rtl/`, `designs/`) is frozen at commit b66fe32,
whose RTL r14 and r15 build on. From there an RTL change needs a reason from
a report, a review or a failing test. The whole design is not signed off.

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
    make eco2-top    # a second round of the top's ECO on the first round's layout (an hour or more)
    make eco3-top    # a trial third round with port and level windows on the second round's layout (r19, not taken)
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
