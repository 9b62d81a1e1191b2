Chip integration
================

Mouhoun-ARW is delivered as one routed top, ``mouhoun_arw``, with four
copies (``u_part0`` to ``u_part3``) of the routed partition
``arw_partition`` inside it. The chip places one copy of the top for each of
the NIC's two ports. Ports, fields, registers and reset behaviour are
specified in :doc:`interface`, and the floorplan and power grid are
described in :doc:`physical`.

Delivered files
---------------

``make handoff`` writes the files of each level into
``build/handoff/<level>``. ``scripts/handoff.sh`` copies them from the
level's final flow variant (``eco``) and the constraints folder, stops
before any copy when a file is missing or empty and names it, and writes a
``MANIFEST`` with the sha256 of every file.

=================================  ==============================================  ===================
file                               contents                                        made by
=================================  ==============================================  ===================
``<level>.gds``                    layout of the final ECO variant                 the ECO
``<level>.lef``                    abstract: outline, signal and supply pins,      the views
                                   the occupied layers as blockages
``<level>_slow.lib``               timing view at SS, 0.63 V, 100 C                the views
``<level>_typ.lib``                timing view at TT, 0.70 V, 25 C                 the views
``<level>_fast.lib``               timing view at FF, 0.77 V, 0 C                  the views
``<level>.v``                      netlist without physical-only cells             the ECO
``<level>.spef``                   parasitics extracted from the final layout      the ECO
``<level>.func.sdc``               functional mode                                 ``constraints/``
``<level>.shift.sdc``              scan shift mode                                 ``constraints/``
``arw_partition.clock_drive.sdc``  driving cell of the partition's clock port,     ``constraints/``
                                   read with both of its modes
``MANIFEST``                       sha256 of each file above                       ``make handoff``
=================================  ==============================================  ===================

``<level>`` is ``arw_partition`` or ``mouhoun_arw``. The ECO is ``make
eco-partition`` or ``make eco-top``, and the views are written by ``make
abstract-partition`` or ``make abstract-top``. The SDC files are those that
sign-off reads for each mode.

=================  ====================================================  ==============================
level              layout                                                files
=================  ====================================================  ==============================
``arw_partition``  run r23, routed, ECO-fixed and signed off               in the ``eco`` variant
                   (SIGNOFF PASS)
``mouhoun_arw``    run r25, routed and ECO-fixed; sign-off fails (see     in the ``eco`` variant
                   below)
=================  ====================================================  ==============================

The top's files are those of r25's final layout, which is routed clean
but misses setup at SS by 10.5 ps on partition 2's root gate enable, hold
at FF by 3.3 ps on one endpoint, and the port window at SS (65.1 ps against
56 ps) and TT (59.0 ps) on two merge-buffer registers, and whose top
mutants fall one short of the bar (25 of 30); its gate-level simulation
passes (its record in ``runs/``). They are views of a layout that is not
signed off. r25's files are views of the RTL before commit a7c272d. The
present RTL's layout of the top (``make signoff`` from a clean checkout at
commit a6fd1e4) is not signed off either: it misses slew at SS on four
pins in both modes (worst 352.8 ps against 320 ps), each mode a row of
``signoff/pending``.

ASAP7 has one set of extraction rules, so the flow extracts one RC corner
and the one SPEF serves SS, TT and FF alike. Sign-off also times all three
corners on the same extraction. Each timing view is written by OpenSTA's
``write_timing_model`` from the final layout and its SPEF, one corner to a
session. The partition's views are written from a copy of its final SDC
without driving cells, because the top drives those pins with its own
cells and a driver in the SDC would be folded into every input arc.

The mode SDC files source the sign-off tool's ``/opt/signoff/sdc.tcl``,
which defines ``at_mean_arrival``. That file is not part of the hand-off,
and a timer that reads the SDC files needs it.

The top's GDS contains the partition's layout, merged from the partition's
GDS. The top's netlist and SPEF stop at the four partition instances, so
timing the design flat takes the partition's netlist and SPEF for each of
the four copies. Timing it by views takes the partition's Liberty.

