r10: the partition's ECO, routed
=================================

``make eco-partition`` ran ``flow/arw_partition/eco.tcl`` on the routed
partition of r08 (``base/5_route.odb``) with the parasitics of its final
report, on 8 threads. This run's script differs from r08's in two ways:

- every cell of the routed layout is locked while the placer legalizes the
  new ones, and unlocked after, so that only new cells move;
- hold repair keeps each cell's footprint (``-match_cell_footprint``).

Edits::

    eco: 35 cells added, 0 cells moved or resized
    eco: 68 nets routed again
    bank clock buffers      4 (one BUFx12 beside each bank clock pin)
    port buffer             1 (scan_in[7])
    hold buffers           30 (27 endpoints under the 8 ps margin; worst hold slack -0.7 ps before, +8.0 ps after)

r08's script moved cells while legalizing and routed 147 nets again. Here
68 nets lost their wires. Detailed routing still walked every tile of the
partition on each pass, 20 to 25 minutes a pass for the first four, and
took 2 h 48 min in all::

    pass            1     2     3     4     5     6     7     8     9    10
    violations    458   353   353    30     4     2     2     1     1     0

The last violations (a V4 cut spacing and an M5 spacing) went in the tenth
pass, a "stubborn tiles" pass.

The run's bank clock buffers carried a backslash in their names
(``u_stripe_g_bank\_0\__u_bank_u_ram_clock``), taken from the escaped
brackets of the bank's instance name, and OpenSTA refused the extracted
SPEF at that line (STA-1670) in the final report. ``eco.tcl`` now drops the
backslash when it forms the name. The run's database was renamed to the
same names by a one-off script (8 names, 4 cells and their nets), and the
final report, SDC and GDS of the variant were then made by the recipe's
ORFS commands. A rebuild by ``make`` runs the corrected script from the
routed partition and gives the same names.

Sign-off, first pass
--------------------

``signoff run signoff/arw_partition.toml --record`` on that layout passed
lvs, drc, routing, equiv, rtl, grid, macros, corners, crossings, sdc,
constrained, exceptions, bench, coverage and mutants. Parasitics, power, ir,
electrical, clocks and gatesim passed too, and failed only because their
rows still stood in ``signoff/pending``; the rows were removed. Hold missed
at FF in both modes::

    hold/func/FF: -0.003299 ns, u_stripe/read_word[2]$_DFF_P_/QN to u_stripe/g_bank[1].u_bank/u_ram/addr_in[2];
    5 of 9151 endpoints miss, by 0.007459 ns in all

The bank's new clock buffer clocks the bank about 35 ps later at FF, and the
ECO's hold repair had read these paths with estimated parasitics for the
nets it routed again; the flow's own analysis with the extracted parasitics
read the worst path at -1.5 ps, 1.8 ps better than sign-off.

Hold by threshold voltage
-------------------------

``flow/arw_partition/eco_vt.tcl`` reads the extracted layout and swaps the
LVT cells on the worst hold path of each endpoint under 5 ps of slack to
their RVT twins, nearest the endpoint first. An LVT cell and its RVT twin
share footprint and pins, so the layout keeps every wire::

    eco_vt: 20 cells swapped to RVT; worst setup slack 10.3 ps before, 10.3 ps after

The final report, SDC and GDS were made again, and the timing views were
written from them (``make abstract-partition``).

Sign-off
--------

The full sign-off run of the final layout, recorded in ``runs/signoff.csv``::

    SIGNOFF PASS arw_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================  ==========================================
figure                            value
================================  ==========================================
setup slack, SS (func)            +37.1 ps
hold slack, FF (func and shift)   +3.4 ps
clock latency, skew               332 ps, 30 ps
port skew                         17 ps
utilisation                       55.2%, 24,157 placed cells
synthesized cells                 22,616 (20,604 logic)
power at the workload             14.25 mW, of it 10.16 mW in the banks
                                  (an estimate: typical-only SRAM views)
IR drop at the workload           0.15% (1.07 mV), limit 0.4%
coverage                          lines 99.8%, branches 99.4%
mutants                           27 of 30, control 17 of 20
================================  ==========================================

The three survivors of the first draw are the write buffer's pick enable,
bit 25 of the descriptor counter (it needs 2^25 descriptors) and bit 41 of
the pending table's compare; the control draw leaves the op queue's upper
take and the stripe controller's bank write hold.

Power-virus IR map
------------------

``make ir-map-arw_partition`` runs sign-off's power and ir checks on the
bench's virus run (``-D workload=+test=virus``) and then
``scripts/ir_map.py`` on their voltage files, at 1.25 times that power::

    VDD (power): 61775 points, worst 1.18 mV = 0.17% at (20.682, 100.17) u_stripe_g_bank_0__u_bank_u_ram_clock, PASS
    VSS (ground): 61775 points, worst 1.34 mV = 0.19% at (99.63, 99.9) u_stripe_g_bank_2__u_bank_u_ram_clock, PASS

The virus run draws 16.1 mW in the partition before scaling. The worst drop
is at the new bank clock buffers near the north edge, farthest from the
partition's supply pins on M6. The maps are
``doc/images/arw_partition_ir_VDD.png`` and ``doc/images/arw_partition_ir_VSS.png``
(blue none, red at the net's worst drop), drawn by ``scripts/ir_map.py``
and copied from ``build/ir_map``. The shift simulation of the final
layout passes (``make shift-sim``, 8 chains).
