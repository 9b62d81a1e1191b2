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

Not run yet
-----------

The top's detailed routing, final report, ECO and sign-off, the partition's
sign-off with its figures recorded, and the project's own checks on the
result.
