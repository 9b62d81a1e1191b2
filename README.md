# Mouhoun-ARW

Mouhoun-ARW is the inbound IPsec ESP anti-replay engine of one 400 Gb/s NIC
port, in ASAP7 at 893 MHz. It infers the 64-bit extended sequence number of
each packet, tests it against a 256-packet window of its security association,
returns a verdict in 11 cycles, and records the number once the decryptor
reports a good ICV. It serves 1,024 associations at one check and one commit
per cycle over four queue groups. The design is one hardened partition,
`arw_partition`, placed four times in a 2 x 2 arrangement around the spine of
the top level, `mouhoun_arw`, which holds the association table, the
crossbars and the right-edge merge.

The layout picture is added with the first placed top.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| static IR drop per rail at 1.25 x power-virus power | 3% | not run yet | |
| setup and hold in every mode | met | not run yet | |
| idle power / sustained line-rate power (standard cells) | 15% | not run yet | |
| SLVT share of instances | 25% | not run yet | |
| verdict latency, descriptor to verdict | 14 cycles | 11 by design, bench not run yet | |

## Status

Nothing is signed off. See `signoff/pending` for every open item with its
figure.

## Use

    make ci          # the test command: bench, early sign-off, partition placement, floorplan check
    make model       # protocol models in rumur (outside CI)
    make signoff     # every level from a clean checkout to GDS, then sign-off

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and rumur.

## Documents

- `doc/specification.rst`: the specification, with clocking and budgets
- `doc/interface.rst`: ports, fields, verdict codes, registers and resets
- `doc/microarchitecture.rst`: partition-to-top interface and cycle schedule
- `doc/physical.rst`: floorplan, power grid and physical budgets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_models.rst`: the rumur models
- `runs/`: the table of runs and their records
