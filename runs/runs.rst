Runs
====

Each row is one run of the flow or of a check that decided something. WNS,
TNS and hold are at the slow corner for setup and the fast corner for hold,
in ps, with ideal clocks until the clock tree exists. Placement runs have no
global route, so overflow and DRC are not measured there. Figures on the
SRAMs rest on their abstract, typical-only models and are estimates.
``runs/signoff.csv`` holds the figures of the last recorded sign-off run of
each level, written by ``signoff run ... --record`` (the partition: r10,
run again on r12's RTL with the same figures).

RTL freeze: the RTL (``rtl/``, ``designs/``) is frozen at commit b66fe32,
the RTL that r14 and r15 were built from. From there an RTL change needs a
reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, utilization
   * - :doc:`r01_partition_place`
     - 690ba98
     - arw_partition
     - detailed placement
     - +26.0
     - 0
     - +8.7
     - not run
     - not run
     - 23,510, 52.5%
   * - :doc:`r02_top_place`
     - 690ba98
     - mouhoun_arw
     - detailed placement
     - -40.9
     - -1,080
     - -4.4
     - not run
     - not run
     - 31,604, 75.9%
   * - :doc:`r03_bench_mutants`
     - 5405adf
     - mouhoun_arw
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 20 of 30 mutants caught
   * - :doc:`r04_partition_place_p12`
     - c0fcddb
     - arw_partition
     - detailed placement
     - +146.3
     - 0
     - -0.1
     - not run
     - not run
     - 21,701, 50.0%
   * - :doc:`r05_scan_place`
     - 0dfb056
     - arw_partition
     - detailed placement, scan stitched
     - +104.3
     - 0
     - +8.8
     - not run
     - not run
     - 22,016, 53.0%
   * - :doc:`r05_scan_place`
     - 0dfb056
     - mouhoun_arw
     - detailed placement, scan stitched
     - -76.7 (+8.7 after setup repair)
     - -237
     - +4.9
     - not run
     - not run
     - 31,222, 76.4%
   * - :doc:`r06_top_place_repair`
     - 4c4e9da
     - mouhoun_arw
     - placement with setup repair, scan stitched
     - +1.8
     - 0
     - +4.9
     - not run
     - not run
     - 31,240, 76.4%
   * - :doc:`r07_mutants`
     - ed55296
     - both
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - top 26 of 30 and 18 of 20, partition 22 of 30
   * - :doc:`r08_partition_route`
     - 5caed6b
     - arw_partition
     - routed, sign-off run, ECO
     - +70.9
     - 0
     - -5.6
     - 0
     - 0 (router), 0 (deck)
     - 24,122, 55.1%
   * - :doc:`r09_top_clock_tree`
     - 5caed6b
     - mouhoun_arw
     - clock tree, global route not converged
     - -412.6
     - -1,891
     - -149.9
     - 31,260
     - not run
     - 30,712 synthesized, 76.8%
   * - :doc:`r10_partition_eco`
     - 01b2852
     - arw_partition
     - ECO routed, Vt swaps, sign-off run
     - +37.1
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     - 22,616 synthesized, 55.1%
   * - :doc:`r11_top_floorplan_clock`
     - f359941
     - mouhoun_arw
     - clock tree, global route not converged
     - -138.8
     - -918
     - -40.4
     - 821 (25 iterations)
     - not run
     - 30,712 synthesized, 68% (partitions and banks included)
   * - :doc:`r12_top_route`
     - f68400f
     - mouhoun_arw
     - global route converged, detailed routing stopped
     - -86.8
     - -7,145
     - +1.5
     - 0 (15 iterations)
     - 34 after 17 passes (router), stalled on pins over M7 straps
     - 49,462 placed (partitions and banks as 8 macros), 69%
   * - :doc:`r13_top_route_eco`
     - f77fc1b
     - mouhoun_arw
     - routed, final report, GDS, sign-off run (before the ECO)
     - -95.1 (sign-off)
     - -8,965 (sign-off)
     - -14.6 (sign-off, FF)
     - 0 (15 iterations)
     - 5 after 24 passes (router and sign-off's routing check), 0 in sign-off's deck on 179 of 891 windows
     - 136,330 instances in the whole design (fill, taps and SRAMs aside), 69.1%
   * - :doc:`r14_top_rebuild`
     - 151fca0
     - mouhoun_arw
     - rebuilt from the floorplan, routed, final report, GDS, sign-off run
     - -74.2 (sign-off)
     - -3,605 (sign-off)
     - -26.5 (sign-off, SS), -22.7 (FF)
     - 0 (12 extra iterations)
     - 1 after 24 passes (router and sign-off's routing check)
     - 139,666 instances in the whole design (fill, taps and SRAMs aside), 69.4%
   * - :doc:`r15_top_eco`
     - 4cc223b
     - mouhoun_arw
     - ECO on r14's layout: clock balance, repair, routing, final report; layout not used
     - -21.2 before routing; -3,688.9 in the final report
     - -127 before routing; -1,696,391 in the final report
     - +8.0 before routing; -813.9 in the final report
     - 1 (global routing for the guides, whole netlist)
     - 0 after 8 passes (router)
     - 1,452 cells added to r14's layout; 206 rerouted nets over 1.5 times their capacitance
   * - :doc:`r16_top_eco_replay`
     - 8ec6e34
     - mouhoun_arw
     - ECO edits of r15 copied into incremental global routing; detailed routing running
     - not yet
     - not yet
     - not yet
     - not read
     - 15 after 16 passes (router, running when the session ended)
     - 1,540 cells added to r14's layout, 6 taken out
   * - :doc:`r17_top_eco`
     - 143a5c0
     - mouhoun_arw
     - ECO on r14's layout from ``make eco-top``: clock balance, repair, copy, routing, final report, GDS
     - -24.2 (final report)
     - -263.0 (final report)
     - -88.7 (final report, SS)
     - not read
     - 3 after 24 passes (router)
     - 1,540 cells added to r14's layout, 6 taken out; 10 rerouted nets over 1.5 times their capacitance
   * - :doc:`r18_top_eco2`
     - 96c8d65
     - mouhoun_arw
     - second ECO round on r17's layout: repair, copy, routing, final report, GDS, sign-off run (SIGNOFF OPEN); the top's final layout
     - -24.9 (sign-off)
     - -25.1 (final report)
     - -7.4 (sign-off, SS), -5.0 (FF)
     - not read
     - 3 after 24 passes (router)
     - 556 cells added to r17's layout; 53,370 instances at the top (flow count)
   * - :doc:`r19_top_eco3`
     - eabd2c0
     - mouhoun_arw
     - third ECO round on r18's layout, with port and level windows: clock edits, repair, copy, routing, final report, GDS, sign-off of slack and clocks; not taken
     - -13.5 (sign-off)
     - -26.1 (final report)
     - -33.8 (sign-off, SS), -27.6 (FF)
     - not read
     - 1 after 24 passes (router)
     - 39 clock buffers added by the clock step and 1,081 cells by repair; 54,484 instances at the top (flow count)
   * - :doc:`r20_top_eco3_centre`
     - 581299e
     - mouhoun_arw
     - third ECO round as r19, the port window about every register's mean: clock edits, stopped in repair
     - -85.5 (clock edits, estimated)
     - not read
     - -38.0 (clock edits, estimated)
     - not read
     - not routed
     - 771 cells added by the clock step, 247 buffers added or taken out by the balance
   * - :doc:`r21_top_rebuild`
     - f7695c2
     - mouhoun_arw
     - rebuilt from synthesis (balanced clock tree, merge gate enable register, M9 offset, bank edge strips), routed, one ECO, final report, GDS, sign-off run (SIGNOFF FAIL: stale pending row, partition run older than the RTL)
     - -14.1 (sign-off)
     - -85.7 (sign-off)
     - +1.3 (sign-off)
     - 0
     - 0 after 8 passes (router), 0 after the ECO
     - 776 cells added by the ECO, 16 resized; 50,473 standard cells at the top before it (flow count)
   * - :doc:`r22_top_clock_rebuild`
     - a589758
     - mouhoun_arw
     - rebuilt from the clock tree on r21's placement (partition pin buffers, leaves split, groups centred on the register mean, clock buffers held from repair); routed, one ECO, final report, GDS, sign-off run (SIGNOFF OPEN: slack, clocks, mutants, record, all pending)
     - -5.2 (sign-off)
     - -7.3 (sign-off)
     - +3.0 (sign-off)
     - 0
     - 0 after 9 passes (router), 0 after the ECO
     - 189 leaf-split and 8 partition pin buffers, 276 chain buffers; 662 cells added by the ECO; 51,177 standard cells at the top after it (flow count)
   * - :doc:`r23_rebuild`
     - e10fc7c (partition), f28794f (top)
     - both
     - rebuilt from synthesis on the repaired RTL: partition routed, ECO-fixed, signed off (SIGNOFF PASS); top routed, ECO run twice (the first one's clock repeaters made hold misses), whole sign-off
     - +11.1 (partition), +7.7 (top), sign-off at SS
     - 0
     - +3.0 (partition), +5.9 (top), sign-off
     - 0 (both)
     - 0 after 9 passes and after each ECO (both routers)
     - partition 22,976 synthesized, 55.4%; top 28,825 placed (buffers and ties aside), 69.4%
   * - :doc:`r24_port_window`
     - 3b12289
     - mouhoun_arw
     - r23's routed top through the ECO again with a port-window step that moved one register to a nearer leaf net; sign-off run on the layout checks only (clocks fail on that pin's slew)
     - +7.7 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 after the ECO
     - 508 cells added by the ECO, 349 swaps to LVT
   * - :doc:`r25_admission`
     - 68c6615
     - mouhoun_arw
     - the top from synthesis on the least-recently-admitted admission, routed clean and ECO-fixed; whole sign-off SIGNOFF FAIL at 68c6615 (gate-level simulation, levels, root gate 2 enable, one hold endpoint, port window on two merge-buffer registers); again at 7b72ffa, with the simulation checks' arming mended and the partition signed off again: only the stale levels row fails outside the pending rows
     - -10.5 (sign-off)
     - 2
     - -3.3 (sign-off)
     - 1
     - 0 after 6 passes and after the ECO
     - 596 cells added by the ECO, 244 swaps to LVT, 3 gates to LVT
   * - :doc:`r26_merge_victim`
     - a7c272d, ca2501a
     - both
     - the merge keeps the buffer entries whose commits are still to come (rates testbench and bench); the partition rebuilt from synthesis through its ECO; the top placed, its clock tree stopped twice (clock gates with a constant enable in the admission matrix, then a hold repair that stalled on a scan step into the merge); the top's routing and sign-off not run
     - -2.1 (top placement, ideal clocks)
     - -16
     - not run
     - not run
     - not run
     - top 31,965 synthesized, 388 hold buffers at placement
   * - :doc:`r27_slew_records`
     - a6fd1e4 and after
     - both
     - the partition rebuilt from synthesis through its views, the top placed (r26's placement); the top's bench figures and synthesized cells recorded on the present RTL; the ECO's threshold-voltage run repairs and guards slew, tried on the partition's routed layout; the top's clock tree, routing, ECO and sign-off not run
     - -2.1 (top placement, ideal clocks)
     - -16
     - not run
     - not run
     - not run
     - top 31,957 synthesized (size check)
   * - :doc:`r28_rates_samples`
     - 59c0195
     - RTL
     - the rates testbench with other programs: nine SAs of one association bank down to 289 checks per kcycle at PENDING_ENTRIES 12 and 290 at 20; the specification's rows are samples, not bounds
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
