r23: both levels rebuilt on the repaired RTL
============================================

The four RTL repairs of the descriptor ready in a core reset, the drop
events' generation, the ESN-off right edge and the order of commit issue
change both levels (the last one the partition), so both are built again
from synthesis. The build folder of r22 was lost with its machine, so this
run starts from an empty one.

The flow was changed for the run so that the two levels overlap: the
partition's global and detailed routing are stages of their own, the top's
floorplan and placement read the views of the globally routed partition,
and the partition's clock tree, routing and ECO run on 10 threads beside
the top's placement on 4. The top's clock tree and every later stage read
the final partition's views.

Partition
---------

Synthesis to the clock tree took 19 minutes. Timing repair after the tree
took setup from -119.7 to +12.7 ps (margin 5 ps) and added 417 hold
buffers. Global routing had no overflow (M2 42.7%, M3 41.6%, 28.5% of all
tracks, 240,960 um) and read setup at -4.8 ps. Detailed routing took
2 h 24 min on 10 threads, with the top's placement and testbench builds
beside it::

    iteration   0       1      2      3    4   5  6  7  8
    violations  13,685  2,800  2,119  185  48  6  2  2  0

The final report of the routed partition, before the ECO, reads setup
-6.5 ps at SS on the flow's SDC, where ``scan_en`` is free (a clock-gating
check of ``u_pending``), and -5.4 ps from ``u_stripe/sweep_word[2]`` into
bank 0's address.

The ECO's first try stopped in detailed routing with DRT-1231 at
``u_pending/slot_esn[488]$_DFF_P_/D``, a pin of a register that the ECO had
not touched. The partition's ECO now runs under the retry of
``flow/mouhoun_arw/eco_route.sh``, and a try after such a stop also routes
again the nets of that register and of the cells that abut it. The second
try added 41 cells and routed 90 nets again.

The ECO's second try stopped on DRT-1231 too, 40 minutes in, at
``u_pending/slot_sa[25]$_DFF_P_/D``. The third added the same 41 cells,
routed 95 nets again (both pins' cells and their neighbours among them) and
routed clean in 1 h 40 min::

    iteration   0    1    2    3   4  5  6  7  8
    violations  590  340  351  63  8  2  1  1  0

Its hold repair ran with EST-0027 (no estimated parasitics, wire load
models) on the nets that it changed. The final report of that layout read
setup -5.5 ps at SS on the flow's SDC (the ``scan_en`` clock-gating check
of ``u_pending``, as before the ECO) and hold -4.3 ps at FF from
``scan_in[5]`` into ``u_stripe/u_buffer/entry_touch[1][53]``'s scan input,
a path with no LVT cell for ``eco_vt.tcl`` to swap.

The ECO now puts a buffer on every scan input whose only load is the scan
input of its chain's first register (``scan_in[5]``, ``[6]`` and ``[7]``),
and the retry is seeded with the two pins that stopped the router before
(``flow/arw_partition/eco_access.txt``). Run again from the routed
partition, it added 44 cells (the three port buffers and 37 hold buffers
among them), routed 99 nets again and routed clean on the first try in
about 50 minutes on 10 threads::

    iteration   0    1    2    3  4
    violations  635  340  350  7  0

``eco_vt.tcl`` then swapped 11 cells on bank write-data, address and
enable paths from LVT to RVT, for hold at FF, and left no endpoint under
its 5 ps margin; setup stayed at -5.1 ps on the flow's SDC, the same
``scan_en`` gating check. Its worst slacks are read from
``find_timing_paths``: after ``swapMaster`` the worst-slack command of the
same session read -904.5 ps, where a new session read -4.65 ps.

The partition's sign-off (``signoff run signoff/arw_partition.toml -j 4``
on the views of this layout, at commit 556e612 with the bench cases of
commit 278e9bc in the tree) passed 28 checks and failed only ``record``:
the bench's two commit-wait figures had no row in ``runs/signoff.csv``,
and bank_thrash (346 checks per kcycle, 371 recorded) and setup
(+11.1 ps, 37.1 recorded) had moved. Its figures: setup +11.1 ps at SS in
the functional mode, hold +3.0 ps at FF, IR drop 0.15%, power 14.2 mW,
wire length 196,070 um, router violations 0, DRC clean on the 36 windows
drawn, mutants 28 of 30 and 19 of 20.

Run again with ``--record`` at commit e10fc7c (``-j 2``, beside the top's
routing and ECO), the sign-off ended SIGNOFF PASS with 28 checks passed and
the same figures, and wrote them to ``runs/signoff.csv``; ``record`` is not
judged in a run that writes it. ``make ir-map-arw_partition`` on this
layout at 1.25 times its virus power: VDD 0.17%, VSS 0.19%.

.. image:: ../doc/images/arw_partition_r23_route.png

