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

![placed top](doc/images/mouhoun_arw_place.png)

The placed top (run r05): the four partitions (grey) around the spine, the
four association banks (dark) in the spine, the merge (red), the association
lookup (teal), AXI (purple) and inference (orange). The partition's own
picture is `doc/images/arw_partition_place.png`.

## Targets

Figures come from the runs named in `runs/runs.rst`, at the commit each run
names. Nothing is routed yet, so the layout targets are not measured.

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power | 3% | not measured, no routed layout | |
| setup and hold in every mode | met | placement with scan, ideal clocks, func mode only: partition +104 ps (r05), top +1.8 ps after setup repair (r06) | r05, r06 |
| idle power / sustained line-rate power (standard cells) | 15% | not measured | |
| SLVT share of instances | 25% | 0% at placement (RVT and LVT only) | r05 |
| verdict latency, descriptor to verdict | 14 cycles | 11 in every bench run | r03 |
| checks and commits per kcycle, sign-off workload | 1000 | 1000 and 1000 | r03 |
| mutants caught, top bench (bars 26 of 30, 14 of 20) | 85%, 70% | 26 of 30, 18 of 20 | r07 |
| partition cells (plan 22,000) | estimate | 22,016 placed with scan | r05 |
| top cells (plan 15,000) | estimate | 31,222 placed with scan | r05 |

## Status

Closed: specification, interface, review table, protocol models, RTL of
every unit at full size, the self-checking bench (twelve runs, all passing),
constraints by mode, scan insertion with a shift simulation of every chain,
and the flow through placement at both levels with `PENDING_ENTRIES` set to
12.

Mutants run in CI at both levels. The top's bench catches 26 of 30 over
all modules and 18 of 20 in control logic, which meets the bars. The
partition's draw catches 22 of 30 and is open.

Open, each with its figure in `signoff/pending`: the partition's mutants,
clock trees, routing, GDS and every layout, timing and deck check of
sign-off, IR, power, flat timing and the project's own sign-off scripts. The top floorplan lets the merge spread
around the association banks and fills the channels with logic (r05).
Nothing is signed off.

The locked planned sizes (`cells` in `signoff/*.limits.toml`) are 44,000 for
the partition and 30,000 for the top, twice the specification's 22,000 and
15,000. The `size` check therefore allows more than the specification does.
The top is over the specification's estimate in any case, and
`signoff/pending` lists it under `top_size_against_specification`.

## Use

    make ci          # the test command: bench at both levels, partition placement with its checks, early sign-off, floorplan check
    make model       # protocol models in rumur (outside CI)
    make place-top   # both levels through placement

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
