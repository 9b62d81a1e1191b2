r05: both levels placed with scan
=================================

``make place-partition abstract-partition place-top report-partition
report-top`` with the flop swap before global placement and the chains
stitched right after it, on the RTL with the AXI and merge timing changes of
r02. The flow's SDC leaves ``scan_en`` free so that the shift paths get hold
repair, so its own report times the ``scan_en`` input into every SE pin as a
functional path. The figures below are also given with ``scan_en`` held at 0,
as sign-off holds it in the functional mode.

::

    arw_partition                                  mouhoun_arw
      total                      22016               total                      31222
    utilization 53.0%, 6270 of 11830 um2       utilization 76.4%, 58712 of 76850 um2
    vt L     3355  15.2%                       vt L     6831  21.9%
    vt R    18657  84.7%                       vt R    24383  78.1%
    worst slack max 16.16   (scan_en free)     worst slack max -220.62  (scan_en free)
    worst slack max 104.25  (scan_en = 0)      worst slack max -76.74   (scan_en = 0)
    worst slack min 8.79                       worst slack min 4.94

The partition's core is now at its 53% target with the scan flip-flops in.
The top's worst functional path runs from ``u_lookup/ovr_sa`` through the
merge buffer's override compare into the edge-4 entry register. Its largest
steps are the inverter behind the scan flip-flop's QN output (129 ps on
INVx1) and two buffers of 121 and 144 ps, so it is a sizing problem before
it is a logic one. An experiment on the same database (``repair_timing
-setup`` after ``set_case_analysis 0`` on ``scan_en``, not written back)
gave::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    worst slack max 8.68
    tns max 0.00

The flow's placement stage runs only ``repair_design``, and setup repair
comes after the clock tree. The placed top therefore meets the -56 ps goal
once the resizer has acted, but the saved database does not hold that
repair. The ``scan_en`` paths are a constraint matter of the flow, not of
sign-off, and are open for the flow's SDC.

The picture ``doc/images/mouhoun_arw_place.png`` shows two faults of the top
floorplan that the next run addresses. The merge (red) spreads on both sides
of the association banks instead of east of them, and the placer filled the
channels between the partitions with AXI logic (purple, north) and inference
logic (orange, south), where straps and crossbar routes need the room.
