Interface specification
=======================

Mouhoun-ARW checks the ESP sequence number of every inbound packet of one
400 Gb/s port against a 256-packet anti-replay window, and records a number
in the window only after the decryptor has passed the packet's ICV. The
receive pipeline presents one descriptor per packet on one of four queue
groups and gets back one verdict on the same group, in order. The decryptor
reports each checked packet's ICV result with the pending tag from its
verdict. Software installs and reads security associations (SAs) over
AXI4-Lite. Everything on this page can be observed at the ports.

Ports
-----

All inputs are sampled, and all outputs change, at the rising edge of their
clock. ``axi_clk`` is ``clk`` divided by two, with its rising edges on every
other rising edge of ``clk``.

==========================  =====  =====  ===========  =========================================
port                        dir    width  clock        function
==========================  =====  =====  ===========  =========================================
``clk``                     in     1                   core clock, 893 MHz
``axi_clk``                 in     1                   AXI clock, ``clk`` / 2
``rst_n``                   in     1      clk          core reset, synchronous, active low
``axi_rst_n``               in     1      axi_clk      AXI reset, synchronous, active low
``desc<g>_valid``           in     1      clk          descriptor valid, group g = 0..3
``desc<g>_data``            in     96     clk          descriptor
``desc<g>_ready``           out    1      clk          descriptor ready
``verdict<g>_valid``        out    1      clk          verdict valid, one cycle per verdict
``verdict<g>_data``         out    80     clk          verdict
``icv<g>_valid``            in     1      clk          ICV result valid, lane g
``icv<g>_data``             in     16     clk          ICV result
``s_axi_*``                 both          axi_clk      AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``                 in     1                   scan shift enable, 0 in functional mode
``scan_in``                 in     9                   scan chain inputs
``scan_out``                out    9                   scan chain outputs
==========================  =====  =====  ===========  =========================================

The AXI4-Lite slave has the channels AW (``awvalid``, ``awready``,
``awaddr[11:0]``), W (``wvalid``, ``wready``, ``wdata[31:0]``,
``wstrb[3:0]``), B (``bvalid``, ``bready``, ``bresp[1:0]``), AR
(``arvalid``, ``arready``, ``araddr[11:0]``) and R (``rvalid``, ``rready``,
``rdata[31:0]``, ``rresp[1:0]``), each prefixed ``s_axi_``. There is no
PROT signal.

Descriptor
----------

A descriptor is transferred at an edge where ``desc<g>_valid`` and
``desc<g>_ready`` are both 1. Valid must be held, with the data unchanged,
until the transfer. Ready is registered.

===========  ============  ==========================================================
bits         field         meaning
===========  ============  ==========================================================
31:0         ``seq``       ESP sequence number, the low 32 bits of the ESN
41:32        ``sa``        SA index
73:42        ``handle``    receive-buffer handle, not used by the engine
93:74        reserved      ignored
94           ``len_ok``    the parser found a complete ESP header and trailer
95           ``esp_ok``    the parser found an ESP packet
===========  ============  ==========================================================

A descriptor with ``esp_ok`` or ``len_ok`` at 0 is malformed. It still gets a
verdict in order, and it is counted.

Verdict
-------

Each descriptor gets exactly one verdict on its own group, in the order of
the descriptors. Without contention the verdict is valid 11 cycles after the
descriptor was first presented: a descriptor presented in the cycle before
edge 0 is captured at edge 0 and its verdict is sampled at edge 11.
Contention adds one cycle for each descriptor admitted ahead of it.

