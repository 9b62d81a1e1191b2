r22: the top rebuilt from the clock tree on r21's placement
==========================================================

The top was rebuilt from the clock-tree stage at commit a589758 on r21's
placement (the ``base`` variant's ``3_place.odb``, RTL and synthesis
unchanged), with the
fixes that r21's sign-off and a comparison of its layout called for. The
partition was not built again.

What r21's layout showed
------------------------

Three reads of r21's databases, each at SS with the slow Liberty and r21's
final SDC, gave the causes. They were run in a scratch folder with
OpenROAD; the scripts are not part of the flow.

- Clock arrival at every clock pin of r21's final layout on placement
  parasitics (as the clock-tree stage estimates it) against sign-off's SS
  extraction: the registers came 32.3 ps later extracted than estimated on
  average (standard deviation 20.9 ps), the north partitions' pins 6.5 to
  8.7 ps earlier and the south ones 44.1 and 50.2 ps earlier. The south
  copies' pins were driven by one BUFx12 at the spine's north end over
  128 to 132 um, at 221 to 230 ps of slew estimated and 115 to 120 ps
  extracted; the partition's insertion, which the balance reads from its
  table at the pin's slew, was taken about 16 ps too long, and the wire
  itself some 30 ps. Other values of the estimate's clock wire resistance
  (19.3 to 46.2 ohm/um) moved the mean, never the spread (20.6 to 28.5 ps).
- The clock network's cells between the clock-tree stage and the final
  layout: ten BUFx12 of the trunk and of the free tree had been swapped to
  LVT by the setup repair at global routing. On the estimate the groups
  below them came 37 to 90 ps earlier than the tree had balanced them,
  by subtree: the root gates and the partitions 37 ps, the merge 37.5 ps,
  the free tree's registers 48 ps, ``u_inference``, ``u_lookup`` and the
  skid buffers 60 to 90 ps. That, not routing, put the port registers of
  ``u_admission`` 62 ps after the mean.
- The clock pins over the slew limit hung on leaf nets of small gated
  groups whose registers lay up to 139 um apart under one BUFx12
  (``u_lookup``'s ``read_group`` and ``read_seq`` registers, 138 um; a
  leaf of ``u_merge/u_buffer``, 76 um).

Changes
-------

- ``cts_balance.tcl``: a BUFx12 in front of each partition's clock pin,
  1.5 um outside the partition's edge, and a repeater every 60 um on the
  way from the gate's drive buffer (one buffer for the north copies, three
  for the south ones); leaf nets of registers whose loads span more than
  30 um (half perimeter) cut in parts that span less, each part with a
  copy of the leaf buffer at its centre; each group whose registers spread
  unevenly about the mean of every register of clk moved by a chain
  buffer towards it; a root gate's enable keeps 20 ps of setup slack where
  the balance can move delay ahead of the gate.
- ``grt_repair.tcl`` and ``eco.tcl``: the clock network's buffers and
  inverters held from repair (``setDoNotTouch``) and released at the end.
  Clock gates are not held: a held gate stopped the repair of the signal
  net on its enable (RSZ-3006, first try of this run's global routing).
- ``eco.tcl``: the threshold voltage swap and hold repair keep 15 ps of
  setup slack (0 in r21); ``repair_design`` and the ECO's own slew sizing
  work to 10% under the slew limit.

Trials of the clock-tree stage
------------------------------

Each trial ran ``do-cts`` on r21's placement in a variant of its own.
Figures are late arrivals at SS on placement parasitics against the mean of
the 5,649 registers of ``clk`` (r21's final SDC; the AXI port's
registers, on ``axi_clk``, left out).

.. list-table::
   :header-rows: 1

   * - trial
     - latest group before the balance
     - registers about their mean
     - partitions' pins (slew)
     - worst register clock slew
   * - r21 as built
     - 705.7 ps (``u_merge/_8352_``)
     - -32.2 to +71.7 ps, 36 registers beyond 45 ps
     - 37.6 to 229.9 ps
     - 84.2 ps
   * - pin buffers, leaves split also where they serve only gates, partitions 30 ps later
     - 746.0 ps (``u_merge/_8352_``)
     - not measured
     - not measured
     - not measured
   * - pin buffers, leaves of registers split (try 2)
     - 707.4 ps
     - -35.5 to +67.5 ps, 31 registers beyond 45 ps
     - 24.7 to 24.8 ps
     - 59.3 ps
   * - try 2 with late leaves hung one level higher
     - 707.4 ps
     - free group +25.8 ps after the target
     - not measured
     - not measured
   * - try 2 with late leaves hung on the nearest on-time net
     - 707.4 ps
     - free group +20.0 ps after the target
     - not measured
     - not measured
   * - try 2 with groups centred on the mean (taken)
     - 707.4 ps
     - -38.2 to +37.7 ps, none beyond 45 ps
     - 24.7 to 24.8 ps
     - 59.3 ps

Split where they served only clock gates, the seven leaves of the merge
gate's tree that drive its second-level gates lengthened the nets above
them, and every gated group of the merge came 26 to 52 ps later; the
target rose by 40 ps and with it the setup that the root gates' enables
lack (``gen_part_gate[3]`` from -86 to -182 ps). The partitions balanced
30 ps later on the estimate, for the offset between registers and pins
that r21's extraction showed, cost the root gates' enables the same 30 ps,
and r21's north copies sat within the level window without it.

The free tree's registers spread from -7.4 to +67.4 ps about the mean: six
leaves behind one 60 um net from a level-3 buffer at the spine's centre.
Hung elsewhere, those leaves loaded the net that they moved to, and the
whole free group came 20 to 26 ps later. Moving the level-3 buffers to
their loads' centre gained the late leaves 7 to 14 ps and cost their
neighbours 21 ps. Taking one chain buffer from the free group's root
centred its spread instead: -38.2 to +37.7 ps for every register of clk,
with ``u_admission/slot_credits[3]`` at +17.6 ps (+48.6 before).

Clock tree
----------

``make cts-top``, 829 s. The balance took out 130 delay buffers, gave 106
gates a drive buffer and the partitions' pins 8 buffers, moved 68 leaf
buffers to their loads and split 87 leaves with 189 buffers, and added 276
chain buffers of 35.5 ps. The latest group, and so the target, was
``u_merge/_8352_`` at 707.4 ps. The free group then lost one buffer at its
root (its registers from -7.4 to +67.4 ps about the mean of 707.1 ps), and
every group lay within 24.0 ps of the target, the free group at -24.0 ps.
The partitions' pins read 24.7 to 24.8 ps of slew and their registers,
behind them, 7.5 to 14.0 ps before the target. The root gates' enables of
``gen_part_gate[2]`` and ``gen_part_gate[3]`` missed by 13.6 and 86.3 ps
with no delay left after the gate to move ahead of it; the stage's timing
repair then closed them. Setup after the stage's repair: +5.4 ps (r21:
-6.9 ps); 5,580 hold buffers (r21: 5,725).