The partition after its ECO (the final report's ``final_routing`` of the
``eco`` variant, after the threshold voltage swap), scaled to 640 pixels:
the four window banks at the west and east edges, the pins on the south
edge.

Bench, coverage and mutants on the present RTL
----------------------------------------------

``signoff run ... --only lock,design,bench`` at the top passed 16 of 16
items (bank_thrash 346 checks per kcycle, the longest commit wait that the
ports show 622 cycles). ``--only mutants`` caught 26 of 30 and 17 of 20 in
the partition (r10: 27 of 30), with survivors 0, 7, 23 and 24 (all) and 92,
96 and 106 (control), and 23 of 30 and 19 of 20 at the top, the same seven
survivors as before. Top coverage: lines 99.9%, branches 99.5%.

Three bench cases of commit 278e9bc then catch partition mutants 23, 24, 92
and 106: a waiting copy in each of slots 0 to 9 of stripe 0 against a check
of a reinstalled SA (``duplicates``), and a write buffer refilled while
window checks hold a bank, with a release queued behind the sets
(``reorder``). The partition's sign-off above caught 28 of 30 and 19 of 20.
Its survivors: 0 (the write-back pointer held), for which no port argument
is written and no case found; 7 (bit 25 of the descriptor count), which
needs 2^25 descriptors; and 96 (the stripe's reset sweep made to write only
a bank that a check holds, so that it writes no window word, since no check
is taken while it sweeps), which no port shows, since an install clears
the SA's window words in every stripe before any check reads them.

Top
---

Synthesis, floorplan and placement ran on the views of the globally routed
partition. Timing repair after placement took setup from -101.9 to +0.5 ps
at SS on placement parasitics with ideal clocks and added 390 hold
buffers; the placed top held 32,116 cells at 68% utilization. That top was
synthesized before two of the merge's changes (the ESN flag on the buffer's
lookup port and the drop count in commits), which the bench found after it,
so the top is synthesized and placed again on commit db3fea2. The
partition's RTL did not change. On db3fea2 repair after placement took
setup from -77.9 to +3.1 ps and added 386 hold buffers (68% utilization).

The age matrix's loop as Icarus reads it (commit 7a7bd1e) synthesizes to
the same netlist at both levels, byte for byte, so the layouts stand.

The clock tree read the views of the partition's final layout (its LEF
matched the globally routed one's). It took 19 minutes: the balancing step
put 109 groups within 30.5 ps of 721.9 ps, hold repair on placement
parasitics added 5,669 buffers, and setup after repair read -33.0 ps on 2
endpoints, the worst the enable of partition 3's root clock gate
(``gen_part_gate[3].u_gate/u_icg/ENA``), as in r22.

Global routing had no overflow (15.0% of all tracks, M6 the fullest at
20.4%). Its repair ran on the global routing's parasitics with the clock
network held: setup from -166.6 ps (74.1 ns in all) to -24.4 ps on one
endpoint, 447 buffers for slew, 72 for setup, 469 cells resized (308 by
threshold voltage), then 947 delay buffers on short scan inputs and 693
hold buffers, with hold +5.6 ps after. The endpoint left is the same gate
enable: ``u_part3/slot_credit_return[2]`` leaves the partition 538.6 ps
after its clock pin, which the gate's own clock reaches 203 ps after the
gate's clock pin, and four gates and a 35 ps wire to the gate's enable
(108.6 ps of slew, 72.3 ps of setup time at the ICG) leave -24.6 ps.

Detailed routing (``make route-top``, 14 threads) took 59.5 minutes and
23.7 GB at its peak, with the partition's sign-off on 2 jobs beside it for
its last half hour, and ended clean after nine passes::

    iteration   0       1      2      3    4   5  6  7  8
    violations  20,640  4,767  3,534  293  28  9  4  4  0

The final report of the routed top, before the ECO, read setup -48.7 ps at
SS on the flow's SDC (199 endpoints, -2.4 ns in all; the worst through a
hold buffer of the clock-tree stage, ``u_lookup/ovr_sa[1]`` into
``u_lookup/entry_t[49]``), hold -21.3 ps and 13 output buffers over the
slew limit. Read on the same database and parasitics, the enables of the
root gates of partitions 3 and 1 missed by 18.6 and 18.0 ps.

First ECO
~~~~~~~~~

