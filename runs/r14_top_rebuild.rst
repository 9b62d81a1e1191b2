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

On 12 threads, at most 24 passes (``make route-top``, 2 h 36 min, 22.6 GB
at its peak): 31,528 violations after the first pass, then 10,530, 8,697,
2,364, 1,266, 939, 817, 611, 430, 366, 141, 46, 33, 33, 2, 2, and 1 from
the 17th pass on. The first four passes took 23, 23, 15 and 15 minutes,
against 17, 16 and 12 for the first three in r13, and the 15th took 16. The
four M7 spacings at the north pins of r13 are gone. The one left is the M3
spacing that r13 also had, between a net of the merge
(``u_merge/_0434_``) and the top edge of bank 1's SRAM
(``u_assoc_table/gen_bank[1].u_bank/u_ram``) at (115.34, 203.33) um.

Final report
------------

OpenRCX extraction of the routed top, both corners loaded (``make
final-top``): setup -74.2 ps (TNS -3,605 ps; r13 -95.1 and -8,965), from
``u_lookup/ovr_sa[4]`` to ``u_lookup/entry_t[38]``, the same path family as
r13's worst; hold -26.5 ps at the slow corner, from
``u_response_xbar/verdict_code[11]`` to ``u_axi/u_events/event_code[11]``;
130 pins over the slew limit (r13: 316), the worst 511 ps at a scan-hold
buffer of the merge. Design area 59,758 um2, 69% of the core. The routing
picture of the final report is ``doc/images/mouhoun_arw_route.png``
(reduced to 256 colours).

The project's own counts on this layout: vt_mix 16.0% LVT and no SLVT over
the whole design's 139,666 instances (``make vt-mix``), utilization 69.4% at
the top (``make utilization``).

Sign-off
--------

``signoff run signoff/mouhoun_arw.toml``, every check, func and shift, on
the base variant's 6_final layout (flow of commit 151fca0):

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r14
   * - slack
     - setup -95.1 ps at SS (426 endpoints), hold -14.6 ps at FF (43)
     - setup -74.2 ps at SS (131), hold -26.5 ps at SS (11), -13.6 at TT (16), -22.7 at FF (90)
   * - electrical
     - 316 slew misses at SS
     - 130 at SS, 41 at TT, 40 at FF
   * - clocks
     - 209 clock pins over 60 ps at TT; port skew 67.7 ps on 1 port register
     - 22 clock pins over 60 ps at TT (worst 116.8 ps); port skew 154.2 ps on 42 of 745 port registers at SS
   * - ir (workload power, limit 2%)
     - VSS 9.71%
     - VSS 1.27%, VDD 0.74%: pass
   * - routing
     - 5 violations
     - 1 violation (M3 at bank 1's SRAM)
   * - gatesim
     - 0 of 24 runs
     - 24 of 24: pass
   * - equiv, rtl
     - equiv failed on the partitions' scan_in pins, rtl on 954 registers
     - pass
   * - lvs, structure, crossings, bench, coverage, power, grid
     - pass
     - pass
   * - drc, levels
     - drc passed, levels passed
     - pass (drc on 179 of the die's 891 windows, the deck's draw)
   * - mutants
     - 23 of 30
     - 23 of 30

The run took 59 minutes and ended SIGNOFF FAIL with 23 checks passed. The
ir check failed only because the pending row of the r13 VSS drop no longer
covered a failure, and that row is gone; slack, electrical, clocks, routing,
mutants and record are open under ``signoff/pending``.

The worst hold path at SS runs from ``u_response_xbar/verdict_code[11]`` to
``u_axi/u_events/event_code[11]``; the worst port skew is
``u_reset_ctrl/port_rst_n``, clocked at 949.9 ps against the port registers'
mean of 795.7 ps. Neither was traced to its cause. The clock-pin slews over
60 ps at TT are on leaves of the merge buffer's gated trees (worst
``u_merge/u_buffer/entries[0][253]``, 116.8 ps).

The project's own checks
------------------------

- ``make ir-map``: at 1.25 times the virus run's power, VDD 0.98% at
  ``clkbuf_0_clk_regs`` and VSS 1.79% at ``clkbuf_1_1__f_merge_clk_regs``,
  both in the logic column between the banks (limit 3%; r13: VSS 12.16%).
- ``make flat-timing``: setup -115.8 ps at SS on 210 endpoints, the worst
  from ``u_admission/stripe_open[3]`` into ``u_part1/fe_in_valid_q``; hold
  -29.2 ps at SS and -22.7 ps at FF; across the partitions' edges hold
  +4.8 ps at SS and +1.1 ps at FF. The top-level sign-off, which times the
  partitions by their views, read -74.2 ps; the 41.6 ps between the two on
  the paths into the partitions was not traced.
- Clock levels at SS: the top's registers at 795.7 ps on average (r13:
  819.6), the partitions' at 734.3 to 772.5 ps, 23.2 to 61.5 ps ahead
  (``u_part2`` over the 56 ps limit); at FF 15.4 to 28.5 ps. The
  partition's registers sit 278 ps behind its clock pin at SS, not the 300
  ps that ``cts_balance.tcl`` took from r13's flat timing.
- ``make shift-sim`` (top): 9 chains pass.
- ``make vt-mix``: 16.0% LVT, no SLVT; ``make utilization``: 69.4%.
- ``make power-table``, run after r15 on this layout's sign-off netlists
  and TT parasitics: idle 3.434 mW, line rate 23.225 mW, virus 42.948 mW in
  the standard cells (clock network 1.761, 10.026 and 11.552 mW of them),
  14.8% from idle to line rate (limit 15%), PASS; 2,109 drivers without
  parasitics in each run; the SRAM banks by their Liberty views 12.187,
  50.663 and 50.731 mW, an estimate. Its bad-input case (an activity file
  without the clock gates) failed as it must.

Not done
--------

- The ECO stage (``make eco-top``, without setup repair) ran beside the
  sign-off run; its repairs on the extracted layout (17 buffers in 31 nets for slew, 219
  buffers on 188 short scan inputs, 228 hold buffers, 901 nets to route
  again) were made, and its detailed routing stopped in the first pass:
  ``[ERROR DRT-1231] Pin u_assoc_table/check_bank_q\[0\]$_DFF_P_/SE does
  not have access point``. Whether that pin's net was among the nets routed
  again was not read. Destroying the wires of the nets whose pins lose
  their access, and routing again, is the next change to ``eco.tcl``.
- ``PARTITION_CLOCK_INSERTION_PS`` should follow the measured 278 ps, and
  ``u_part2`` needs one more buffer; not changed, since it needs the clock
  tree built again.
