r14: the top rebuilt from its floorplan, with the levels balanced
=================================================================

The top rebuilt from its floorplan on the partition of r10, after the
sign-off run of r13 had failed on the VSS drop north of the partitions, on
clock-pin slew, on the skew between the levels, on slew and on setup. The
flow changes are at commit 151fca0; the synthesized netlists of both levels
are byte-identical to r13's.

Changes
-------

- Floorplan. Over a partition, the core's edge cuts the north channel's M6
  VSS strap to a 32 nm sliver (read from the floorplan's database: a VDD
  strap of 0.288 um runs the width of the die at y = 321.54 um, the VSS
  shape at y = 321.984 um is 32 nm high), so the one row that fits there
  reaches VSS through that sliver alone. ``MACRO_ROWS_HALO_Y`` rose from
  1.08 to 1.62 um, which leaves no row in the north and south channels along
  a partition. Hard placement blockages over the same strips were tried
  first; the tap cells that the flow places in every row then failed the
  placement check (DPL-0033). The tie cell of a constant AXI output is placed
  at its pin, 34 um from the nearest row, beyond the placer's default search
  (DPL-0036): ``DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}``.
- Pins. ``pin_clearance.tcl`` keeps north pins two pitches clear of a
  strap, not one (14 of 129 pins moved).
- Clock tree. ``cts_balance.tcl`` moves each leaf buffer more than 10 um
  from the centroid of its loads to that centroid (146 leaves, the tree
  builder's leaves of the gated trees stood in the logic column between the
  banks), and puts a chain of four ``BUFx12`` ahead of each partition's
  clock pin, so that the partitions' registers, 300 ps behind the pin at SS
  (``PARTITION_CLOCK_INSERTION_PS``, from the flat timing of r13), reach the
  free registers' mean.
- Repair. ``SLEW_MARGIN = 20`` for every repair of the top, and setup repair
  after global routing to a margin of 30 ps (``GRT_SETUP_MARGIN``), which
  hold repair keeps as well.

Clock tree
----------

``cts_balance`` lines from the clock-tree stage (SS, placement parasitics):

.. code-block:: text

   cts_balance: 146 leaf buffers moved
   cts_balance: 485 free registers of clk at 892.8 ps on average, 45 gates on the free tree
   cts_balance: u_part0/clk at 473.0 ps, its registers at about 773.0 ps
   cts_balance: 4 buffers ahead of u_part0/clk
   cts_balance: after, u_part0/clk at 593.5 ps, its registers at about 893.5 ps against 892.8
   cts_balance: after, u_part3/clk at 572.8 ps, its registers at about 872.8 ps against 892.8

With the partitions clocked later, the paths from the top into the
partitions lost hold slack, and the repair after the tree put in 4,870 hold
buffers (r13: 22) and ended at +10.0 ps of hold, against -59.2 ps in r13.
Setup after that repair read -36.8 ps at ``u_part3/fe_in_valid`` (r13:
+5.1 ps).

Global routing
--------------

No overflow after the first routing (the same 12 extra iterations as in
r13). The top's repair sequence (``grt_repair.tcl``), log read in full:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold
     - minutes
   * - after global routing, before repair
     - -274.8
     - -119,406
     - -120.7
     - 17 (pin access and routing)
   * - repair_design at a slew margin of 20% (367 slew and 3 capacitance misses; 720 buffers, 37 resized)
     -
     -
     -
     - 4.7
   * - setup repair to a margin of 30 ps
     - -30.1
     - -62.6
     - -120.7
     - 9.9
   * - scan_hold: 709 scan inputs short, 2,195 buffers in 3 passes
     -
     -
     - 0 scan inputs short
     -
   * - hold repair: 1,026 endpoints, 351 buffers
     - -47.0
     - -286.3
     - +9.7
     - 21.5
   * - stage in all
     - -47.0
     - -286.3
     - +9.7
     - 75

Against r13 the worst setup slack is 6.6 ps worse and the total 8.5 times
smaller (-2,440 ps in r13). Hold repair ran on the flow's margin and kept
30 ps of setup slack; it stalled for about ten minutes on
``u_clock_control/enable_q[3]`` (-44.8 ps), which it mended at the end. The
before-repair figures are worse than r13's (-193.9 ps, -92,635 ps); whether
the 4,870 hold buffers of the clock-tree stage lie on those paths was not
read.

73 pins remain over the 320 ps slew limit. The worst 31 are the loads of
``u_axi/u_regs/net7051``: its driver, a ``BUFx5`` from placement
(``place7060``), stands at (114, 212) um and its loads at (193 to 198, 213
to 216) um, 508 ps of slew. Repair did not move it.

Detailed routing
----------------

Running at this record's commit: 31,528 violations after the first of at
most 24 passes (r13: 25,265), which took about 29 minutes on 12 threads.