The first run of the ECO (commit bae68a0) put 14 repeaters on clock nets
of ``u_axi/u_regs`` and ``u_merge`` that the router had taken round a bank
pair (``eco_clock.tcl``), sized 22 slew drivers up, swapped 45 cells to LVT
(setup -18.3 ps on its estimates, on gate 3's enable alone) and added 440
cells. Its routing stopped once on DRT-1231 at
``u_merge/full_sel[2]$_DFF_P_/SE`` and routed clean on the retry
(violations 530, 37, 8, 8, 0 in its last passes). The threshold voltage
swap after it crashed the timer, with an assertion in its edge table at 8
threads and a segmentation fault at 1: a slack query made after
``find_timing_paths`` freed the paths found, and the next one read crashed
it. On that layout hold read -30.6 ps at FF; with the swap mended it went
to -25.5 ps on 96 endpoints, all ``u_merge/m1_esn`` registers, whose clock
now passed a repeater (73.7 ps at FF, driving 17.7 fF) and a split buffer
42.9 ps after it, while their data paths held RVT cells only. The clock
repeaters were therefore taken out of the ECO, and the ECO ran again from
the routed database.

Second ECO
~~~~~~~~~~

Without clock repeaters the ECO sized the same 22 slew drivers, swapped
45 cells to LVT (setup -18.3 ps on its estimates, gate 3's enable), added
123 hold buffers (hold +8.1 ps on its estimates) and 504 cells in all, and
routed 2,174 nets again, clean on its first try in 36 minutes on 12
threads::

    iteration   0      1    2    3   4
    violations  8,498  824  474  32  0

On the extracted parasitics of that layout the threshold voltage swap
found hold at +5.9 ps and setup at -32.6 ps on 131 endpoints, swapped 345
cells to LVT, and then swapped gate 3 (``gen_part_gate[3].u_gate/u_icg``)
to ``ICGx1_ASAP7_75t_L``: its enable from -16.2 to +7.7 ps, every other
setup and the hold unchanged. Its final report reads setup +7.7 ps, no
setup, slew, capacitance or fanout violator, and 65 hold violators on the
flow's SDC, the worst -11.3 ps from input ports (``scan_en`` into
``u_axi/u_port``, ``icv0_data[6]`` into ``u_icv_port``) whose budgets that
SDC counts from the clock-tree stage's reference pins.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/mouhoun_arw.toml -j 6 --record`` at commit f28794f,
on the views of the signed-off partition, with the own checks beside it.
Timing passed in both modes at SS, TT and FF: setup +7.7 ps at SS, through
partition 3's root gate enable, hold +12.1 ps at SS and +5.9 ps at FF
(``u_merge/m1_gen[6]`` into ``m2_gen[6]``). Clock-pin slew 42.7 ps at TT
(limit 60). The port window missed at SS (77.8 ps against 56.0) and TT
(62.1 ps) on one of 745 port registers, ``u_axi/u_regs/sa_cmd_data[15]``,
719.2 ps against a mean of 641.5 ps at SS; FF is within (52.1 ps). The
mean ``clk`` arrival at the top's registers is 641.5, 464.5 and 362.9 ps at
SS, TT and FF, at the ``axi_clk`` ones 566.4, 419.5 and 330.5 ps. Power at
the sign-off workload 82.0 mW (TT). Routing, LVS, IR, bench (16 of 16),
coverage (lines 99.9%, branches 99.5%), gate-level simulation and
equivalence passed.

The own checks on this layout: ``make vt-mix`` 0% SLVT and 16.6% LVT of
139,884 instances; ``make utilization`` 69.4% at the top, 55.4% in the
partition; ``make shift-sim`` passed through the partition's eight chains
and the top's nine (top segments 764 and 765 flops); ``make flat-timing``
met hold in both modes (+12.1 ps at SS, +1.3 ps at FF) and missed setup at
SS by 53.7 ps on 40 endpoints, from ``u_merge/drop_hold`` into
``u_part1/fe_in_desc_q[4]``, across the partitions' edge; its clock-level
check passed (``u_part3``'s registers 27.2 ps before the top's at SS, the
other copies within 7.9 ps). ``make flat-timing`` first failed for want of
the sign-off's exports at its default folder, since the sign-off ran with
``--out``; it was run again with that folder linked to the run's.

``make ir-map`` on r23 at 1.25 times virus power (the top's virus run
97.4 mW, each partition copy at its own 16.0 mW): the design reads VDD
1.25% (``u_part3``'s pins 1.08% plus the partition's 0.17%) and VSS 1.51%
(``u_part2``'s pins 1.32% plus 0.19%); the top's cells alone 0.99% and
1.21%.

The sign-off's DRC passed (258 rules), its mutants caught 23 of 30 over
all modules (bar 26, survivors 9, 15, 24, 25, 26, 27 and 29) and 19 of 20
in control logic, and it wrote the top's 26 figures to
``runs/signoff.csv``. It ended SIGNOFF FAIL on two pending rows under which
nothing failed, the setup row and the record row (removed in commit
a57b6df, after the run had read the list), and open on the port window and
the mutants. ``signoff run ... --only slack,clocks`` with the present list
passed all 36 slack items and left clocks open on the two port-window rows
alone (SIGNOFF PARTIAL).

``make power-table`` on r23: idle 2.87 mW of standard cells (clock network
1.26 mW), line rate 23.19 mW, virus 41.96 mW, 12.4% idle to line rate
(limit 15%); SRAM banks 12.2, 50.7 and 50.7 mW by their Liberty views.