===========  ============  ==========================================================
bits         field         meaning
===========  ============  ==========================================================
63:0         ``esn``       the inferred 64-bit ESN, ``{32'b0, seq}`` for codes
                           SA_INVALID and MALFORMED, for an SA with ESN off,
                           and when the inference would need a high half
                           below zero
66:64        ``code``      verdict code
68:67        ``stripe``    ``esn[1:0]``, the stripe that checked the number
73:69        ``slot``      pending slot allocated for this packet (0 if none)
78:74        ``ref``       reference slot in the same stripe (see codes)
79           ``epoch``     epoch bit of the allocated slot (0 if none)
===========  ============  ==========================================================

The pending tag of a packet is {``stripe``, ``slot``, ``epoch``}.

=====  ================  ========================================================
code   name              meaning
=====  ================  ========================================================
0      NEW               no copy of the number is known; a slot is allocated and
                         the decryptor must report the packet's ICV result
1      CONDITIONAL       another copy is waiting for its ICV result; a slot is
                         allocated, and ``ref`` names the youngest waiting copy
2      DUPLICATE         the number is in the window and already received, or a
                         copy has passed its ICV; ``ref`` names the
                         lowest-numbered passed copy when one was found, also
                         when the number is already received, else it is 0
3      TOO_OLD           the number is left of the window
4      SA_INVALID        the SA is not installed
5      MALFORMED         the descriptor failed the format check
=====  ================  ========================================================

For code NEW, ``ref`` equals ``slot``. For codes 2 to 5 no slot is
allocated, ``slot`` and ``epoch`` are 0, and ``ref`` is 0 except as stated
for DUPLICATE. The receive buffer drops packets with these codes.

The receive buffer keeps a packet with code NEW when its ICV passes. A packet
with code CONDITIONAL is kept only when its ICV passes and no earlier copy is
kept. The receive buffer decides this from the chain of references: a copy is
settled-good when its own ICV passed, or when it is CONDITIONAL and the copy
that its ``ref`` named is settled-good. A CONDITIONAL packet is kept when its
ICV passes and the copy that its ``ref`` named is not settled-good. The slot
named by ``ref`` belongs to the copy that held it when the verdict was
given, because a slot is reallocated only after its own verdict and ICV
result. Every earlier copy that was still waiting is on the chain, and a
copy that had already passed makes the verdict DUPLICATE.

ICV result
----------

===========  ============  ==========================================================
bits         field         meaning
===========  ============  ==========================================================
0            ``pass``      1: the ICV matched
1            ``epoch``     epoch bit from the verdict
3:2          ``stripe``    stripe from the verdict
8:4          ``slot``      slot from the verdict
15:9         reserved      ignored
===========  ============  ==========================================================

The decryptor must report exactly one result for every verdict NEW or
CONDITIONAL, on any lane, within 1,024 cycles of the verdict, and none for a
verdict given before the last core reset. A passed commit waits for the
merge behind at most ``SLOT_ENTRIES - 1`` older passed commits of its stripe,
where ``SLOT_ENTRIES = PENDING_ENTRIES + COMMIT_ENTRIES``. That is 19 at the
delivered ``PENDING_ENTRIES`` of 12 and 27 at the largest allowed value, 20.
The merge takes the four commit FIFOs in turn, a waiting drop after at most
three commits and an SA command between any two of its other operations, so
the wait is at most about 100 merge operations at 12 and about 150 at 20.
Each takes up to 60 cycles when it misses the merge buffer, and longer while
window write-backs hold the merge's lane credits. At most about 150 SA
commands reach the merge during the wait, and fewer than 70 in the cycles
from the check to its ICV result. Each SA command takes at least 16 core
cycles (8 ``axi_clk`` cycles), so fewer than 230 generation steps can fall
between a check and its commit, and the 8-bit generation cannot come back to
a waiting commit's value. A result is sampled at an edge where
``icv<g>_valid`` is 1. Results for the same stripe may arrive on all four
lanes in one cycle. A result whose slot is not waiting, or whose epoch
differs from the slot's, is an orphan: it changes nothing and is counted. Of
two results that name one slot in one cycle, the one on the lower lane is
applied and the other is an orphan.

At one check per cycle, each stripe takes a slot every four cycles, so
``PENDING_ENTRIES`` slots sustain full rate when every ICV result is sampled
at most ``4 * PENDING_ENTRIES - 15`` edges after its verdict was sampled (33
at the delivered 12). A longer delay only slows admission.

Window rules
------------

Each SA has a right edge T (the highest authenticated ESN), a window size W
between 1 and 256, and a generation. A number is AHEAD when ESN > T, in the
window when T - W < ESN <= T, and TOO_OLD otherwise. ESN 0 is always
TOO_OLD. With ESN on, the high half is inferred from T and W as RFC 4303
Appendix A states, and an inference that would need a high half below zero
gives TOO_OLD.

With ESN on, a number below the window is inferred to belong to the next
high half and is checked as AHEAD, as the RFC intends, so its ICV fails when
it is a replay. TOO_OLD then comes only from ESN 0 and from a high half below
zero.

A number is recorded only when its ICV passes. A recorded number ahead of T
becomes the new T, and every number between the old and the new T is marked
as not received. A number that is TOO_OLD when its ICV result reaches the
association table is not recorded.

Where requests meet
-------------------

=============================================  =============================================
case                                           outcome
=============================================  =============================================
two copies of one number on different groups   The first admitted is NEW (or DUPLICATE if
                                               already recorded). Each later copy is
                                               CONDITIONAL while an earlier copy waits, and
                                               DUPLICATE once a copy has passed. Admission
                                               order between groups in one cycle is
                                               round-robin and not otherwise specified.
a check against a commit of the same SA        The check sees a commit, with its new T and its
                                               window changes, exactly when the commit was
                                               applied to the association table before the
                                               check read its entry. Otherwise it sees neither,
                                               and finds the passed copy instead.
ICV results naming one stripe in one cycle     All are applied, in lane order.
late or stale ICV result                       Orphan, counted, no change.
AXI read of an SA with commits in flight       Returns the entry with every commit applied
                                               before the read reached the association table.
AXI install or remove under traffic            Ordered with commits. Commits and checks of the
                                               old generation never touch the new SA. Their
                                               commits are dropped, their DUPLICATE and
                                               TOO_OLD verdicts are not counted in its entry,
                                               and its window starts with no number received.
AXI access in the first cycle after reset      Accepted only when the engine is ready.
=============================================  =============================================

Registers
---------

Registers are 32 bits wide. Writes to read-only registers and accesses to
unmapped addresses return SLVERR. ``wstrb`` must be all ones for writes.

=======  ===============  ====  ==================================================
offset   name             type  function
=======  ===============  ====  ==================================================
0x000    ID               RO    0x4D415257
0x004    STATUS           RO    bit 0: ready; bit 1: SA command busy
0x008    CONFIG           RO    bits 4:0 PENDING_ENTRIES, bits 12:8 COMMIT_ENTRIES
0x010    SA_INDEX         RW    bits 9:0, the SA that SA_COMMAND acts on; bits 31:10
                                are ignored and read as 0
0x014    SA_COMMAND       WO    1: read entry to SA_DATA, 2: install from SA_DATA,
                                3: remove
0x020    SA_DATA0..3      RW    entry bits 31:0, 63:32, 95:64, 127:96 (0x020 to 0x02C)
0x040    VERDICTS0..5     RO    verdicts given, per code 0 to 5 (0x040 to 0x054)
0x060    COMMITS          RO    commits recorded
0x064    RELEASES         RO    commits dropped by the association table
0x080    GROUP<g>         RO    per group g at 0x080 + 0x20 g: descriptors (+0x0),
                                malformed (+0x4); per stripe g: ICV results applied
                                as passes (+0x8) and as fails (+0xC), orphans (+0x10)
=======  ===============  ====  ==================================================

Counters are 32 bits and wrap. An orphan is counted only as an orphan. An
address with bits 1:0 not zero is unmapped. Reads of SA_COMMAND return 0 with
OKAY. A write to SA_COMMAND with a value other than 1, 2 or 3, or while STATUS
bit 1 is set, returns SLVERR and has no effect. A command uses SA_INDEX and
SA_DATA as they were when SA_COMMAND was written. Its result is the entry as
the command leaves it, for an install or remove with its new generation, and
it overwrites SA_DATA when the command completes, except a word that an AXI
write changes at that same edge.

Association entry (SA_DATA):

=========  ================  ===================================================
bits       field             meaning
=========  ================  ===================================================
63:0       T                 right edge
71:64      generation        read only; an install or remove adds one
72         valid             the SA is installed
73         esn               extended sequence numbers on
81:74      window            W - 1
104:82     duplicates        DUPLICATE verdicts for this SA, wrapping at 23 bits
127:105    too_old           TOO_OLD verdicts for this SA, wrapping at 23 bits
=========  ================  ===================================================

An install writes every field but the generation as SA_DATA holds it, and
starts the SA's window with no number received. A remove clears valid and
keeps the other fields.

With ESN off, the engine takes T modulo 2^32 wherever it compares it. An
install writes T as SA_DATA holds it, high half included, and the first
commit that advances the window writes the new right edge, a 32-bit number
with a high half of 0. An ESN-off entry therefore reads back its installed T
until its first advance, and a T below 2^32 after it.

Reset
-----

``rst_n`` must be held low for at least 4 ``clk`` cycles, and ``axi_rst_n``
for at least 2 ``axi_clk`` cycles. The two resets may be applied alone or
together, in any cycle.

A core reset clears every pipeline, slot, queue and counter of the core,
clears SA_INDEX and SA_DATA to 0, drops every descriptor and ICV result in
flight, and holds ``desc<g>_ready`` low. With r0 the first edge of ``clk``
that samples ``rst_n`` low, the reset reaches the pipeline at edge r0+2.
``desc<g>_ready`` is 0 from edge r0+2 and can still be 1 at r0 and r0+1.
Descriptors transferred at r0 and r0+1 get no verdict, because they are
dropped with the rest in flight. Verdicts can still be sampled up to edge
r0+2, and the decryptor must return no result for them. It must discard its
outstanding checks at the same time, because a slot may be given again with
the same epoch after the reset. After the reset ends, the engine writes zero
to every association entry and every window word, which takes 256 cycles,
and then sets STATUS.ready and raises ``desc<g>_ready``.

The AXI slave sees a core reset from edge r0+2. A request answered before then
keeps its normal response. A request that had been accepted before or
during the core reset and is not yet answered gets SLVERR, and a write counts
as accepted at the first of its AW and W handshakes. The AXI slave accepts no
new request until STATUS.ready is 1.

An AXI reset clears the AXI slave. Its ready signals are low during the
reset, and a response of the core to a request from before the reset is
discarded. An SA command accepted before the AXI reset is carried out whole
or not at all. SA_INDEX and SA_DATA keep their values, and the core goes on
checking.

Throughput
----------

The engine admits one descriptor per cycle over the four groups and
records one commit per cycle, which is 1.5 times the 595 Mpps minimum-frame
rate of the port. Full rate holds when the descriptors spread evenly over
the four stripes, the ICV delay is within the bound above, and the SAs that
commit within any 64 cycles fit in the 8-entry merge buffer.

More than eight SAs that share one association bank and commit in turn miss
the merge buffer, and each miss holds the merge for about ten cycles. Nine
such SAs, sent in turn over the four groups, give 441 checks per 1,000
cycles at the delivered ``PENDING_ENTRIES`` of 12 with all nine at the same
numbers from a fresh start (bench run ``bank_thrash``). The rows of the
specification's table (Specification, Throughput; rates testbench, ``make
rates``) give 351 to 522 at 12 and 333 to 545 at 20. These are samples, not
bounds: the rate depends on the SAs' sequence numbers, on the traffic before
and on the cycle at which the nine start, and other inputs give less (289
seen at 12 and 290 at 20, run record r28). No lower bound is known.