Clocks
------

=============  =========  ===========  =================================================
clock          pin edge   period       relation
=============  =========  ===========  =================================================
``clk``        north      1,119.8 ps   core clock, 893 MHz
``axi_clk``    north      2,239.6 ps   ``clk`` divided by two, rising edges on every
                                       other rising edge of ``clk``
both           north      10 ns        scan shift mode
=============  =========  ===========  =================================================

Both clocks are defined at their pins with a common origin and no source
latency, and every path between them is timed as synchronous within one
core period. The chip must therefore deliver the rising edges of
``axi_clk`` aligned with every other rising edge of ``clk`` at the two pins.
Any offset between the pins, and the chip's jitter, must fit in the
constraints' clock uncertainty of 34 ps for setup and 8 ps for hold. The
block has no divider, clock multiplexer or synchronizer of its own.

Inside the top each partition and the merge take their clock from a root
clock gate next to the clock root, and ``axi_clk`` has a tree of its own.
The ``axi_clk`` registers lay 37.2 ps ahead of the mean of the ``clk``
registers at SS after r25's clock-tree stage (placement parasitics).

Latency at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~

A level's Liberty view gives the insertion delay from its clock pin to its
registers as a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc.
The values are scalars, so a timer that uses the view sees the same latency
whatever the slew at the pin.

=================  =============  ================  ================
partition view     ``clk`` pin    min, rising edge  max, rising edge
=================  =============  ================  ================
SS                 10.97 fF       250.6 ps          347.2 ps
TT                 11.13 fF       179.9 ps          252.2 ps
FF                 11.40 fF       138.6 ps          196.8 ps
=================  =============  ================  ================

These are the views of r23's layout. The sign-off of r23, with a
``BUFx2_ASAP7_75t_R`` driving the clock pin, read the mean clock arrival at
the partition's registers as 331.7 ps at SS, 229.9 ps at TT and 172.3 ps at
FF, with 32.4 ps of skew.

``make partition-insertion`` (``scripts/partition_insertion.tcl``) measures
the insertion on r23's final netlist and SPEF against the slew at the clock
pin, because the views cannot show that dependence. It reads the 4,407
register clock pins and the four bank clock pins. The mean takes each pin
midway between its early and late arrival and so carries no derate. The
late mean carries the 5% late derate, and the top's clock-tree stage
balances each partition copy by the late mean at SS at the slew of its own
pin.

======  ===========  ===============  ===============  ===============  ===============  ===============
corner  figure       10 ps            20 ps            40 ps            80 ps            200 ps
======  ===========  ===============  ===============  ===============  ===============  ===============
SS      mean         275.8 ps         279.7 ps         286.7 ps         298.5 ps         323.2 ps
SS      late mean    297.0 ps         301.1 ps         308.4 ps         320.8 ps         346.6 ps
SS      banks        338.8 ps         342.7 ps         349.9 ps         362.4 ps         387.5 ps
TT      mean         199.2 ps         202.6 ps         207.8 ps         216.6 ps         234.1 ps
TT      late mean    214.2 ps         217.7 ps         223.2 ps         232.3 ps         250.7 ps
FF      mean         154.3 ps         156.8 ps         160.6 ps         166.6 ps         178.0 ps
FF      late mean    165.6 ps         168.3 ps         172.2 ps         178.5 ps         190.4 ps
======  ===========  ===============  ===============  ===============  ===============  ===============

The row "banks" is the mean over the four bank clock pins. At 20 ps and SS
the registers' arrivals span 245.5 to 318.8 ps. The table also holds 30,
60, 120 and 160 ps.

The top's views of r25 give these arcs at its clock pins (rising edge):

=================  =============  ================  ================
top view           pin            min               max
=================  =============  ================  ================
SS                 ``clk``        347.3 ps          804.6 ps
SS                 ``axi_clk``    609.0 ps          682.6 ps
TT                 ``clk``        255.2 ps          606.9 ps
TT                 ``axi_clk``    437.4 ps          488.2 ps
FF                 ``clk``        199.4 ps          490.3 ps
FF                 ``axi_clk``    336.8 ps          376.4 ps
=================  =============  ================  ================

