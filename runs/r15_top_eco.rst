r15: the top's ECO on r14's routed layout, with the clock tree balanced
======================================================================

The scripted ECO (``make eco-top``) on the routed top of r14, on the
parasitics that r14's final report extracted. The flow before the ECO is
r14's (commit 151fca0); the ECO's scripts are at the commit that adds this
record.

Why the clock tree
------------------

r14's worst setup path at SS ran from ``u_lookup/ovr_sa[4]``, a free
register of ``clk`` clocked at 916 ps, to ``u_lookup/entry_t[38]``, behind
the lookup's clock gate and clocked at 723 ps (sign-off's SS report). The
arrival of every register's clock at SS on r14's sign-off parasitics, by
the group that feeds it (a probe in OpenROAD, not part of the flow):

- the free registers of ``clk`` at 914.6 ps on average (871 to 1,008 ps),
  fed through a chain of 16 single-fanout buffers;
- those of ``axi_clk`` at 735.8 ps, fed through a chain of 13;
- the groups behind the top's clock gates from 744 ps (``u_merge/_8351_``)
  to 955 ps (``u_merge/g_commit_fifo[1].u_fifo/_1503_``), most between 800
  and 860 ps;
- the partitions' registers (their clock pins plus 278 ps) at 759 to
  800 ps.

The tree builder had balanced these on placement estimates
(``cts_balance.tcl`` read 892.8 ps for the free registers and 857.5 ps for
the lookup's gate); after routing the free registers came out later and
the gated groups earlier.

Changes
-------

- ``flow/mouhoun_arw/clock_balance.tcl`` (sourced by the ECO's first run,
  ``eco_clock.tcl``) finds the tree's groups: the free registers of each
  root clock, each clock gate's own registers (a partition's gate, with no
  register of its own, is a group too) and each partition. Each group has
  an entry pin and, ahead of it, the chain of single-fanout buffers that
  only it uses. For every pair of groups it reads the worst setup slack at
  the slow corner and the worst hold slack at each corner of the paths
  between them (paths under 250 ps of setup slack and 150 ps of hold slack,
  2,377 pairs of 116 groups). Shifts in whole buffers (33.6 ps at the slow
  corner, 15.6 ps at the fast, the chains' mean) then follow from
  difference constraints, solved by Bellman-Ford: setup between groups at
  least a target, hold at least -30 ps, at most six buffers added at an
  entry, no more taken out than its chain holds. The target rises in steps
  of 5 ps up to +10 ps; where a cycle of constraints cannot hold, its setup
  pairs keep the last target they met. Paths within a group, and port
  paths, whose budgets count from their clock's mean arrival, are left out.
- The ECO's first run then applies the shifts and splits each leaf clock
  net with a register over 60 ps of slew at the slow corner: the half of
  its registers further from its driver (two-means on their positions)
  gets a ``BUFx12`` of its own.
- The ECO's second run (``eco.tcl``) reads the extracted parasitics, marks
  the nets of the clock edits as changed, so that repair estimates them,
  and runs repair_design, setup repair by threshold-voltage swaps alone
  (RVT and LVT cells share size and pins, so no wire changes), the scan
  inputs' hold buffers and hold repair. The new and moved cells' nets, and
  those of the cells that abut them, are routed again
  (``eco_route.sh``, which repeats the routing where a pin loses its access
  point, DRT-1231).

What was tried on the way
-------------------------

- The first plan asked only for the highest common target. It stopped at
  -30 ps, bound by a cycle through ``u_merge/_8356_`` (no chain of its own,
  so no earlier than the merge's gate), the free registers, ``u_part1`` and
  the merge's gate. With the partition gates as groups of their own it added
  31 buffers and, on sign-off's parasitics with the edits applied and the
  threshold-voltage swap run, left -28.8 ps at ``gen_part_gate[3]``'s enable
  (11 endpoints). With the cycle's pairs held and the rest raised to +10 ps
  it added 61 buffers and took 6 out, and left -19.0 ps at
  ``u_merge_gate/u_icg``'s enable and -1.7 ps at ``gen_part_gate[2]``'s (2
  endpoints). These trial figures come from OpenROAD sessions on sign-off's
  SS and FF parasitics, with the new nets unannotated; they are not the
  flow's.
- With the clock edits and repair in one run, repair_design stopped in
  OpenSTA's tag deletion (free(): invalid size); the edits therefore run
  first and write their database.
- Global routing ahead of repair gave its own estimates to every net: setup
  +140.0 ps and hold -208.0 ps, against -27.3 and -32.8 ps on the extracted
  parasitics, and hold repair put in 2,789 buffers before the run was
  stopped. Setting the parasitics source to detailed routing after it
  stopped repair_design with EST-0104; without global routing, with
  detailed routing as the source, repair_design crashed in its buffering.
  With placement as the source and no global routing before repair, the
  extracted parasitics stay on the unchanged nets; global routing runs once
  repair is done, for the router's guides.
- In an earlier run of this ECO on r14 (without the clock balance, but with
  the nets of the abutting cells routed again), detailed routing did not
  stop on DRT-1231 and came down to 34 violations by its sixth pass; it was
  stopped for the run with the clock balance.

ECO, repair
-----------

The ECO's log (``6_eco_clock.log``, ``6_eco.log``), in the flow's
parasitics (the extracted ones, with the changed nets estimated):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - routed layout of r14
     - -74.2
     - -3,605
     - -26.5
   * - clock balance (61 buffers added, 6 taken out) and 27 leaf nets split
     - -27.3
     - -703
     - -32.8
   * - repair_design (17 buffers in 31 nets) and 23 threshold-voltage swaps
     - -21.2
     - -21
     - -32.8
   * - scan inputs (805 buffers on 524 inputs) and hold repair (50 buffers)
     - -21.2
     - -127
     - +8.0

1,452 cells added, 4 moved or resized, 23 swapped in place; with the
1,152 cells that abut them, 5,239 nets are routed again. The one setup
endpoint left after the swaps is the enable of the merge's clock gate
(``u_merge_gate/u_icg/ENA``).

The stage first stopped in its second run, in global routing (GRT-0116,
below). With the layer adjustments added to ``eco.tcl``, the rest of the
stage's commands (``eco.tcl``, ``eco_route.sh``, the final report and the
GDS) ran by hand on the database that the first run (``eco_clock.tcl``,
unchanged since) had written.

Detailed routing
----------------

Global routing for the guides ran once repair was done, on the whole
netlist, with the flow's layer adjustments: one overflow, on a leaf clock
net of the merge buffer (``clknet_4_11__leaf_u_merge/u_buffer/_07713_``);
with the platform's adjustments it had ended in congestion (GRT-0116).
Detailed routing on 8 threads (``eco_route.sh``, one try, no DRT-1231):
26,730 violations after the first pass, then 2,495, 1,253, 113, 19, 6, 6
and 0; 1 h 13 min, 22.4 GB at its peak.

Final report
------------

The final report of the ECO variant (``6_report``, OpenRCX extraction, both
corners loaded) reads the layout as broken:

- setup -3,688.9 ps, TNS -1,696,391 ps; reg-to-reg -165.9 ps
  (``u_axi/u_regs/response_data[3]`` to ``u_axi/u_port/s_axi_rdata[3]``);
  hold -813.9 ps; 1,071 slew and 49 capacitance misses.
- The worst path is a port path: its input delay counts from
  ``u_merge/g_lane[3].u_lane/op_free``'s clock pin (the SDC's reference
  pin), which now sits behind ``clknet_1_1__leaf_merge_clk_regs``, a clock
  net whose wires were destroyed and routed again. Its capacitance rose
  from 51.4 to 171.1 fF (the two final SPEFs compared), 1,823 ps of slew at
  the leaf buffer it drives.
