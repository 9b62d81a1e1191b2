r01: first placement of the partition
=====================================

``make place-partition report-partition`` on the full partition at
``PENDING_ENTRIES`` = 16, with the floorplan of :doc:`../doc/physical`. The
core came out at 118.4 x 99.9 um, larger than the plan's 111 x 93 um,
because synthesis gave 24,522 cells where the plan counted 22,000.

::

    cells per unit
      (top)                                      1727
      u_front_end                                 565
      u_pending                                  8522
      u_pending/u_age                            1374
      u_pending/u_icv                             701
      u_stripe/u_buffer                          6206
      u_stripe/u_queue                           2689
      total                                     23510
    utilization 52.5%, 6209 of 11830 um2
    vt L     3353  14.3%
    vt R    20153  85.7%
    worst slack max 25.95
    tns max 0.00
    worst slack min 8.74

The worst setup path started at the partition's ``rst_n`` port, which fed
about 1,200 flip-flops through four buffer levels in the 504 ps left after
the 616 ps input budget. The worst register-to-register path was the window
bank read with forwarding and the 64:1 select into the pending table, at
+81 ps.

Two changes followed. The reset is now registered at the partition edge, one
copy per unit. The pending table costs about 420 cells per entry, so
``PENDING_ENTRIES`` was set to 12, which brings the partition nearest its
planned 22,000 cells.
