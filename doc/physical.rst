Physical design
===============

Mouhoun-ARW is built as one hardened partition, ``arw_partition``, placed
four times around a horizontal spine in the top level, ``mouhoun_arw``. The
partition holds its four window banks (``fakeram_256x64``) and routes on M1 to
M6. The top holds the four association banks (``fakeram_256x128``), the port
registers, admission, inference, both crossbars, the merge and the AXI slave,
and routes on M1 to M7. M8 and M9 carry only power. Both levels are built by
``make`` on OpenROAD-flow-scripts with the project's own scripts in
``flow/``, and the constraints of each mode are in ``constraints/``.

Figures marked *(place)* come from the partition run of ``make
place-partition`` at ``PENDING_ENTRIES`` = 16 (run r01), read by ``make
report-partition``, and figures marked *(synth)* from the same run's
synthesis. Figures marked *(top)* come from ``make place-top`` on that
partition's views (run r02), read by ``make report-top``. The later runs at
12 entries and with scan (r04, r05) kept these outlines, and their figures
are in their records.

Partition floorplan
-------------------

Size
~~~~

The core is sized from the placed area at 53% utilization, where
utilization counts standard cells, tap cells and macros over the core, as
sign-off does.

==========================================  ==================  ==========
item                                        value               source
==========================================  ==================  ==========
cells as synthesized, banks included        24,522              (synth)
standard cells and taps as placed           3,400 um2           (place)
four ``fakeram_256x64`` (16.72 x 42 um)     2,809 um2           LEF
placed total                                6,209 um2           (place)
core at 52.5%                               11,830 um2
core, W x H                                 118.42 x 99.90 um
die, with 0.54 um on every side             119.50 x 100.98 um
==========================================  ==================  ==========

The target is 52.5% and not 53% because the scan flops (``SDFHx1`` in place
of ``DFFHQNx1``) and the hold buffers of the bank inputs are added after
placement. The height is set first, since it must hold two banks one above
the other (84.12 um, a 0.12 um gap keeps both on the row grid) and a strip
of logic below them. The width then follows from the area, and the core
is 1.19 times as wide as it is high. ``scripts/check_floorplan.tcl`` holds
the placed partition to 53% +- 3 and to 1.2 of square.

When ``PENDING_ENTRIES`` changes, the core is derived again in the same way
from the new placed area, and ``DIE_AREA`` and ``CORE_AREA`` in
``flow/arw_partition/config.mk`` are updated together with the top's die.

Window banks
~~~~~~~~~~~~

Every check reads one window word, forwards the queued and buffered
operations onto it and selects one bit of 64 in the same cycle, so the
stripe controller sits between the banks and the bank pins face it. The
banks stand as two stacked pairs against the west and east core edges and
against the north edge, away from the pins. Banks 0 and 1 are on the west
side and mirrored (``MY``), so that their pins, which are all on the
macro's left edge on M4, face east. Banks 2 and 3 are on the east side in
``R0`` with their pins facing west. Each bank has a 2 um keep-out on every
side, where tapcell cuts the rows, and which leaves room for the pins'
escape on M3 to M5. The strip of 15.7 um below the banks and the middle
column take the pending-commit table and the front end, between the stripe
controller and the pins.

Pins
~~~~

Every signal pin is on the south edge on M5, four tracks (0.192 um) apart,
with 1.152 um between interface groups. The south edge faces the spine when
the partition is placed in ``R0`` at the north-west corner of the die, and
the top mirrors the other three instances so that every partition faces the
spine. After mirroring, the east end of each partition lies next to the
die's vertical centre line, so the groups that meet the association banks,
the merge and the clock root take that end.

=================  =====  =====================================================
group              pins   order from the west end
=================  =====  =====================================================
front end in       45     ``fe_in_*``
credits            6      ``wait_credit_return``, ``slot_credit_return``
check              86     ``chk_*``
response           15     ``rsp_*``
ICV                68     ``icv_valid``, ``icv_data``
status             37     ``busy``, ``ready``, ``cnt_*``
commit             89     ``cmt_*``
operations         39     ``op_*``
front end out      44     ``fe_out_*``
clock and test     19     ``clk``, ``rst_n``, ``scan_*``
=================  =====  =====================================================

The 448 pins span 94.5 um of the 119.5 um edge. The supply pins are the M6
straps of the partition's grid.

