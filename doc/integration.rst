Integration notes
=================

Mouhoun-ARW is delivered as one routed top, ``mouhoun_arw``, with four
copies of the routed partition ``arw_partition`` inside it. The chip places
one copy of the top for each NIC port. This page lists what the chip must
provide and what it gets.

Clocks and resets
-----------------

==============  =============================================================
signal          requirement
==============  =============================================================
``clk``         893 MHz, from the chip's core clock tree
``axi_clk``     ``clk`` divided by two, rising edges aligned with every other
                rising edge of ``clk``, balanced against ``clk`` at the pins
``rst_n``       synchronous to ``clk``, low for at least 4 cycles
``axi_rst_n``   synchronous to ``axi_clk``, low for at least 2 cycles
``scan_en``     0 in functional mode, 1 in shift mode with both clocks at
                10 ns
==============  =============================================================

The block contains no synchronizer. Both resets must be released
synchronously by the chip's reset controller. After ``rst_n`` rises, the
engine sweeps its memories for 256 cycles before it raises
``desc<g>_ready`` and STATUS.ready.

Receive pipeline and decryptor
------------------------------

The receive buffer holds each packet for a fixed time. It must sample the
verdict 11 cycles after it first presents the descriptor when there is no
contention, and up to three cycles later when other groups present
descriptors in the same cycle. It must apply the keep rule for CONDITIONAL
verdicts given in :doc:`interface`.

The decryptor must return exactly one ICV result for every verdict NEW or
CONDITIONAL, with the tag that the verdict gave. Full rate needs the result
at the east port within ``4 * PENDING_ENTRIES - 15`` cycles of the verdict
(33 cycles at the delivered setting of 12). A later result is still applied, and
admission slows. A result that names a slot that is not waiting, or carries
the wrong epoch, is counted as an orphan and ignored.

Port timing
-----------

=================  ==========  ===============  ================================
ports              edge        clock            budget outside the block
=================  ==========  ===============  ================================
``desc*``          west        ``clk``          504 ps input, 504 ps output
``verdict*``       west        ``clk``          448 ps output
``icv*``           east        ``clk``          616 ps input
``s_axi_*``        north       ``axi_clk``      1,120 ps input and output
other ports        north       ``clk``          560 ps
=================  ==========  ===============  ================================

Budgets count from the mean clock arrival at the port registers. Every port
is registered next to its pin, with no logic in between.

Power
-----

The block has one supply, VDD, with VSS. The chip's bumps sit on a 48 um
grid over the whole die, VDD and VSS alternating, and the top's M8 and M9
mesh lies under them. The IR budget inside the block is 2.4% at power-virus
power, so the chip's own drop to the bumps comes on top of it.

Hand-off views
--------------

The hand-off views of each level are the GDS, LEF, Liberty for each corner,
netlist, SPEF and SDC. The flow builds them once the levels are routed, and
until then only the placed partition's LEF and Liberty exist, as the views
that the top is placed with.
