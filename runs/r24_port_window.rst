r24: port window mended at the top's ECO
========================================

r23's routed top missed the port window at SS and TT on one register,
``u_axi/u_regs/sa_cmd_data[15]``. It hung on the leaf buffer
``clkbuf_4_11__f_u_axi/u_regs/_1468_``, which the tree builder had put
next to its registers, 42 um from its parent at the other edge of the
cluster. The long wire into that buffer (35.3 ps, 115 ps of slew) brought
the register's clock 77.8 ps after the mean of all registers at SS, against
a window of 56.0 ps.

The ECO now has a step of its own, ``flow/mouhoun_arw/eco_port_window.tcl``.
It finds the registers on port paths as in the functional mode, with
``scan_en`` held at 0, and moves each one more than 40 ps from the mean at
the slow corner to the leaf net of the same gated tree whose driver arrival
plus 0.25 ps/um of wire comes nearest the mean, within 60 um. The replay
then routes the two rewired nets again. Its first run found the port
registers with ``scan_en`` free, so that every register was on a port path,
and moved 245 registers of the merge and the AXI block before it was
stopped. A second attempt read the candidates' arrivals before the timer
had searched again after the case change, and found none. The third moved
the one register::

    port_window: u_axi/u_regs/sa_cmd_data[15]$_DFF_P_ from clknet_4_11__leaf_u_axi\/u_regs\/_1468_
      to clknet_4_13__leaf_u_axi\/u_regs\/_1468_, 77.5 ps from the mean, about 17.1 ps after the move

The rest of the ECO ran as in r23 on r23's routed top: 508 cells added,
detailed routing clean after the repair passes, 349 swaps to LVT and the
root gate of partition 3 to its LVT twin (enable -16.4 to +7.7 ps).

Sign-off
--------

``signoff run signoff/mouhoun_arw.toml --only`` on every layout check
(bench, coverage, mutants, gate-level simulation, goals and record left
out, since the RTL and the testbench are those of r23's whole run) took
62 minutes at ``-j 8``:

=====================  ============================  ==========================
item                   r23                           r24
=====================  ============================  ==========================
port skew SS, clk      77.8 ps (limit 56.0)          39.8 ps
port skew TT, clk      62.1 ps                       34.2 ps
port skew FF, clk      52.1 ps                       32.8 ps
clock-pin slew, TT     42.7 ps (limit 60)            86.7 ps on the moved pin
setup, SS              +7.7 ps                       +7.7 ps
hold, FF               +5.9 ps                       +6.2 ps
DRC, LVS, IR, power    pass                          pass
=====================  ============================  ==========================

The check ``clocks`` failed on the clock-pin slew of the moved register
(86.7 ps at TT in both modes, the only pin over) and on the two pending
rows of the port window, under which nothing failed any more. The step
estimates arrival and not slew, and the 40 um branch from
``clkbuf_4_13__f`` to the register is too long for one pin's slew. A
buffer at the register's end of that branch, or a slew bound on the
candidate, is the fix, and was not run.

Own checks on this layout: ``make vt-mix`` passes (0% SLVT, 16.7% LVT of
139,888 instances), ``make utilization`` passes (69.4%), and ``make
flat-timing`` fails as in r23 (setup -54.1 ps at SS on 40 endpoints,
``u_merge/drop_hold`` into ``u_part1/fe_in_desc_q[4]``; hold met,
+11.5 ps at SS; clock levels within 27.5 ps). IR maps, the power table
and the shift simulation were not run again on this layout.
