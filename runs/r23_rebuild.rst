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

The ECO's second try stopped on DRT-1231 too, 40 minutes in, at
``u_pending/slot_sa[25]$_DFF_P_/D``. The third added the same 41 cells,
routed 95 nets again (both pins' cells and their neighbours among them) and
routed clean in 1 h 40 min::

    iteration   0    1    2    3   4  5  6  7  8
    violations  590  340  351  63  8  2  1  1  0

Its hold repair ran with EST-0027 (no estimated parasitics, wire load
models) on the nets that it changed. The final report of the ECO's layout
reads setup -5.5 ps at SS on the flow's SDC (the ``scan_en`` clock-gating
check of ``u_pending``, as before the ECO) and hold -4.3 ps at FF from
``scan_in[5]`` into ``u_stripe/u_buffer/entry_touch[1][53]``'s scan input.
``eco_vt.tcl`` then swapped 11 cells to RVT on bank write-data, address and
enable paths and stopped, as it must, on that scan-input path, which has no
LVT cell to swap. That miss needs a delay cell at the port, so the ECO
stage is not finished and the partition has no views yet.

.. image:: ../doc/images/arw_partition_r23_route.png

The partition after the ECO's routing (the final report's ``final_routing``
of the ``eco`` variant, before the threshold voltage swap), scaled to 640
pixels: the four window banks at the west and east edges, the pins on the
south edge.

Bench, coverage and mutants on the present RTL
----------------------------------------------

``signoff run ... --only lock,design,bench`` at the top passed 16 of 16
items (bank_thrash 346 checks per kcycle, the longest commit wait that the
ports show 622 cycles). ``--only mutants`` caught 26 of 30 and 17 of 20 in
the partition (r10: 27 of 30), with survivors 0, 7, 23 and 24 (all) and 92,
96 and 106 (control), and 23 of 30 and 19 of 20 at the top, the same seven
survivors as before. Top coverage: lines 99.9%, branches 99.5%.

Not run yet
-----------

The end of the partition's ECO (the scan-input hold miss), its views and
sign-off, and the top from its clock tree on, its ECO and sign-off, and the
project's own checks on the result.
