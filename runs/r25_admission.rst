r25: the top on the least-recently-admitted admission
=====================================================

Admission now takes the least recently admitted group first
(``rtl/arw_admission.sv``, commit e0597ef), so the top was built again
from synthesis on the views of r23's partition, whose RTL and layout did
not change. ``make eco-top`` ran from synthesis to the ECO in about 2 h 45 min.

The first clock-tree run stopped in ``cts_balance.tcl`` on a group with no
clock arrival. The matrix update, written bit by bit, had given its
registers two clock gates whose enables synthesis folded to a constant 1,
and such a gate passes no rising edge in OpenSTA. The matrix is now
written whole every cycle (no clock gate), and the balance step names the
group when this happens.

==========================  =================  =================
stage                       r23                r25
==========================  =================  =================
setup after placement       +3.1 ps            +4.4 ps
hold buffers, placement     386                383
groups after balance        within 30.5 ps     within 19.5 ps
setup after the tree        -33.0 ps           -67.7 ps
global route overflow       0                  0
setup after global route    -24.4 ps           -29.0 ps
detailed route              59.5 min, 9 pass.  40 min, 6 passes
setup, final report         -48.7 ps           -57.2 ps
==========================  =================  =================

In both runs the worst setup endpoint after the tree and after global
routing is the enable of a partition's root clock gate. Detailed routing
ended clean::

    iteration   0       1      2      3    4   5
    violations  19,377  4,310  3,226  177  11  0

The ECO sized 20 slew drivers, swapped 46 cells to LVT, added 596 cells
and routed clean after eight passes. Its port-window step now takes a leaf
net only if the net's loads and the register span 30 um at most. It moved
20 registers of ``gen_skid[3]`` that stood 40 to 42 ps from the mean, and
found no such net for ``u_merge/u_buffer/entries[1][160]`` and ``[148]``
(65.1 and 64.3 ps) or the clock control's registers (about 53 ps). On the
extracted layout ``eco_vt.tcl`` swapped 244 cells to LVT and the root
gates of partitions 2 and 3 and one skid gate to their LVT twins::

    eco_vt: after 0 swaps to RVT, 244 to LVT and 3 root gates to LVT: setup -10.5 ps, hold -3.3 ps

Sign-off
--------

``signoff run signoff/mouhoun_arw.toml -j 10 --record`` at commit 68c6615
ended SIGNOFF FAIL, with 24 checks passed:

=======================  ============================  ==============================
item                     r23 / r24                     r25
=======================  ============================  ==============================
setup, SS                +7.7 ps                       -10.5 ps (gate 2 enable, 2 ends)
hold, FF                 +5.9 / +6.2 ps                -3.3 ps (1 endpoint)
port skew SS, clk        77.8 / 39.8 ps (limit 56.0)   65.1 ps (2 registers)
port skew TT, clk        62.1 / 34.2 ps                59.0 ps
port skew FF, clk        52.1 / 32.8 ps                54.2 ps
clock-pin slew, TT       42.7 / 86.7 ps (limit 60)     46.9 ps
IR, VDD and VSS          pass                          0.86%, 0.92% (limit 2%)
DRC, LVS, routing        pass                          pass
bench, coverage          16 of 16, 99.9% / 99.5%       16 of 16, pass
mutants, all             23 of 30                      25 of 30 (bar 26)
gate-level simulation    pass                          0 of 24 items
levels                   pass                          fail (partition report)
power, workload          82.0 mW                       82.0 mW
=======================  ============================  ==============================

Gate-level simulation failed in 24 of its 96 runs, on the synthesized and
the final netlist alike, each at 3 ns of simulated time (3,000 ps, at the third clock edge) on one partition copy's
assertion that no commit credit returns while its commit credits are full
(``arw_pending_table.sv`` line 439). Only runs with a random initial state
fail, and a different seed fails for each netlist; the runs with all ones,
and the RTL runs, pass. The cause is given under Sign-off again. ``levels`` failed because
the partition's sign-off report is older than ``rtl/arw_admission.sv``,
which the partition's file list hashes.

Own checks on r25: ``make vt-mix`` 0% SLVT and 16.3% LVT of 140,428
instances, ``make utilization`` 69.4%, ``make shift-sim`` passed (8 and 9
chains). ``make flat-timing`` read setup -10.6 ps at SS on 2 endpoints and
hold -3.3 ps at FF, with the partitions' registers 39.5 to 48.4 ps before
the top's at SS. The path from ``u_merge/drop_hold`` into ``u_part1``'s
descriptor inputs no longer misses. ``make ir-map`` and
``make power-table`` were not run on r25.

Sign-off again
--------------

The simulation checks of the RTL arm once the unit's reset has been low for
six edges in a row (commit 062cdd8). From a random start the reset
pipeline's own random values could show a reset of one edge at a
partition, after which the pending table's commit-credit assertion fired on
the partition's credit register, which had not been reset. The RTL bench
built with random initial values (Verilator ``--x-initial unique``, the idle
run) failed so in 13 of 300 seeds before, and in none after; the twelve
sign-off runs pass at five seeds. The synthesized logic is unchanged.

``signoff run signoff/arw_partition.toml -j 8 --record`` on r23's partition
layout at commit 062cdd8 ended SIGNOFF PASS (28 checks; mutants 29 of 30 and
19 of 20, coverage 99.8% of lines and 99.4% of branches); the run before it
without ``--record`` failed only ``record``, on the bench figures that the
admission order moved (bank_thrash 346 to 420 checks per kcycle).

``signoff run signoff/mouhoun_arw.toml -j 10 --record`` on r25's layout at
commit 7b72ffa ended SIGNOFF FAIL with 25 checks passed, gate-level
simulation among them (24 of 24 items). ``levels`` failed only on its
pending row, under which nothing failed any more; with the row removed,
``--only levels`` passes. Slack (-10.5 ps setup, -3.3 ps hold), the port
window (65.1 and 59.0 ps) and mutants (25 of 30; survivors 9, 24, 26, 27
and 29 of this draw) stand open on their pending rows, with the same figures
as at 68c6615. ``make ir-map`` on this layout passed: the design's drop at
1.25 times the virus power is VDD 1.25% and VSS 1.51% (top cells 1.23% and
1.20%, partition 0.17% and 0.19%). The other own checks were not run again;
their layout did not change. ``make power-table`` was not run on r25.
