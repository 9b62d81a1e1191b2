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
edge. The placed top of r11 is `doc/images/mouhoun_arw_place_r11.png`: the
four partitions around the 116.7 um spine, the association banks in the
middle of it, and the channels kept free of logic. Run r12 placed the top in
the same way.

## Targets

Figures come from the runs named in `runs/runs.rst`, at the commit each run
names; the sign-off figures of the partition are in `runs/signoff.csv`. The
partition has a routed, ECO-fixed layout and a sign-off run of it (r10, run
again on the RTL of r12). The top is globally routed without overflow, and
its detailed routing had not finished when these figures were written
(r12), so the layout targets of the whole design are not measured yet.

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power | 3% (top 2.0%, partition 0.4% at workload power) | partition: VDD 0.17%, VSS 0.19% at 1.25 x its virus power (`make ir-map`, 16.1 mW before scaling), and 0.15% at its workload power in sign-off; SRAM power is an estimate; top: not measured, not routed | r10 |
| setup and hold in every mode | met | partition: +37.1 ps setup at SS, +3.4 ps hold at FF, func and shift, every corner (sign-off PASS); top after its clock tree: +5.5 ps setup, hold met after 1,417 buffers; after global routing: setup -86.8 ps on 235 endpoints, hold +1.5 ps (flow's estimates, not sign-off) | r10, r12 |
| idle power / sustained line-rate power (standard cells) | 15% | not measured on the final layouts: `make power-table` needs the routed top. A trial of `scripts/power_table.sh` on placed netlists with ideal clocks and no parasitics gave 14.1% (an estimate only) | |
| SLVT share of instances | 25% | 0% (partition routed, top at its clock tree; `scripts/vt_mix.tcl`) | r08, r09 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r10 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000 | r10 |
| mutants caught, partition (bars 26 of 30, 14 of 20) | 85%, 70% | 27 of 30, 17 of 20 | r10 |
| mutants caught, top | 85%, 70% | 23 of 30 (missed), 18 of 20 | r12 |
| coverage, partition sign-off run | 90% | lines 99.8%, branches 99.4% | r10 |
| partition utilization (plan 53%) | estimate | 55.2% routed (sign-off figure) | r10 |
| partition cells (plan 22,000) | estimate | 22,616 synthesized (sign-off figure) | r10 |
| top cells (plan 15,000) | estimate | 30,712 synthesized | r09 |
| die, within 1.2 of square (plan) | 1.2 | top 268.974 x 322.65 um, 1.1996 | r11 |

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

Open, each with its figure in `signoff/pending`: the top. Run r12 changed
the root-gate enables (the AXI core side's busy and its SA command now enter
the registered enable as the next value of their registers), built the top
on the final partition's views and on the M5 clock-wire estimate, and
globally routed it without overflow (track reserve 0.15 on M2 to M5 and 0.05
on M6 and M7, no double-spacing rule on the gated trees' roots). After the
tree it met setup (+5.5 ps) and hold; after global routing its final report
reads -86.8 ps of setup on 235 endpoints, the worst through hold buffers
on a flop output that also drives functional logic, and 102 pins over the
slew limit.
Detailed routing of the top fell from 31,013 violations to 34 in 17 passes
and stalled there: 16 of the last ones were wires of north pins that stood
over or beside an M7 strap ending 0.07 um below them, which no router can
mend. `flow/mouhoun_arw/pin_clearance.tcl` now moves such pins clear of the
straps after the power grid is built, and the top is being rebuilt from its
floorplan (run r13). The top's mutation test catches
23 of 30 mutants (bar 85%): two survivors hold a root gate open, which no
port shows and the bench may not reach inside, and the others change no
port or shorten a gate hold that the specification leaves free. The top's
sign-off, flat timing, power table, IR map and the idle ratio wait for a
routed top, and RTL freeze is not declared. The whole design is not signed
off.

The locked planned sizes (`cells` in `signoff/*.limits.toml`) are 44,000 for
the partition and 30,000 for the top, twice the specification's 22,000 and
15,000. The `size` check therefore allows more than the specification does.
The top is over the specification's estimate in any case, and
`signoff/pending` lists it under `top_size_against_specification`.

## Use

    make ci          # the test command: bench at both levels and its SA index case, partition placement with its checks, early sign-off, floorplan check, reset simulation
    make model       # protocol models in rumur (outside CI)
    make abstract-partition   # the partition to its routed, ECO-fixed layout and timing views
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
