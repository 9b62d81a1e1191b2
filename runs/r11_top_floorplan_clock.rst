r11: top floorplan at 1.2 of square, clock drive and scan order
================================================================

The top of r09 overflowed in global routing around the association banks and
was clocked 750 ps apart between its root gates and its registers. This run
changed the floorplan and the clock structure and took the top through
placement, the clock tree and global routing by the Makefile's stages
(``make place-top``, ``make cts-top``, ``make route-top``), on the views of
the globally routed partition of r08.

Floorplan
---------

The plan allows the die 1.2 of square and channels of 10 um at most. With
the partition at 119.50 x 100.98 um that leaves about 94 um of spine on a
die with 5 um channels, so the spine cannot grow by the 60 um of r09's
trial. The die is now as high as the plan allows, and the channels along
the west and east edges, and between the partitions, use the 10 um::

    die                          268.974 x 322.65 um (1.1996 of square)
    channels                     10 um west, east and between the partitions,
                                 2 um north and south
    spine                        116.69 um (r09: 92.0 um)
    gap above and below banks    16.3 um each (r09: 4.0 um)

``macros.tcl`` takes the channels from ``PARTITION_EDGE_X`` and
``PARTITION_EDGE_Y`` in the top's ``config.mk`` and stops on a channel wider
than 10 um. The strips beside the partitions on the west and east edges get
soft placement blockages, as the channels between the partitions did.

Horizontal demand at vertical cuts through the spine, counted from the pins
of each net after global placement (nets that span the cut, by the units
they join)::

    cut x (um)       r09 (92 um spine)    r11 (116.7 um spine)
    bank row west          1,446                1,016
    bank row middle        1,578 to 1,673       1,354 to 1,835
    logic column           1,893                1,998
    bank row east          1,663                1,409

The demand stays, since it follows from the netlist, but the horizontal
tracks past the bank row grow from about 900 (M6 over the banks and 8 um of
M2 to M6 beside them) to about 2,200.

A trial that held the merge in a region east of the banks and the inference,
admission and AXI logic west of them (``odb::dbRegion`` with a
``dbGroup`` each) was stopped after global placement: the placer put the
grouped cells along the edges of their regions and in the die-edge strips,
and the placer's wirelength estimate rose from 0.35 to 1.05 m. The regions are not in the flow.

Placement
---------

``doc/images/mouhoun_arw_place_r11.png`` shows the placed top, drawn by
``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

Placement with setup repair at ideal clocks ended at +2.6 ps worst slack at
the slow corner, and hold repair put in 395 buffers. Design area 58,690
um2 (68% of the core, partitions and banks included).

Clock tree
----------

Each of the four partition gates now drives a ``BUFx12`` of its own, put
beside it after global placement (``global_place.tcl``), so that the
gate's ``ICGx1`` output no longer drives the wire to a partition pin. At
the slow corner, before timing repair:

==============================================  ================
point                                           arrival
==============================================  ================
root gates (``ICGx1`` clock pin)                309 ps
partition clock pins                            500 to 507 ps
top registers on the free tree (485)            883 ps mean
merge registers behind its root gate (3,711)    720 to 956 ps,
                                                877 ps mean
==============================================  ================

The tree builder balances the top's free registers to the partition's
insertion with 15 delay buffers at the root of the register tree. The means
of the gated branches lie within 30 ps of the free registers, so
``flow/mouhoun_arw/cts_balance.tcl``, which puts a ``BUFx12`` chain ahead of
any gate whose registers arrive early on average, added one buffer, ahead
of the gate of the skid stage of group 1. ``-balance_levels`` gave the same
arrivals and is not used.

The spread inside the merge (720 to 956 ps, behind the inner gates that
synthesis gave it) made 1,242 scan inputs miss hold, since the chains were stitched by
location across branches. ``flow/mouhoun_arw/cts_restitch.tcl`` orders
each top chain again after the tree: by arrival in bins of 30 ps, the latest
bin first, and in a serpentine inside a bin. Each chain keeps its flops and
ends; two hold buffers that placement had put on shift paths go. On the
tree before repair, the scan inputs that miss hold fell from 1,242 to 678,
of which 535 are on ``axi_clk`` registers, which the chain at the
``axi_clk`` root then moves. The chain-end buffers lose their brackets here
(``scan_end_N``).

Timing repair after the tree, margins 5 ps (setup) and 10 ps (hold)::

    setup   -138.8 ps, 41 endpoints, all at root-gate enables
    hold    1,687 buffers, -40.4 ps left on u_axi/u_regs/cnt_sel[1] (scan input)

