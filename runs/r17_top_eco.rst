r17: the top's ECO, whole, from ``make eco-top``
================================================

The ECO of r15 and r16 run as one stage from r14's routed top, at commit
143a5c0 (``make eco-top``): the clock run (``eco_clock.tcl``), repair
(``eco.tcl``), the copy of both runs' edits onto the routed database inside
global routing's incremental bracket (``eco_replay.tcl``), detailed routing
on 12 threads (``eco_route.sh``, at most 24 passes), then the flow's final
report and GDS in the variant ``eco``. Figures are the flow's (its own
extraction and timing); no sign-off run was made of this layout.

Clock and repair runs
---------------------

The same edits as r15 and r16 (the stage repeats exactly at a fixed thread
count): 61 buffers added and 6 taken out by the clock balance, 27 leaf clock
nets split, then 17 slew buffers and 3 resized cells, 23 cells swapped
between RVT and LVT for setup, 805 scan-input buffers and 50 hold buffers.
In the repair run's timing (extracted parasitics, changed nets estimated
from placement) setup went from -27.3 to -21.2 ps and hold from -32.8 to
+8.0 ps. The copy added 1,540 cells, took 6 out, rewired 2,734 nets and left
5,570 nets to route.

Detailed routing
----------------

Violations after each pass: 22283, 4232, 3029, 1196, 902, 702, 583, 481,
389, 290, 120, 71, 23, 17, 15, 15, 3, 6, then 3 in each pass to the 24th, the
same as r16 as far as r16 went. The three left are M3 spacings between
signal wires (``u_merge/u_buffer/_00422_`` twice, ``u_axi/u_port/_156_``)
and the top edge of bank 2's SRAM at y = 203.33 um, the kind that r14 left
at bank 1. Detailed routing took 2 h 12 min (its own count).

Final report
------------

From ``build/orfs/logs/asap7/mouhoun_arw/eco/6_report.json`` and
``build/orfs/reports/asap7/mouhoun_arw/eco/6_finish.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (routed, before the ECO)
     - r17
   * - worst setup slack
     - -74.2 ps, 131 endpoints
     - -24.2 ps, 29 endpoints (u_part3 into the merge root gate's enable)
   * - setup TNS
     - -3,604.9 ps
     - -263.0 ps
   * - worst hold slack
     - -26.5 ps, 99 endpoints
     - -88.7 ps at SS, 120 endpoints
   * - hold TNS
     - -408.3 ps
     - -1,688.7 ps
   * - pins over the slew limit (320 ps)
     - 130
     - 48 (worst 521 ps)

Nets routed again kept their size: of the nets that both layouts hold, 10
came out over 1.5 times their capacitance in r14 and over 10 fF, against 206
in r15 (``u_merge/u_buffer/_01071_`` the largest, 9.6 to 28.3 fF; one clock
net, ``clknet_3_6_0_u_merge/_4080_``, 15.3 to 23.4 fF).

The worst hold path shows what the repair run's estimates missed: its
capture clock runs through the leaf net ``clknet_2_3_0_u_lookup/_0705_``,
which the clock run split, putting three of its eight registers behind a new
buffer at their centre (82.75, 146.83 um). Routed, that net reads 43.9 fF,
with 68.4 ps of wire delay and 207.7 ps of slew at the new buffer's input,
and the new buffer then takes 83.5 ps: ``u_lookup/read_malformed`` takes its
clock at 1,060.9 ps at SS, and its hold from ``u_part2/fe_out_malformed``
misses by 88.7 ps. The repair run had estimated that net from placement.

Decision
--------

The layout is not taken as the top's final one by itself: setup improved by
50 ps and slew by 82 pins, but hold fell from -26.5 to -88.7 ps. Its hold
misses are on nets whose parasitics are now extracted, so a second round of
the same ECO on this layout (``make eco2-top``, variant ``eco2``, run r18)
repairs them where the repair can see them.
