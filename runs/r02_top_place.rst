r02: first placement of the top
===============================

``make place-top report-top`` with the partition's abstract from r01. The die
is 255 x 304 um, larger than the plan's 236 x 281 um because the partition
grew, with a 92 um spine and a 6 um channel between the partitions.

::

    total                                     31604
    utilization 75.9%, 58299 of 76850 um2
    vt L     6130  19.4%
    vt R    25466  80.6%
    worst slack max -40.90
    tns max -1079.91
    worst slack min -4.44

The worst setup paths:

* ``u_axi/u_port/request_write`` (``axi_clk``) to ``u_axi/u_regs/response_data``,
  -40.9 ps, through the address decode and the read multiplexer;
* ``u_merge/m3_index`` to the merge buffer entries, -38 ps on 41 endpoints,
  through a chain of about a dozen AND gates;
* ``u_merge/out_release``, -30 ps, and ``u_clock_control/enable_q[1]``,
  -11 ps.

WNS is within the 56 ps (5% of the period) that this stage allows. The hold
miss is at input ports before any hold repair. The top holds 31,604 cells
against the 15,000 of the plan, and the merge holds 17,899 of them, most in
its four commit FIFOs and the whole-entry merge buffer.