The mean arrival at the top's own ``clk`` registers, from which the port
budgets count, is 679.3 ps at SS, 496.7 ps at TT and 391.4 ps at FF, and
at its ``axi_clk`` registers 647.5, 466.6 and 360.6 ps (r25's sign-off
run).

Resets
------

Every flip-flop has a synchronous reset or none. Both clocks must
therefore run while a reset is low, and the chip's reset controller must
assert and release each reset synchronously to its own clock, within the
port budgets below. The two resets may be applied alone or together, in
any cycle.

=============  ===========  ======================================  ================  ==========================================
reset          clock        inside the block                        low for at least  after release
=============  ===========  ======================================  ================  ==========================================
``rst_n``      ``clk``      registered at the pin, once more        4 ``clk``         256-cycle sweep, then ``desc<g>_ready``
                            at the top and once more in each        cycles            and STATUS.ready rise at edge 262
                            partition
``axi_rst_n``  ``axi_clk``  registered at the pin, and read         2 ``axi_clk``     no sweep, the ready signals can rise at the
                            directly by the response valids         cycles            second ``axi_clk`` edge that samples it high
=============  ===========  ======================================  ================  ==========================================

Edges after release are counted from the first ``clk`` edge that samples
``rst_n`` high as edge 1. The two register stages on ``rst_n`` at the top
are timed as synchronous paths, and the first also drives the clock-gate
enables, so they are no synchronizer. Each root clock gate is held open
during the core reset and the sweep, so the partitions see the reset.

The sweep writes zero to every association entry and every window word. The
association banks are swept at edges 3 to 258 and the window banks at edges
4 to 259. The partitions report ready at edge 260, the reset control
registers the core's ready at 261 and the skid stages raise
``desc<g>_ready`` at 262. The AXI slave answers SLVERR to a request that is
still unanswered two ``clk`` edges after ``rst_n`` is first sampled low, and
accepts no new request until STATUS.ready is 1. The decryptor must drop its
outstanding checks at the core reset, because a slot can be given again with
the same epoch.

``s_axi_bvalid`` and ``s_axi_rvalid`` take ``axi_rst_n`` straight from the
pin, so they fall at the first edge of an AXI reset. The core goes on
checking during an AXI reset, and a response to a request from before it is
discarded.

Port timing
-----------

The budgets are set in ``constraints/mouhoun_arw.func.sdc``. A budget is
the part of the cycle that lies outside the block. For an input it is the
latest time at which the input may arrive, and for an output the time that
the chip needs between the pin and its own register.

=========================================  =====  ===========  =========  =========
ports                                      edge   clock        input      output
=========================================  =====  ===========  =========  =========
``desc<g>_valid``, ``desc<g>_data``        west   ``clk``      504 ps
``desc<g>_ready``                          west   ``clk``                 504 ps
``verdict<g>_valid``, ``verdict<g>_data``  west   ``clk``                 448 ps
``icv<g>_valid``, ``icv<g>_data``          east   ``clk``      616 ps
``s_axi_*``                                north  ``axi_clk``  1,120 ps   1,120 ps
``axi_rst_n``                              north  ``axi_clk``  1,120 ps
``rst_n``, ``scan_en``, ``scan_in``        north  ``clk``      560 ps
``scan_out``                               north  ``clk``                 560 ps
=========================================  =====  ===========  =========  =========

Every budget counts from the mean clock arrival at the level's own
registers of that clock. The partitions and banks do not count, and the
register nearest the mean is the reference pin of every delay. The minimum delays are 0, so the chip must
hold every input until that arrival, and no output changes before it. The
chip's clock tree must therefore reach its own interface registers as late
as the block's insertion at its clock pin, which the top's Liberty view
will give.