Global routing
--------------

``make grt-top``, 3,275 s (a first try stopped with RSZ-3006 after
828 s, with the clock gates held from repair). No overflow on any layer
(15.1% of the resources used, 562,595 um of wire). The 1,594 buffers and
inverters of the clock network were held from repair and came out of the
stage with the masters that they went in with (no threshold voltage
swap; r21 had ten). On global-route parasitics at SS and FF:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - before repair
     - -297.6 ps
     - -150,885.8 ps
     - -66.5 ps
   * - after repair_design (506 buffers on 229 nets) and setup repair
       (50 buffers, 387 resized, 232 of them by threshold voltage)
     - -11.3 ps
     - -18.0 ps
     - -66.2 ps
   * - after the scan delays (1,182 buffers), hold repair (1,133 buffers)
       and the last slew repair
     - -11.3 ps
     - -18.0 ps
     - +4.9 ps

The worst setup endpoint after repair is ``u_icv_port/_095_/ENA``, a root
gate of the ICV port. No pin was over the slew limit after repair. Before
repair the worst slews were scan inputs and flop outputs at 640 to 936 ps,
nets that the scan stitching and the tree's hold buffers had left to this
stage's ``repair_design``.

Detailed routing and final report
---------------------------------

``make route-top``, 14 threads, 1 h 15 min, 23.3 GB at its peak. The
violations fell from 22,205 after the first pass to 0 after the ninth
(5,339, 4,182, 458, 39, 21, 16, 16, 0). 498,544 um of wire and 477,509
vias. The final report (``make final-top``, 8 min) read, with the flow's
parasitics from its own extraction: setup -56.3 ps at SS, TNS
-1,349.9 ps; hold -16.3 ps; 18 slew violators (r21: -33.4 ps, -220.3 ps,
-18.3 ps, 20 violators); 50,515 standard cells with taps and without fill.

ECO
---

``make eco-top`` from the routed database. ``eco.tcl`` read, on the
extracted parasitics, setup -56.3 ps (worst endpoint an input of
``u_assoc_table/gen_bank[2]``'s bank), hold -24.3 ps, 18 pins over the slew
limit (``output465/Y`` at 422.1 ps, the port buffers of the north AXI
pins). ``repair_design`` to 10% under the limit resized 12 cells and put
19 buffers on 44 nets, the ECO's own slew sizing swapped 28 drivers a size
up, and the threshold voltage swap, keeping 15 ps of setup, took 36 cells
to LVT: setup +15.1 ps on the ECO's parasitics. The scan delays (403
buffers) and hold repair (3 buffers) left setup +15.6 ps and hold +8.0 ps;
662 cells added, 39 moved or resized, 36 swapped in place.