Top floorplan
-------------

The top has no horizontal routing layer above a partition, since M7 is
vertical and M8 and M9 carry power. Every horizontal connection between the
west ports, the east ports and the partitions therefore runs in the spine,
which crosses the die from west to east between the two rows of partitions.

=========================================  ======================================
item                                       value
=========================================  ======================================
die, W x H                                 268.974 x 322.65 um (1.1996 of square)
channel to the west and east die edges     10.0 um
channel to the north and south die edges   2.0 um
channel between east and west partitions   9.97 um
spine height                               116.69 um
``u_part0``, ``u_part1``                   north-west ``R0``, north-east ``MY``
``u_part2``, ``u_part3``                   south-west ``MX``, south-east ``R180``
=========================================  ======================================

The die follows from the partition and the plan's two bounds, 1.2 of square
and channels of 10 um at most. Its width is two partitions, the middle
channel and the two channels to the west and east edges, all 10 um, and its
height is 1.2 times the width. The north and south channels take 2 um, so the
spine gets the rest: 116.69 um, the upright association bank (84 um) with
16.3 um above and below it for the crossbar wires. The banks block M1 to M4;
the wires cross them on M5 to M7 or pass beside them. A spine of 92 um, with
4 um beside the banks, overflowed in global routing (run r09), and the
channel widths come from ``PARTITION_EDGE_X`` and ``PARTITION_EDGE_Y`` in
the top's ``config.mk``, which ``macros.tcl`` checks against the 10 um
bound.

The north and south channels have room for one row of cells. Over a
partition the core's edge cuts the M6 VSS strap of the north channel to
32 nm, so that such a row's ground reaches the grid only through that
sliver, and a hold buffer placed there read 9.71% of VSS drop (run r13).
The rows' keep-out around macros is therefore 1.62 um high
(``MACRO_ROWS_HALO_Y``), which leaves no row in either channel along a
partition, and 1.08 um wide. The channels' ends at the middle channel keep
their rows for the port logic of the north pins. The tie cell of a constant
AXI output, placed at its pin, then lies 34 um from the nearest row, so
detailed placement at the top may move a cell up to 1,000 um across and
400 um up or down (``DETAIL_PLACEMENT_ARGS``).

The four association banks stand in a row at the middle of the spine as two
back-to-back pairs (``R0`` then ``MY``). The inner pin edges face each other
across a 20 um logic column, and the outer pin edges face the inference and
admission logic to the west and the merge to the east. The crossbars run
along the north and south edges of the spine, next to the partition pins.

==============================  =====  ======  ==================================
ports                           edge   layers  place
==============================  =====  ======  ==================================
descriptors and verdicts        west   M4, M6  the spine's height, group 0 north
ICV results                     east   M4, M6  the middle of the spine's height
AXI4-Lite slave                 north  M5, M7  the middle third, split around
                                               the clock and test pins
clocks, resets and scan         north  M5, M7  6 um at the centre, over the
                                               middle channel
==============================  =====  ======  ==================================

The 716 west pins take 92 um at 0.128 um, alternating between M4 and M6, so
each layer has a pin every 0.256 um. The AXI pins come down on M7 over the
north partitions and on M5 and M7 in the middle channel. The M7 straps end
0.07 um short of the north edge, so ``pin_clearance.tcl`` moves each north
pin to the nearest track whose wire clears every strap of its layer by two
pitches. At one pitch the router's wires from four pins still met the
straps' ends (M7 spacing, r13).

Clocking
--------

Each partition's clock pin is driven by a root clock gate at the top
(``arw_clock_gate``, one ``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``), and
the merge has a root gate of its own. Registers that share an enable get an
ICG from synthesis (Yosys ``clockgate`` ahead of flop mapping). Their SE is
tied low in the netlist and is joined to ``scan_en`` when the chains are
stitched. A partition has 41 such gates (synth).

The five root gates are moved after global placement
(``flow/mouhoun_arw/global_place.tcl``) into a row 4.3 um below the mouth of
the north channel, where the clock enters the spine, and detailed placement
legalizes them. Each partition gate then drives a ``BUFx12`` of its own,
placed beside it, which drives the wire to the partition's clock pin. The
channels between the partitions, and the strips between the partitions and
the west and east edges, carry soft placement blockages, so that the clock,
AXI and scan wires and the straps have them to themselves.

