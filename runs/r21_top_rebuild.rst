r21: the top rebuilt with a clock tree balanced for latency
===========================================================

The top was rebuilt from synthesis at commits 0892183 (RTL) and d1d0b49
(flow), with every change that r18's sign-off failures called for at once:
the merge root gate's enable without the partitions' ``cmt_valid``
(0892183), the clock tree built and balanced at the clock-tree stage
(``cts_trunk.tcl``, ``cts_balance.tcl``), the partitions' insertion from
their own table (``make partition-insertion``), the M9 offset that feeds
VSS at every bump's two straps, M3 strips along the banks' top edges
(``bank_edges.tcl``) and a last ``repair_design`` after the scan delays at
global routing. The partition was not built again.

Trials on r14's placement
-------------------------

The tree was first tried on r14's placement (``3_place.odb`` of the
``base`` variant) in scratch work folders, running the tree builder and the
balance alone, without timing repair. Figures are late arrivals at SS on
placement parasitics, means over each group's registers.

.. list-table::
   :header-rows: 1

   * - trial
     - top registers' mean
     - groups' means
     - ungated clock buffers
   * - tree builder with its own balance (as r14)
     - 840.2 ps
     - 731.1 to 935.6 ps
     - 180 BUFx12
   * - the same, ``-delay_buffer_derate 0``
     - 840.2 ps (unchanged)
     - 731.1 to 935.6 ps
     - 180 BUFx12
   * - tree builder's delay buffers taken out
     - 677.8 ps
     - 405.5 to 832.6 ps
     - 88 BUFx12
   * - hand-built trunk, then the balance
     - 731.7 ps
     - within 21 ps of 737.8 ps
     - 93 BUFx12, 29 BUFx4
   * - the same with BUFx4, BUFx8 and BUFx12 in the tree
     - 750.2 ps
     - within 23 ps of 751.7 ps
     - 46 BUFx12, 85 BUFx8, 31 BUFx4

The tree builder put 15 delay buffers ahead of the free registers, 10 ahead
of ``u_lookup``'s gate and 7 behind the merge gate, to balance its macro
tree of gates against its register trees. Driven straight from the port,
its first buffer saw 246 ps of slew, and the root gates got the clock 384 ps
after the edge. With the trunk built by hand they get it at about 180 ps.
The mixed buffer list drew 0.81 mW on the ungated tree against 0.90 mW with
BUFx12 alone, but left 34 top registers more than 56 ps from the mean
before repair, so the tree stays on BUFx12.

With all the delay after the gates, the root gates' enables missed setup:
-283 ps at the merge gate (``u_part3/cmt_valid``), -111 ps at
``u_part3``'s gate (its own ``slot_credit_return``) and -68 to -84 ps at
the ICV port's gates. The balance therefore moves buffers of a root gate's
delay ahead of it where its enable misses, and the merge gate's enable
lost the partitions' outputs (0892183, reviewed in the design review). In
the same session ``repair_design`` after ``cts_restitch.tcl`` stopped with
ORD-2018, so the slew repair of the new scan nets waits for global routing.

Clock tree
----------

``make cts-top``, 611 s. The trunk holds 7 pins on ``clk_root`` and 526 on
``clk_units``. The balance took out 130 delay buffers, gave 106 gates a
drive buffer, moved 120 leaf buffers to their loads and added 269 chain
buffers of 35.5 ps. The latest group, and so the target, was
``u_merge/_8352_`` at 705.7 ps.

.. list-table::
   :header-rows: 1

   * - group
     - before
     - after
   * - free registers (489)
     - 478.3 ps
     - 715.6 ps
   * - merge gate's own registers (202)
     - 513.8 ps
     - 713.7 ps
   * - ``u_part0``, ``u_part1``
     - 573.9, 584.2 ps
     - 703.0, 712.1 ps
   * - ``u_part2``, ``u_part3``
     - 681.8, 682.5 ps
     - 710.2, 719.0 ps
   * - all 108 groups
     - -241.3 ps from the target at worst
     - -21.9 ps at worst