The enables of the root gates start at top registers clocked at about
880 ps and end at a gate clocked at 309 ps, so they keep 1,120 - 570 ps
less uncertainty and the gate's setup, about 460 ps. The worst path runs
from ``u_axi/u_events/busy`` through an OR3, two OR4 and the NAND of the
clock control to ``gen_part_gate[2]``: the enable ORs the transfer pulses of
the merge lanes, the credit returns and the AXI into the registered enable.
The architecture asks for a registered enable at each gate; meeting it needs
the transfer terms taken into the enable register a cycle earlier, an RTL
change that this run does not make.

Global route
------------

Global routing ran from the tree above (``make route-top``, 8 threads) and
was stopped in its congestion iterations, since the overflow no longer fell::

    congestion iteration      5       10      15
    total overflow        6,163    2,558   2,631     (r09, 92 um spine: 31,260 at 10)

The overflow at iteration 10 by 25 um square (x across, y up; the bank row
spans x 91.0 to 177.9 and y 119.3 to 203.3)::

     y\x    75   100   125   150   175
    200      6   481   392    75     3
    175     92   435    55     0     0
    150     92   226    22    88     8
    125      0    28    56     6     0
    100      5   174   252    59     3

It sits in the gaps above and below the western bank pair and the logic
column, almost all horizontal. The nets named in the congested cells of the
north gap are the AXI slave's (2,377 mentions) and the merge's (2,168),
then the association table's (440): the AXI registers sit under the mouth of
the north channel, where the AXI pins come down, inside the gap that every
horizontal wire past the banks shares.

Trial: gaps kept free of logic
------------------------------

A second pass put soft placement blockages over the gaps beside the bank row
(``macros.tcl``), so that only wires would use them. The placer then packed
the merge into three columns west of, between and east of the bank pairs,
and everything got worse:

==========================================  ==============  ==============
figure                                      gaps open       gaps blocked
==========================================  ==============  ==============
free registers, mean arrival (SS)           883 ps          982 ps
setup after repair                          -138.8 ps, 41   -196.1 ps,
                                            endpoints       1,103 endpoints
hold after repair                           -40.4 ps,       -146.1 ps,
                                            1,687 buffers   918 buffers
global route overflow, iteration 5          6,163           15,163
==========================================  ==============  ==============

The blockages are not in the flow.

Trial: global-route layer adjustment
------------------------------------

The tree of the first pass was routed globally twice more, each on 4 threads
in a variant of its own, without the route step's repair: once as the flow
stands (the platform's adjustment of 0.25 on M2 to M7, set at the
floorplan), and once with 0.15 set in a ``PRE_GLOBAL_ROUTE_TCL`` hook. After
30 congestion iterations the router takes the non-default rules off the
clock nets (GRT-0273) and starts another 30:

::

    iteration                 5       10      15      20      25
    adjustment 0.25       6,163    2,558   2,631   1,296     821
      second round        1,309      960   1,083   1,118
    adjustment 0.15       1,957      462     354     703     141
      second round          110       48     100      66      89

The 0.15 trial then took the rule off one more clock net and started a
third round. Both trials were stopped after about 60 minutes.

With 0.15 the router's resources on M2 to M7 are reduced by 18 to 23%
(straps included) instead of 26 to 32%, and the overflow falls to between
50 and 100, still in the north gap above the western bank pair; it does not reach zero. Neither
setting is in the flow: a smaller reserve trades the overflow for harder
detailed routing, and the crowding comes from the placement of the AXI
registers and the merge.

Where the top stands
--------------------

- The floorplan now leaves about 2,200 horizontal tracks past the bank row
  for 1,400 to 2,000 nets, but the placement of the AXI slave under the
  north channel mouth and of the merge on both sides of the banks crowds the
  gaps. A placement that keeps the AXI registers off the gap (the AXI pins
  could come down the channel to the spine's north-west instead) and the
  merge east of the banks, without regions that the global placer handles
  poorly, is the next step to try at placement and global route.
- The clock needs the enable terms of the root gates registered a cycle
  earlier (RTL), and the merge's inner gated branches balanced against the
  free tree; the top registers' latency follows the partition's insertion,
  which reaches 380 ps at SS. Of the terms that ``mouhoun_arw.sv`` ORs into
  ``part_transfer``, the operation valid and commit credit come from the
  merge and ``axi_busy`` from the AXI slave, whose next states the top can
  register itself, but the wait and slot credit returns are the partition's
  own outputs, so announcing them a cycle earlier changes the partition's
  ports and needs a rebuild of the partition.
- Nothing of the top reached detailed routing, so it has no sign-off run,
  flat timing, power table or IR map yet.
