r06: top placement with setup repair
====================================

Two flow changes after r05. The top's flow SDC cuts setup paths from
``scan_en``, with its reason written above the exception, because the port
changes only between shift and capture and sign-off times each mode with it
held. The placement stage of the top now ends with ORFS's
``repair_timing_post_place`` step, and its result is the placed database.
``make place-top report-top`` on the partition views of r05::

    [INFO RSZ-0094] Found 35 endpoints with setup violations.
    [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0033] No hold violations found.

      total                                     31240
    utilization 76.4%, 58710 of 76850 um2
    vt L     6834  21.9%
    vt R    24398  78.1%
    worst slack max 1.84
    tns max 0.00
    worst slack min 4.86

The worst path is now an ``axi_clk`` read-data register fed from the core
side, at +1.8 ps. The resizer swapped six cells to LVT and upsized two, so
the check-override path of r05 is met. The partition's flow keeps the
``scan_en`` setup paths (its placed WNS is +16.2 ps with them and +104.3 ps
without them) and has no setup repair at placement yet.