The clock enters the top on the north edge, 100 um above the spine. Before
the tree is built, ``flow/mouhoun_arw/cts_trunk.tcl`` takes the bank clock
pins off the net (``flow/common/cts_detach_srams.tcl``) and builds the
ungated trunk by hand: a ``BUFx12`` at the port, one where the north channel
meets the spine, and from there the five root gates directly and one
``BUFx12`` for the rest of the top's tree. Driven straight from the port,
the tree builder's first buffer saw 246 ps of slew at SS, and its macro tree
put three levels of buffers ahead of the root gates, which stand side by
side (run r14's placement).

The tree builder then builds the tree behind every gate and the free tree
from ``BUFx12``, with clock wires estimated on M5
(``flow/common/set_rc.tcl``, passed to every stage as
``LAYER_PARASITICS_FILE``). The partition was built and signed off on the
platform's estimate of 51 ohm/um, since this flow never read the
``SET_RC_TCL`` that its commands name (run r12). The bank clock pins join
the nearest leaf of the free register tree afterwards
(``flow/common/cts_finish.tcl``), so that the banks are clocked with their
flops and not on a macro tree of their own.

``flow/mouhoun_arw/cts_balance.tcl`` then brings every group of ``clk`` to
one latency at the slow corner, that of the latest group. A group is the
free registers, the registers behind one clock gate, or one partition,
whose registers sit behind its clock pin by the partition's own insertion
at the pin's slew. ``make partition-insertion``
(``scripts/partition_insertion.tcl``) measures that insertion on the
partition's final layout, at SS, TT and FF, for pin slews from 10 to
200 ps, and the balance reads the late mean at SS (305 ps at 20 ps of
slew). The four copies had read 284.5 to 314.5 ps in r13's flat timing
because the south copies' pins were reached over 130 um of wire at up to
165 ps of slew. The balance works in six steps:

#. The tree builder's delay buffers, which it puts ahead of the gates to
   balance its macro and register trees, are taken out (120 on r14's
   placement).
#. Each gate gets a ``BUFx12`` beside its output, since an ``ICGx1`` cannot
   drive a tree's root wire. Each partition's clock pin gets a ``BUFx12``
   1.5 um outside the partition's edge in front of it, and the wire from
   its gate's drive buffer a repeater every 60 um: one buffer for each
   north copy, three for each south copy, whose pins lie 128 to 132 um
   from the gates. In r21, with one ``BUFx12`` at the gate, the south pins
   read 221 to 230 ps of slew on the estimate and 115 to 120 ps extracted,
   so the balance took their insertion, and their wire, longer than
   routing gave them, and they sat 71 ps before the top's registers. Each
   leaf net of registers whose loads span more than 30 um (half perimeter)
   is cut in parts that span less, each part with a copy of the leaf
   buffer at its centre (r21: leaves of small gated groups spanning up to
   139 um, and 21 clock pins over 60 ps of slew at TT), and a leaf buffer
   more than 10 um from the centroid of its registers moves to it. Leaves
   that serve only clock gates stay as the tree builder made them: split,
   they lengthened the nets above them and took the merge's gated groups
   26 to 52 ps later (a trial of r22).
#. The delay that each group lacks is added in ``BUFx4`` chains, top down:
   a gate takes what every group below it lacks, and the rest goes further
   down. A root gate takes its delay after it, where an idle gate stops it,
   and a gate behind another gate ahead of its clock pin, which keeps the
   time that its enable has. Only the free registers take delay on the
   ungated tree.
#. Two rounds correct each group at its own entry on the measured delays.
#. A root gate whose enable then has less than 20 ps of setup slack takes
   buffers of its delay from after it to ahead of it.
#. A group whose latest register lies further after the mean of every
   register of ``clk`` than its earliest lies before it, by more than a
   chain buffer, loses a buffer at its entry, and one the other way gains
   one. Sign-off centres the port window on that mean. The free tree's
   registers spread from -7.4 to +67.4 ps about it on r22's placement,
   six of its leaves behind one 60 um net from a level-3 buffer; with a
   buffer fewer at its root, every register of ``clk`` lay within
   38.2 ps of the mean.

On run r14's placement the groups then lay within 21 ps of 737.8 ps, and
every top register of ``clk`` within 51.7 ps of their mean, against 56 ps
for port registers. The ungated tree held 126 ``BUFx12`` and 27 ``BUFx4``,
against 229 ``BUFx12`` from the tree builder's balance, and drew 0.90 mW at
SS against 1.27 mW (clock activity on the ungated buffers alone, an STA
estimate). Last, each top scan chain is ordered again
(``cts_restitch.tcl``): by clock arrival in bins of 30 ps, the latest bin
first, and in a serpentine by location inside a bin, so that a shift step
between bins always goes to an earlier register. The chains keep their
flops and their ends, and the chain-end buffers are renamed
``scan_end_N``.

``axi_clk`` has a tree of its own, and every path between the two clocks is
timed as synchronous. ``cts_finish.tcl`` measures the mean arrival at the
registers of both clocks at the slow corner and puts a chain of ``BUFx12``
at the ``axi_clk`` root that brings its registers towards the core clock's
mean. Timing is then repaired against the port budgets of the built tree,
with the mode SDC read again.

Each gate's enable is the registered ``enable_q`` of
``rtl/arw_clock_control.sv`` ORed with the transfer terms that nothing
earlier announces (merge lanes, commit credits, credit returns and the
``axi_clk`` port's busy). The root gates get the clock about 180 ps after
the edge and their registers at the common latency, so an enable path has
the period less its gate's subtree. The merge's subtree is the deepest of
all, and the partitions' ``cmt_valid`` reached its enable directly, which
read -283 ps at placement on the balanced tree. The merge gate now stays
open while any partition reports busy, which holds in every cycle in which
a partition shows a commit, and ``cmt_valid`` leaves its enable pin.

Global routing at the top keeps a track reserve of 0.15 on M2 to M5 and 0.05
on M6 and M7, and the root nets of the trees behind the units' clock gates
lose the tree builder's double-spacing rule
(``flow/mouhoun_arw/grt_layers.tcl``, sourced before global routing only).
Every bank is read from the west and written from the east, and over the
banks M6 is the only horizontal layer, so the horizontal tracks past the
bank row are the top's scarce resource (r11, r12).

After global routing the top repairs by its own sequence
(``flow/mouhoun_arw/grt_repair.tcl``, with the flow's own repair switched
off): repair_design, setup repair to a margin of 30 ps
(``GRT_SETUP_MARGIN``), then delay on short scan inputs alone
(``flow/mouhoun_arw/scan_hold.tcl``: a chain of ``BUFx2`` cells between a
scan input and its net, so that no functional load sees them), then the
flow's hold repair. The clock network's buffers and inverters are held
from these repairs (``setDoNotTouch``) and released after them: in r21 the
setup repair here swapped ten ``BUFx12`` of the trunk and the free tree to
LVT, which took the groups below them 37 to 90 ps earlier than the tree had
balanced them. The clock gates are not held, since a held gate stops the
repair of the signal net on its enable (RSZ-3006). On the global-route
parasitics the shift steps into
``u_inference`` missed hold by up to 124 ps, and the flow's repair alone
stalled on them (r13). The routed top read 55 ps less setup slack than
global routing had (r13), hence the margin, which hold repair keeps too.
Every repair of the top keeps slew 20% under the limit (``SLEW_MARGIN``),
since 108 pins exceeded it after global routing and 316 after detailed
routing (r13). Detailed routing of the top runs on 14 threads, alone on the machine (about 23 GB), and
stops after 24 passes.

ECO
---

The partition's routed database is finished by ``flow/arw_partition/eco.tcl``
before its views are written. It reads the parasitics that the final report
extracted, renames the chain-end buffers of the scan chains without
brackets, puts a ``BUFx12`` next to each bank clock pin between the pin and
its register leaf, buffers ``scan_in[7]``, which reached its flop directly,
repairs hold to 8 ps with cells of the same footprint, and routes again
only the nets of new cells. Every cell of the routed layout is locked while
the placer legalizes the new ones, so that no routed net loses its pins'
places (run r10). After the final report has extracted the result,
``flow/arw_partition/eco_vt.tcl`` swaps the LVT cells on the worst path of
each endpoint under 5 ps of hold slack to their RVT twins, which share
footprint and pins and so keep every wire. ORFS then writes the final report, netlist, parasitics and
GDS of this variant (``build/orfs/results/asap7/arw_partition/eco``), which
sign-off and the top read.

The top's routed database has an ECO of its own (``make eco-top``), on the
parasitics of its final report, in three runs of OpenROAD:

- ``flow/mouhoun_arw/eco.tcl`` reads the extracted parasitics with placement
  as the source of the estimates of changed nets, and runs repair_design,
  setup repair by swapping cells between RVT and LVT in place (the two share
  size and pins, so no wire changes), ``scan_hold.tcl`` and hold repair.
  Cells that were there before stay locked while new and resized ones are
  legalized. Global routing of the whole netlist ahead of repair replaces
  the extracted parasitics with its own estimates on every net (run r15), so
  they are read after it, and this run has no global routing.
- ``flow/mouhoun_arw/eco_replay.tcl`` copies its edits, by name, onto the
  routed database inside global routing's incremental bracket, so that only
  the changed nets get new guides, routed around the usage of all the
  others.
- ``flow/mouhoun_arw/eco_route.tcl``, repeated by ``eco_route.sh`` where a
  pin is left without an access point (DRT-1231), routes again the nets of
  the new and moved cells, of the cells that abut them and of the router's
  leftover violations.

The final report then extracts the result, and
``flow/mouhoun_arw/eco_vt.tcl`` mends what is left on those parasitics by
threshold-voltage swaps alone, which keep every wire. First, the RVT cell
that drives each net with a pin within 3% of its slew limit (320 ps for the
standard cells, 227 ps for the fakeram pins) or over it, a register too, is
swapped to its LVT twin where that lowers the net's slew and keeps the
cell's setup and hold slack at their margins (5 ps and 3 ps) or no worse.
Then each endpoint under the hold margin has the LVT cell nearest it on its
worst path swapped to RVT, and each endpoint under the setup margin the RVT
cells of its worst path to LVT, each swap taken back where it costs the
other kind of slack its margin or puts a pin on the cell's nets over its
slew bound; a cell taken back for slew is not chosen again, so that the
path's next cell is tried. A root clock gate whose enable stays under the
setup margin is then swapped to LVT where the other slacks allow, and hold
is repaired once more. An RVT cell drives more weakly than its LVT twin,
so a hold swap slows the edges of the nets that the cell drives.

ORFS then writes the final report and GDS of this variant
(``build/orfs/results/asap7/mouhoun_arw/eco``). In r15, with global routing
run on the whole netlist after repair, the nets routed again detoured; with
the copy (r17) 10 nets came out over 1.5 times their capacitance. The ECO
repairs setup only by threshold-voltage swaps: in both runs of r13, which
ran a full setup repair, its gate clones and buffers were legalized far from
their drivers around the locked cells, and setup fell from -95.1 ps to
-296.4 and -262.7 ps. Runs r17 to r20 also balanced the clock tree's groups
on the routed layout, shifting whole groups by buffers for setup. That gave
a port skew of 226.9 ps and put the partitions 66.6 to 106.1 ps ahead of the
top (r18), so the tree is balanced once, for latency, at the clock-tree
stage, and the ECO leaves it alone.

Power grid
----------

==========  ========  ============  ==========  ============================
level       layer     width (um)    pitch (um)  use
==========  ========  ============  ==========  ============================
both        M1, M2    0.018         0.54        rails
both        M5        0.120         2.16        straps, banks' M4 pins join
both        M6        0.288         4.32        straps; partition supply pins
top         M7        0.544         5.40        straps over everything, join
                                                the partitions' M6 pins
top         M8, M9    1.600         12.0        mesh under the bumps
==========  ========  ============  ==========  ============================

Each pitch holds one VDD and one VSS strap. Bumps are on a 48 um grid over
the whole die, centred on it (6 x 7 bumps on the present die), with VDD and
VSS alternating in a checkerboard. Each bump feeds sign-off through three
points on every M9 strap of its net under its 20 um pad.
``scripts/bump_sources.tcl`` reads the M9 straps from the top's floorplan
and writes these points into ``signoff/mouhoun_arw.toml``. The M9 straps are
offset from the bumps (``flow/mouhoun_arw/pdn.tcl``) so that every pad
covers two straps of its own net, 3 um and 9 um from its centre, and each
rail is fed at 126 points.

The plan's estimate of 60 to 90 mW over the die gives 0.9 to 1.4 W/mm2, so
the top's M7 to M9 mesh is dense from the first floorplan.

IR drop
~~~~~~~

The specification's IR limit is 3% per rail at 1.25 times power-virus power.
Static drop is proportional to current, so at the power-virus power itself
the limit is 2.4%. It is split between the levels because their drops add:

==============================================  ==============  ==============
share                                           virus power     1.25 x virus
==============================================  ==============  ==============
top, bump to partition pins and to top cells    2.0% (14.0 mV)  2.5% (17.5 mV)
partition, supply pin to cell                   0.4% (2.8 mV)   0.5% (3.5 mV)
design                                          2.4% (16.8 mV)  3.0% (21.0 mV)
==============================================  ==============  ==============

Millivolts are at the typical corner's 0.7 V. Sign-off's ``ir`` check
applies the two shares at the workload's power (``ir_drop_pct`` in each
level's limits file). The power-virus figures below come from ``make
ir-map``, which runs sign-off's power and ir checks on the bench's virus run
and scales the drop by 1.25.

The levels are analysed apart. The partition's run feeds its M6 supply
pins at the ideal supply and gives the drop from pin to cell. The top's run
treats each partition as one load on those pins and gives the drop from the
bumps to the partitions' pins and to the top's cells. A cell in a partition
sees both, so the design's figure for a rail is the top's drop at the
partitions' supply pins plus the partition's drop at its own virus power,
both at 1.25 times the virus run's power. The top's voltage file holds one
point for each partition (``u_part0`` to ``u_part3``), and the worst of the
four is taken. A top cell sees the top's drop alone, so the top's worst cell
is judged against the top's share. ``make ir-map`` maps each level, and
``scripts/ir_design.py`` adds the levels and judges each rail's sum against
3%. The design figures of the runs before r21 were added up in the same
way, from the voltage files of r18 and of the estimate, and from the maps
of r13 and r14.

The partition's drop is that of its final layout (r10, 16.1 mW before
scaling): VDD 1.18 mV (0.17%) and VSS 1.34 mV (0.19%), both at bank clock
buffers near its north edge, farthest from its supply pins. Note that the
top's run counts each partition at 14.25 mW, the power of the partition's
sign-off run at the workload, which is sign-off's default for a hardened
block, and not at its virus power, so the top's drop at the partition pins
in those rows is somewhat low. From r21 on, ``make ir-map`` sets each copy
to the power of the partition's own virus run. Each bank's Liberty views
carry 1.345 pJ on each edge of ``clk`` and 0.13 mW of leakage, about 2.5 mW
at 893 MHz whether the bank is accessed or not, and sign-off adds 0.8 mW to
each ``fakeram_256x128``. The IR runs therefore take about 2.5 mW per window
bank and 3.3 mW per association bank, above the specification's 1.2 and
2.0 mW at an access a cycle, so every IR figure here is an estimate and a
pessimistic one.

.. list-table:: Power-virus drop at 1.25 times the virus run's power
   :header-rows: 1

   * - run
     - VDD, top cells
     - VDD, partition pins
     - VDD, design
     - VSS, top cells
     - VSS, partition pins
     - VSS, design
   * - r13
     - 0.93%
     - 0.92%
     - 1.09%
     - 12.16%
     - 1.63%
     - 1.82%
   * - r14
     - 0.98%
     - 0.93%
     - 1.10%
     - 1.79%
     - 1.64%
     - 1.83%
   * - r18
     - 0.99%
     - 0.94%
     - 1.10%
     - 1.82%
     - 1.64%
     - 1.83%
   * - r18's layout with r21's M9 offset (estimate)
     - 1.02%
     - 0.96%
     - 1.13%
     - 1.30%
     - 1.18%
     - 1.37%
   * - r21
     - 0.89%
     - 1.08%
     - 1.25%
     - 1.12%
     - 1.32%
     - 1.51%

Design figures are summed before rounding. The top's worst VDD cell in r14
and r18 is ``clkbuf_0_clk_regs`` and its worst VSS cell
``clkbuf_1_1__f_merge_clk_regs``, both at x = 126.1 um in the logic column
between the banks. The virus run drew 90.1 mW at the top in r13 and 91.7 mW
in r18. The voltage files of r13 and r14 were not kept, so their drops at
the partition pins were read back from the colour of the pins' square in
the maps of those runs. ``scripts/ir_map.py`` colours each square on a
linear scale up to the map's worst drop, and read in the same way, r18's map
gives its voltage files' figures to within 0.01%. On r13's VSS map, whose
scale runs to 12.16%, the reading is good to about 0.03%.

In the maps below, each square of 1 um shows the worst drop in it, from blue
(none) to red at that map's worst drop, white over 3% and black where no
cell lies. Colours therefore compare only within one map. A partition or a
bank is black except for one square at its centre, where the top's run
reports the voltage at its supply pins.

.. figure:: images/arw_partition_ir_VDD.png

   Partition, VDD, r23 (worst 0.17%).

.. figure:: images/arw_partition_ir_VSS.png

   Partition, VSS, r23 (worst 0.19%).

North channel VSS, r13 to r14
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In r13 one row of cells ran along the north channel over each north
partition. There the core's edge cuts the channel's M6 VSS strap to a 32 nm
sliver, and the row's ground reached the grid through that sliver alone. The
map read VSS 12.16% (85.1 mV at ``hold8418``, at (99.1, 321.8) um), and
sign-off read 9.71% at the workload. r14 raised the rows' keep-out around
macros to 1.62 um (see Top floorplan), which leaves no row in the north and
south channels along a partition. VSS fell to 1.79%, with its worst in the
logic column between the banks, and the drop at the partition pins stayed
where it was.

.. figure:: images/mouhoun_arw_ir_VSS_r13.png

   Top, VSS, r13, before the fix (worst 12.16%, the row north of the
   partitions in white).

.. figure:: images/mouhoun_arw_ir_VSS_r14.png

   Top, VSS, r14, after the fix (worst 1.79%).

VSS feed at the bumps, after r18
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to r18 the M9 straps had a fixed offset of 3.0 um. A VSS pad then
covered one strap and a VDD pad two, so VSS was fed at 63 points and VDD at
126, and in r18 VSS read 1.82% against VDD's 0.99%. The offset is now
computed from the bump positions (``pdn.tcl``), and the rebuilt top of r21
is the first layout built with it.

The figures after the fix are an estimate by OpenROAD's
``analyze_power_grid`` on r18's layout, with the grid rebuilt by the present
``pdn.tcl``, the kit's resistances, the bump feed points and the virus run's
instance powers (91.7 mW, the partitions at 14.25 mW as in sign-off). On
the grid as built, the same estimate gives r18's figures and r18's map, so
it reproduces sign-off on this layout. With the new offset it gives VSS
1.30% and VDD 1.02%, and 1.37% and 1.13% for the design. The map after the
fix is drawn by ``scripts/ir_map.py`` from that estimate's voltage files.
The rebuilt top, r21, read VSS 1.51% and VDD 1.25% for the design (``make
ir-map``): its virus run drew 97.5 mW at the top, with each partition copy at
its own virus power of 16.1 mW, and the worst drops are at the south copies'
supply pins. Its top cells read VSS 1.12% against 1.82% in r18. r23, on the
same grid, reads the same design figures, VSS 1.51% and VDD 1.25% (virus
run 97.4 mW at the top, each partition copy at 16.0 mW; top cells VSS 1.21%
and VDD 0.99%).

.. figure:: images/mouhoun_arw_ir_VSS_r18.png

   Top, VSS, r18, before the fix (worst 1.82%).

.. figure:: images/mouhoun_arw_ir_VSS_r18_offset_estimate.png

   Top, VSS, r18's layout with r21's M9 offset, an estimate and not a
   sign-off figure (worst 1.30%).

.. figure:: images/mouhoun_arw_ir_VSS.png

   Top, VSS, r23 (worst 1.32%, at ``u_part2``'s supply pins; top cells
   1.21%).

.. figure:: images/mouhoun_arw_ir_VDD.png

   Top, VDD, r23 (worst 1.08%, at ``u_part3``'s supply pins; top cells
   0.99%).

Port budgets
------------

A crossing between the partition and the top is one cycle (1,119.8 ps). The
sending level owns 45% of it, the receiving level 45%, and the top's wire
10%.

==================  ==========  ==========  ==================================
partition port      delay       share       meaning
==================  ==========  ==========  ==================================
input               616 ps      55%         arrives after the top's 45% and
                                            the wire's 10%
output              616 ps      55%         must leave within the partition's
                                            own 45% (504 ps)
==================  ==========  ==========  ==================================

Every partition port is such a crossing, the reset, the counter select and
the scan ports included. Both delays count from the mean clock arrival at
the partition's registers (``at_mean_arrival``), and the minimum delays are
0. The top's port budgets are those of the statement of work and are set in
``constraints/mouhoun_arw.func.sdc``.

In shift mode both clocks run at 10 ns with ``scan_en`` held at 1, and every
port has 4 ns. The flow times with ``scan_en`` free so that the scan paths
get hold repair, and sign-off holds it at 0 or 1 in each mode.

Placement results
-----------------

Timing at placement is read with ideal clocks and placement parasitics,
with the derates and uncertainties of the functional mode.

==============================  ============  ==========
figure                          value         source
==============================  ============  ==========
placed cells, banks included    23,510        (place)
utilization                     52.5%         (place)
setup WNS, slow corner          +26.0 ps      (place)
setup TNS, slow corner          0 ps          (place)
hold WNS                        +8.7 ps       (place)
LVT share of cells              14%           (place)
SLVT share of cells             0%            (place)
==============================  ============  ==========

=========================================  ===========
unit                                       placed cells
=========================================  ===========
port registers, status and port buffers    1,727
queue front end (``u_front_end``)          565
pending-commit table (``u_pending``)       10,597
stripe controller (``u_stripe``)           10,621
total, four banks included                 23,510
=========================================  ===========

The pending-commit table holds its age matrix (1,374 cells) and ICV lookup
(701), and the stripe controller its write buffer (6,206) and operation
queue (2,689). The partition is 1,510 cells over the planned 22,000 before
the hold buffers and the tree are added.

The worst setup paths start at ``rst_n``. The reset arrives at 616 ps and
reaches some 1,200 flops through four levels of buffers, and it leaves 26 ps
at the slow corner::

    616.00  616.00 ^ input external delay
     46.58  666.25 ^ input259/Y (BUFx8_ASAP7_75t_R)
     95.64  761.89 ^ place3113/Y (BUFx6f_ASAP7_75t_R)
    115.37  949.65 ^ place3102/Y (BUFx2_ASAP7_75t_R)

The worst path between registers runs from a window bank's read data
through forwarding and the 64:1 select into the pending-commit table, with
about 81 ps to spare. The enables of the input registers (``chk_valid``,
``fe_in_valid``) fan out to some 100 flops each and keep more than 170 ps.

The final partition (run r10, sign-off figures from ``runs/signoff.csv``
and the run's report):

==============================  ============================
figure                          value
==============================  ============================
placed cells                    24,157
utilization                     55.2%
setup slack, SS                 +37.1 ps
hold slack, FF                  +3.4 ps
clock latency, skew             332 ps, 30 ps
power at the workload           14.25 mW (SRAM part an estimate)
IR drop at the workload         0.15% (limit 0.4%)
==============================  ============================

The top at placement, on the same conditions:

==============================================  ============  ==========
figure                                          value         source
==============================================  ============  ==========
placed cells, partitions and banks included     31,604        (top)
cell utilization of the spine and channels      19%           (top)
setup WNS, slow corner                          -40.9 ps      (top)
setup TNS, slow corner                          -1,080 ps     (top)
hold WNS                                        -4.4 ps       (top)
LVT share of cells                              19%           (top)
==============================================  ============  ==========

The top holds 31,596 cells besides its eight macros, against the 15,000 of
the plan. The merge with its buffer, commit FIFOs, lanes and drop queue
takes 17,899 of them, and the AXI slave 4,669.

Three paths miss. The AXI read data register (``u_axi/u_regs/response_data``)
is reached from the AXI request register on ``axi_clk`` in one ``clk``
cycle through the address decode and a wide read multiplexer (-40.9 ps).
The merge buffer's entries (``u_merge/u_buffer/entries``) are reached from
``u_merge/m3_index`` through a chain of a dozen AND gates, which is a
ripple structure on the update (-38 ps, 41 endpoints), and
``u_merge/out_release`` misses by 30 ps. The hold misses are at input ports
before the clock tree and hold repair.