The budgets hold with a ``BUFx2_ASAP7_75t_R`` driving every input and
4 fF on every output, as the constraints set them. Any other driver or load
must be timed by the chip with the Liberty view.

Every output is driven from a register. Most inputs go straight to a
register at the pin. ``desc<g>_valid`` and ``desc<g>_data`` pass the skid
stage's select first, and ``s_axi_bready``, ``s_axi_rready`` and
``axi_rst_n`` also reach the response valid registers through their
handshake logic. ``desc<g>_data[93:42]`` (the handle and the reserved bits)
and ``icv<g>_data[15:9]`` are read by nothing.

``scan_en`` is held constant in each mode and is not timed, so it must
change only while both clocks are stopped. In the shift mode every port
has 4,000 ps in and out. There ``scan_in[8]``, ``scan_out[8]``,
``s_axi_*`` and ``axi_rst_n`` are on ``axi_clk`` and every other port is on
``clk``.

Receive buffer and decryptor
----------------------------

The receive buffer must take each verdict in the cycle in which
``verdict<g>_valid`` is 1. A group's verdicts come in the order of its
descriptors. Without contention a descriptor captured at edge 0 has its
verdict sampled at edge 11, and each descriptor admitted ahead of it adds
a cycle. Admission also waits for credits, for the drop queue and for a
starved bank user, so the verdict has no fixed time. The receive buffer
applies the keep rule for CONDITIONAL verdicts of :doc:`interface`.

The decryptor must return exactly one ICV result for every verdict NEW or
CONDITIONAL, with the verdict's tag (stripe, slot, epoch), on any lane,
within 1,024 cycles of the verdict. It returns none for a verdict given
before the last core reset. Full rate needs each result sampled at the east
port at most ``4 * PENDING_ENTRIES - 15`` edges after its verdict was
sampled, which is 33 at the delivered setting of 12. A later result is
still applied, and admission slows. A result that names a slot that is not
waiting, or carries the wrong epoch, is counted as an orphan and changes
nothing.

Power
-----

The block has one supply pair, VDD and VSS, in one voltage domain, with no
power switches, retention or level shifters. Both levels and every macro
share it. The views are characterized at 0.63 V (SS), 0.70 V (TT) and
0.77 V (FF).

The top's supply connections are its M9 straps, which the bumps feed. The
partition's supply pins are its M6 straps, which the top's M7 straps join.

=======================  =====================================================
bump plan                value
=======================  =====================================================
pitch                    48 um in x and y, centred on the die
array                    6 columns x 7 rows on the 268.974 x 322.65 um die,
                         21 VDD and 21 VSS, the first at (14.487, 17.325) um
pattern                  checkerboard, VDD where the column and row indices
                         add up to an even number (VDD at the south-west
                         corner)
pad                      20 um
straps under a pad       two M9 straps of the pad's net, 3 um and 9 um from
                         its centre (1.6 um wide, 12 um pitch)
sign-off source points   three on each of those straps, at the bump's centre
                         and 8 um above and below it, 126 for each rail
=======================  =====================================================

``scripts/bump_sources.tcl`` (``make bump-sources``) derives the points
from the top's floorplan and writes them into the top's sign-off settings.
The M9 offset in the top's ``pdn.tcl`` follows from the same bump grid.

The specification's IR limit is 3% per rail at 1.25 times power-virus
power, which is 2.4% at the virus power itself. It is split between the
levels, whose drops add.

===============================================  ==============  ================================
share                                            at virus power  measured
===============================================  ==============  ================================
top, bump to partition pins and to top cells     2.0% (14.0 mV)  r23, VDD 1.08% and VSS 1.32% at
                                                                 the partitions' pins at 1.25
                                                                 times its virus power
partition, supply pin to cell                    0.4% (2.8 mV)   r23, VDD 0.17% and VSS 0.19% at
                                                                 1.25 times its virus power
                                                                 (``make ir-map``)
===============================================  ==============  ================================

Millivolts are at TT's 0.7 V. Every drop ahead of the bumps, in the package,
the board and the regulator, is the chip's own and comes on top of these.