Buffers moved ahead of six root gates whose enables missed setup (the ICV
port's four gates, ``u_assoc_table/_3928_`` and ``u_part3``'s gate, whose
enable still read -28.1 ps with nothing left to move). ``axi_clk``'s
registers stayed 123.4 ps ahead of ``clk``'s mean after the nine BUFx12 of
``cts_finish.tcl``. Timing repair after the tree took setup from -239.1 ps
to +5.2 ps with 24 buffers and 80 resized cells, and hold to +10.0 ps with
5,725 hold buffers on 3,552 endpoints (r14: 4,870 on 2,248).

Read on the saved database (placement parasitics, SS, a session of its
own): setup +6.1 ps with no failing endpoint, hold -5.4 ps, the 5,955 top
registers of ``clk`` at a late mean of 703.0 ps with 6 more than 56 ps from
it (worst 71.4 ps, ``u_axi/u_events/u_commits/value[17]``). The ungated
tree holds 123 BUFx12 and 15 BUFx4, which draw 0.84 mW at SS on clock
activity alone (r14's tree: 229 BUFx12, 1.27 mW), an STA estimate.

Global routing
--------------

``make grt-top``, 2,275 s. Global routing had no overflow on any layer
(15.0% of the resources used, 558,360 um of wire). The repair after it
(``grt_repair.tcl``) read, on global-route parasitics at SS and FF:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - before repair
     - -167.0 ps
     - -44,008.2 ps
     - -79.9 ps
   * - after setup repair (37 buffers, 424 resized)
     - -3.4 ps
     - -3.4 ps
     - -79.7 ps
   * - after the scan delays (1,485 buffers), hold repair (1,031 buffers on
       524 endpoints) and the last slew repair
     - -22.9 ps
     - -22.9 ps
     - +9.6 ps

After setup repair the one failing endpoint was ``u_part3``'s root gate
enable (-3.4 ps), the path from the partition's own credit-return outputs.
The endpoint after hold repair was not read. No pin was over the slew
limit. A first detailed routing, started beside a CI run and a 21 GB test
routing of r18's layout, was killed out of memory at 21.1 GB after 24
minutes, so the stage now runs on 14 threads, alone on the machine.

Detailed routing and final report
---------------------------------

``make route-top`` (commit f86d57b), 14 threads, 1 h 1 min, 23.2 GB at
its peak. The violations fell from 21,883 after the first pass to 0 after
the eighth (5,553, 4,470, 420, 18, 8, 8, 0), so no pass beyond it ran.
494,520 um of wire and 473,785 vias; the M3 strips along the banks' top
edges left no spacing there, where r14 to r18 kept one to three.

The final report (``make final-top``, 9 min) read, with the flow's
parasitics from its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - r21 final
   * - setup WNS, TNS at SS
     - -33.4 ps, -220.3 ps (21 endpoints)
   * - hold WNS
     - -18.3 ps
   * - slew violators
     - 20 (worst ``output467/Y``, 421.5 ps at SS)
   * - standard cells, utilization
     - 50,473 with taps and without fill, 69.3%

The worst setup path runs inside the merge, from the commit FIFO's count
through an OR3x1 of 115 ps slew and an INVx8 driving 36 fF into
``u_merge/m1_esn[23]``. The slew violators are mostly the port buffers of
``s_axi_rdata``: the north AXI pins lie over ``u_part0`` and ``u_part1``
(x = 90 to 179 um, the partitions from y = 219.7 um), so their BUFx2
buffers stand beside the AXI port's registers at y = 216 um and drive
106 um of wire.

ECO
---

``make eco-top`` at commit f7695c2, 54 min. The flow's final report
read the same setup and slew as sign-off did on that layout, but its hold
on the input ports was 9.7 ps better: the final SDC keeps the reference
pins that the clock-tree stage took for ``at_mean_arrival``, and sign-off
takes them again on the extracted tree (``scan_in[7]`` into
``u_axi/u_regs/sa_data[0][7]``: -18.3 ps in the flow, -28.0 ps in
sign-off). The ECO now sources the SDC again after reading the SPEF,
which read -30.4 ps there. ``repair_design`` passed 13 of the 22 pins over
the slew limit, since it estimates the nets that it looks at from
placement, so the drivers still over the limit on the extracted
parasitics are swapped a size up (13 swaps, all in one round).

.. list-table::
   :header-rows: 1

   * - step (flow's timing, extracted parasitics)
     - setup WNS
     - hold WNS
     - slew violators
   * - before
     - -33.4 ps
     - -30.4 ps
     - 22
   * - after repair, sizing and the threshold voltage swap (12 cells)
     - +1.0 ps
     - -30.4 ps
     - 0
   * - after 356 scan delays and 119 hold buffers
     - +1.0 ps
     - +8.0 ps
     - 0
   * - after routing (final report of the ``eco`` variant)
     - -14.1 ps
     - +1.3 ps (sign-off)
     - 11

The ECO added 776 cells and resized 16. Its router rerouted 3,000 nets
(617 old cells abut the edited ones) and reached 0 violations in 8 passes
(9,548, 1,365, 948, 117, 7, 1, 1, 0). A first start of the stage was
stopped twice, once for the sizing and once for the SDC, before its router
had finished; the figures are those of the third.

Sign-off
--------

``signoff run signoff/mouhoun_arw.toml`` on the ECO's layout, 50 min:
SIGNOFF FAIL, 23 checks passed. Against r18:

.. list-table::
   :header-rows: 1

   * - check
     - r18
     - r21
   * - slack
     - setup -24.9 ps (2 endpoints), hold -7.4 ps at SS, -5.0 ps at FF
     - setup -14.1 ps at SS (12 endpoints, 85.7 ps in all); hold met in
       every mode and corner (+1.3 ps)
   * - electrical
     - 50 pins over 320 ps at SS, 12 at FF
     - 11 at SS (worst ``output468/Y``, 335.2 ps), 5 at FF
   * - clocks, port skew at SS
     - 226.9 ps, 125 of 745 port registers over 56 ps
     - 62.0 ps, 5 of 744 over (``u_admission/slot_credits[3][2]`` at
       704.7 ps against a mean of 642.7 ps); TT and FF within
   * - clocks, clock-pin slew at TT
     - 7 pins over 60 ps (worst 122.5 ps)
     - 21 pins over (worst 130.8 ps, ``u_lookup/read_group[1]``)
   * - routing
     - 3 M3 spacings at the banks' top edges
     - clean; fails only because the pending row ``mouhoun_arw:routing``
       names nothing that fails
   * - mutants
     - 23 of 30, 19 of 20
     - 23 of 30, 19 of 20
   * - levels
     - passed
     - failed: the partition's sign-off report predates the RTL change
       0892183 to ``rtl/mouhoun_arw.sv``
   * - power, ir, drc, lvs, gatesim, bench, coverage
     - passed
     - passed (power 81.5 mW at the workload, SRAM part an estimate)

The worst setup path runs through two of the ECO's hold buffers: from
``u_merge/full_sel[3]`` through the merge buffer's OR4x1 (228.8 ps of
slew) and ``u_assoc_table/hold10698`` (88.0 ps) into bank 2's
``wd_in[11]``. Hold repair kept 0 ps of setup on placement estimates, and
the routed wires took 14 ps more. The new slew misses are also on nets that
the ECO rerouted: ``output468`` (another ``s_axi_rdata`` port buffer) and
the B1 pins of nine AO cells in the merge buffer behind one select net.

The clock-pin slew misses are on leaf nets of gated trees whose few sinks
lie far apart: ``clknet_2_1_0_u_lookup/_0705_`` drives 7 registers spread
over 84.6 x 53.7 um from one BUFx12 (135.9 ps at SS at the far pins), the
merge buffer's ``_07711_`` and ``_07712_`` leaves and ``u_merge/_4079_``,
``_4080_``; one ICG clock pin on the trunk (``u_lookup/_1534_``) reads
203.3 ps at SS. The five port registers over the window are
``u_admission``'s credit registers, about 62 ps after the mean of the top's
registers at SS.

Flat timing
-----------

``make flat-timing`` on the same layout (both levels' netlists and
sign-off's SPEF) fails:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r21
   * - setup, SS
     - -111.5 ps, 174 endpoints
     - -19.1 ps, 12 endpoints (``u_part3``'s ``wait_credit_return[1]``
       into its root gate's enable)
   * - hold, SS and FF
     - -36.1 ps and -23.0 ps
     - -21.7 ps at both, 18 and 277 endpoints, at the west ports
       (``desc2_valid`` into ``gen_skid[2].u_skid/out_valid``); across the
       partitions' edges +79.0 ps at SS and +15.2 ps at FF
   * - partitions against the top's registers, SS
     - 66.6 to 106.1 ps ahead
     - ``u_part0`` 31.8 and ``u_part1`` 23.0 ps early, ``u_part2`` 71.5
       and ``u_part3`` 71.2 ps early (limit 56)
   * - the same, FF
     - 38.7 to 52.4 ps
     - 26.8 to 41.5 ps early, within the limit
   * - shift mode
     - not read
     - setup met; hold -2.3 ps at FF on 6 endpoints

The flat hold misses at the west ports come from the reference pin of the
port budgets: in the flat netlist ``at_mean_arrival`` takes the mean over
the partitions' registers too, where sign-off takes the top's own. The
south copies' clock pins are reached 63 ps earlier than the north ones
after routing (264 against 327 ps at SS), where the tree balanced them on
placement parasitics; their own insertion is 23 ps longer (307 against
284 ps, at their pins' slew), so they sit 40 ps earlier than the north
pair. The boundary setup path is the one that r21's global routing named:
the partition's credit returns still reach the root gate's enable.

Own checks on the layout: ``make vt-mix`` passes (0% SLVT, 15.7% LVT of
139,643 instances) and ``make utilization`` passes (top 69.3%, partition
55.2%). ``make ir-map`` passes, now with the levels added and each
partition copy at its own virus power (16.1 mW): the virus run drew
97.5 mW at the top, and at 1.25 times that the design reads VDD 1.25% and
VSS 1.51% (the top's drop at ``u_part3``'s and ``u_part2``'s pins, 1.08%
and 1.32%, plus the partition's 0.17% and 0.19%); the top's cells alone
read 0.89% and 1.12%, where r18's read 0.99% and 1.82% with the old M9
offset. ``make handoff`` wrote both levels' views from these layouts, and ``make
shift-sim`` passes through all nine chains of the top (2,944 to 2,949
flops with the partitions', and 176 on ``axi_clk``). The chains are whole,
but ``cts_restitch.tcl`` ordered only 688 of chain 6's 744 top flops and 11
of chain 7's by clock arrival (``scan_chains_cts.txt``): its walk back from
the chain's end stops at a buffer on the shift path that it does not take
out, and the flops ahead of that keep their order by location. Sign-off
found no hold miss in shift mode on this layout.

The partition's sign-off was run again on r10's layout with the present
RTL and signoff 1.6d: SIGNOFF PASS, 29 checks passed. With it, and the
routing rows taken off ``signoff/pending``, the top's ``levels`` and
``routing`` checks run alone (``--only levels,routing``) both pass, so
every check of the top that still fails is on the pending list; a whole
sign-off run of the top has not been repeated.

``make power-table`` on r21 (started again after the partition's sign-off,
which rewrites the files that it reads) passes: idle 2.811 mW of standard
cells, 1.194 mW of it in the clock network, against 22.581 mW at line rate,
12.4% (limit 15%; r18 read 15.4%, with 1.960 mW of clock network at idle);
the power virus draws 42.114 mW of standard cells, and the SRAM banks 12.2,
50.7 and 50.7 mW by their Liberty views, an estimate.

What the next run needs
-----------------------

- The tree: leaf nets of gated groups clustered by distance, so that no
  leaf spans more than about 20 um, and the partitions balanced at the
  slew and wire delay that routing gives their pins (the south pair's
  pins were 63 ps earlier than estimated against the north pair's).
- The port window: the five credit registers of ``u_admission`` about
  62 ps after the mean.
- The ECO: hold repair and the threshold voltage swap with a setup margin,
  and the slew sizing to the flow's ``SLEW_MARGIN``, since rerouting took
  14 ps of setup and 335 ps of slew from what the estimates gave.
- The root gates' enables: the credit returns out of ``part_direct``, a
  change after RTL freeze that the review's proof already covers.

The bank edge strips were tested on a copy of r18's layout, with the wires
of its three violating nets destroyed and ``detailed_route`` run to 24
passes: 0 violations with the strips, 1 of the same kind without them
(``sa_cmd_data[77]`` at bank 2). An M3 track 30 nm outside bank 0's west
edge and bank 3's east edge has the same kind of band for a VIA23's M2 pad;
no wire used it in r18, and no strip covers it.