The ECO's report after repair listed about 200 of the partitions' input
pins over 320 ps of slew (up to 695.2 ps at ``u_part3/fe_in_desc[7]``):
after its own slew sizing, ``eco.tcl`` set the design's limit back to
320 ps, and a design limit applies to every pin, the partitions' inputs
too, whose Liberty view sets none. Sign-off does not limit those pins, and
no repair of this run acted on them. ``eco.tcl`` now sets the design's
limit to 1e9 after the sizing, which leaves each cell its own; that change
was made after this run and has not been run.

The ECO's routing (``eco_route.sh``, 12 threads) stopped once with
DRT-1231 at one pin (``u_axi/u_events/g_verdict[4].u_count/value[18]``'s
``SE``), destroyed the wires of its 5 nets and routed on the second try:
10,410, 1,030, 565, 27, 8, 8 and 0 violations. ``make eco-top`` took
1 h 27 min in all (02:15 to 03:42). The final report of the ECO's layout
read, with the flow's own extraction: setup -12.6 ps at SS, TNS -26.4 ps;
hold +0.1 ps; no pin over the slew limit; 51,177 standard cells with taps
and without fill (r21 after its ECO, by sign-off: setup -14.1 ps, 11 pins
over the slew limit at SS).

.. image:: ../doc/images/mouhoun_arw_r22_route.png
   :width: 320

.. image:: ../doc/images/mouhoun_arw_r22_clocks.png
   :width: 320

The pictures are the flow's final report's own (``final_all`` and
``final_clocks`` of the ``eco`` variant), scaled to 640 pixels.

Sign-off's timing checks
------------------------

``signoff run signoff/mouhoun_arw.toml -j 14 --only
corners,parasitics,slack,clocks,electrical`` on the ECO's layout, at
commit e45c001, 21 minutes (the clocks check 1,153 s). The run is no
sign-off: the other checks (DRC, LVS, IR, power, the logic and function
groups, levels) were not run on r22.

.. list-table::
   :header-rows: 1

   * - check
     - r22
     - r21 (whole sign-off)
   * - setup at SS, func
     - -5.2 ps, 2 of 13,776 endpoints, 7.3 ps in all
       (``u_merge/full_sel[5]`` into ``u_assoc_table/gen_bank[2]``'s
       ``wd_in[14]``)
     - -14.1 ps, 12 endpoints, 85.7 ps in all
   * - hold, every mode and corner
     - +3.0 ps
     - +1.3 ps
   * - slew and capacitance
     - no pin over its limit
     - 11 pins over at SS, 5 at FF
   * - port window at SS (56 ps)
     - 64.8 ps, 1 of 743 port registers
       (``u_clock_control/enable_q[1]`` at 759.5 ps, mean 694.7 ps);
       TT and FF within
     - 62.0 ps, 5 of 744
   * - clock-pin slew at TT (60 ps)
     - within on every pin
     - 130.8 ps, 21 pins over
   * - corners, parasitics
     - pass
     - pass

``electrical`` failed only on its pending row, which named nothing open any
more; the row is gone. The setup miss is on the bank's write-data input, as
in r21: the ECO kept 15 ps of setup on its parasitics and sign-off read
20.8 ps less after the ECO's rerouting. The one port register outside the
window is the partition gate's enable register in ``u_clock_control``,
65 ps after the mean. Its leaf, ``clknet_leaf_17_clk_units_regs``, also
drives association bank 0's clock pin, which ``cts_finish.tcl`` hangs on
the nearest register leaf after the tree is built; that leaf's registers
(``u_assoc_table``'s sweep registers, ``u_axi/u_regs/busy``) read the
worst register clock slew of the clock-tree stage's estimate (59 ps at SS
on ``sweep_word``). Their arrivals were not compared.

What the next run needs
-----------------------

- The whole sign-off and the own checks (flat timing, IR, power table,
  vt-mix, utilization, shift simulation) on r22.
- The ECO's setup margin at the banks' write-data inputs, where its
  rerouting took 20.8 ps (a larger margin on paths into the banks, or hold
  buffers placed at the bank pins).
- The port register ``u_clock_control/enable_q[1]`` brought into the
  window: the banks' clock pins on leaves of their own, or the leaf that
  takes a bank measured as a group of its own in the balance.
- The root gates' enables from the partitions' credit returns, still the
  worst at the clock-tree stage: the RTL change that the review's proof
  covers.

Whole sign-off
--------------

``signoff run signoff/mouhoun_arw.toml -j 14`` on the same layout, at
commit 9bf6b65, 41 minutes: **SIGNOFF OPEN**, 26 checks passed, open only
on items under pending rows: slack (setup -5.2 ps, as above), clocks (port
skew 64.8 ps, as above), mutants (23 of 30, unchanged) and record (no top
row in ``runs/signoff.csv``). Routing, DRC (179 of 891 windows), LVS,
grid, IR (0.92% on the sign-off workload), power (82.0 mW, clock network
5.18 mW against r21's 4.79 mW; SRAM power an estimate), levels, goals and
the logic and function groups passed. The own checks were not run on r22.