The partition draws 14.23 mW at the sign-off workload (r23), of which
10.16 mW is in its four window banks. The whole design draws 82.0 mW at the
sign-off workload and 97.4 mW in the power virus (r23, SRAM part an
estimate). With the partition's own drop added, the design's figure at
1.25 times virus power is VDD 1.25% and VSS 1.51% (``make ir-map``).

Figures on the SRAM models
--------------------------

================================  =====  =============================
macro                             count  use
================================  =====  =============================
``fakeram_256x64``                16     window banks, four in each
                                         partition
``fakeram_256x128``               4      association banks at the top
================================  =====  =============================

Both are the ASAP7 platform's fakeram models, which have a LEF abstract, a
behavioural model and one Liberty view at typical (0.7 V, 25 C) only. The
following therefore rest on those models:

* Every corner reads the typical view, and the constraints derate the
  banks' cells by 10% early and late where every other cell takes 5%. The
  timing arcs of the banks at SS and FF, and every path through a bank at
  those corners, are estimates.
* Bank power comes from the Liberty views, which carry 1.345 pJ on each
  edge of ``clk`` and 0.13 mW of leakage. That is about 2.5 mW per bank at
  893 MHz whenever the bank is clocked, accessed or not, and the partition's
  10.16 mW in its four banks (r23) agrees. Sign-off adds 0.8 mW to each
  ``fakeram_256x128``, so its power and IR figures take about 2.5 mW per
  window bank and 3.3 mW per association bank. Both lie above the
  specification's 1.2 and 2.0 mW at an access a cycle, so the IR figures
  are pessimistic. The power table gives the banks by their Liberty views
  alone. Every power figure that includes the banks and every IR figure are
  estimates.
* The GDS of each level holds an empty cell for each bank, since the
  platform has no layout for them (``GDS_ALLOW_EMPTY``). The chip must
  merge layout for these cells.

Test
----

Scan is full, on SDFH flip-flops that the flow swaps in, with the banks on
no chain. The design has no memory BIST, and no test patterns or fault
coverage figure are delivered.

=============  =====  =====  ========================================
port           dir    width  function
=============  =====  =====  ========================================
``scan_en``    in     1      1 in shift, 0 in functional mode and
                             capture
``scan_in``    in     9      chain inputs
``scan_out``   out    9      chain outputs
=============  =====  =====  ========================================

===========  ===========================  =============  ==========================================
mode         clocks                       ``scan_en``    timed by
===========  ===========================  =============  ==========================================
functional   1,119.8 ps and 2,239.6 ps    0              ``<level>.func.sdc``
shift        10 ns both                   1              ``<level>.shift.sdc``, 4,000 ps on every
                                                         port
===========  ===========================  =============  ==========================================

Capture has no mode of its own. With ``scan_en`` at 0 its paths are those
of the functional mode. The test enable of every root clock gate and of
every clock gate from synthesis is joined to ``scan_en``, so every gated
clock runs in shift.

=========  ===========  ===============================================  ==============
chain      clock        path                                             flops
=========  ===========  ===============================================  ==============
0 to 7     ``clk``      ``scan_in[i]``, the top's segment i, then        2,964 to 2,969
                        chain i of ``u_part0``, ``u_part1``,
                        ``u_part2`` and ``u_part3``, ``scan_out[i]``
8          ``axi_clk``  ``scan_in[8]``, the top's ``axi_clk`` flops,     176
                        ``scan_out[8]``
=========  ===========  ===============================================  ==============

Each top segment holds 764 or 765 flops (r23's stitching) and each
partition chain 551, or 550 for chain 7 (r23). A partition on its own has
eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The shift
simulation passes through all eight chains of r23's partition and all nine
of r23's top, with the partitions' netlists inside (``make shift-sim``).

Note that from an arbitrary scan-loaded state the first capture cycle can
find the merge's clock gate closed while a partition shows a commit. This
matters only to test patterns, and no capture simulation exists.