- Comparing the two SPEFs, 206 nets have over 1.5 times their capacitance
  and over 10 fF, 26 of them clock nets; the worst from 16.6 to 156.4 fF
  (``u_lookup/_0695_``). These are nets that the ECO routed again.

The cause read from this: global routing ran on the whole netlist after
repair, so its guides for the nets routed again assume that every other net
is routed anew as well, while the detailed router keeps the wires of the
nets it does not touch, which fill the space the guides offer; the nets
routed again detour. r14's ECO kept the incremental bracket (routing the
whole netlist before the edits, then only the changed nets), which the run
here had given up when it moved global routing after repair. This variant's
layout is not used: the top's final layout stays r14's routed one, and
sign-off was not run on the ECO's.

After the run
-------------

Two trials of the repair run on the clock database of this ECO (OpenROAD
sessions through ORFS's ``run`` target, their logs kept outside the
repository), to keep global routing's usage of the unchanged nets while
repair reads the extracted parasitics:

- global routing of the whole netlist, opened for incremental routing, then
  the extracted parasitics and placement as the estimate source:
  repair_design stopped with EST-0104 (inconsistent parasitics state);
- the extracted parasitics and detailed routing as the source first, then
  global routing: global routing still replaced the extracted parasitics
  (setup +140.0 ps, hold -208.0 ps), and repair_design stopped with
  RSZ-0074 (no tree from the global routes for a net).

Repair on the extracted parasitics therefore runs only without global
routing in its session, as in this run.

Next
----

Repair as here, in a run without global routing; then, in a run of its own
from the database before repair, global routing of the whole netlist opened
for incremental routing, repair's edits copied from the repaired database
by name (new cells at their places, changed masters, changed connections),
and incremental routing of only the nets that these change, so that their
guides respect the unchanged nets' usage.
