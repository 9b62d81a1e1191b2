Mouhoun-ARW specification
=========================

Mouhoun-ARW is the inbound IPsec ESP anti-replay engine of one 400 Gb/s NIC
port. The NIC has two ports, so the block is placed twice. It infers the high
half of each packet's 64-bit extended sequence number (ESN), tests the number
against a 256-packet window of its security association (SA), returns a
verdict, and records the number only after the decryptor reports a good ICV.
It serves 1,024 SAs and checks one packet and records one packet per cycle in
aggregate over four queue groups, at 893 MHz in ASAP7.

The ports, field layouts, verdict codes, register map and resets are in
:doc:`interface`. The partition-to-top interface and the cycle schedule are
in :doc:`microarchitecture`. Floorplan, power grid and the derivation of the
physical budgets are in :doc:`physical`.

Structure
---------

The design is one hardened partition, ``arw_partition``, placed four times
(``u_part0`` to ``u_part3``) under the top, ``mouhoun_arw``. Partition p serves
two roles. It is the front end of queue group p, and it holds window stripe
p, which is every sequence number with ESN[1:0] = p. Receive-side scaling
spreads an SA's packets over the four groups, and striping by the low
sequence bits makes a duplicate that arrives on another group meet the same
window bit.

Sizes are synthesized standard cells, counted in the hierarchical netlists
``build/orfs/results/asap7/arw_partition/base/1_2_yosys.v`` (run r10) and
``build/orfs/results/asap7/mouhoun_arw/base/1_2_yosys.v`` (runs r13 and r14,
whose top RTL is that of commit a4dc98c). Each library cell below a unit's
instance counts once. The SRAM macros are left out, and so are the four
partitions at the top.

============  ====================================================  ======
level         unit                                                   cells
============  ====================================================  ======
partition     port registers, local resets and status                1,763
              (``arw_partition`` itself)
partition     queue front end: format check, per-queue counters        625
              (``u_front_end``)
partition     pending-commit table: slots, in-flight compare,        9,331
              commit issue, credits (``u_pending``), with the age
              matrix (996) and the ICV lookup (690)
partition     stripe controller: bank access, forwarding, 64:1      10,897
              select, sweep (``u_stripe``), with the write buffer
              (6,496) and the operation queue (2,848)
partition     total                                                 22,616
top           skid stages (``gen_skid``, four)                       1,024
top           admission and credits (``u_admission``)                  753
top           association table and its sweep (``u_assoc_table``)    2,188
top           entry lookup and merge buffer override                 1,151
              (``u_lookup``)
top           high-half inference and window class                     851
              (``u_inference``)
top           request crossbar and ICV port (``u_request_xbar``,       370
              ``u_icv_port``)
top           response crossbar and verdict ports                    1,417
              (``u_response_xbar``)
top           right-edge merge (``u_merge``), see `Merge depths`_   18,423
top           AXI4-Lite slave, registers, counters (``u_axi``)       4,204
top           clock control, five root clock gates, reset control,     132
              top-level cells
top           total                                                 30,513
============  ====================================================  ======

The partition is planned at its 22,616 cells (r10) and the top at about
31,000, from its 30,513 cells here and 30,704 in run r09's netlist, which
was built from the RTL before commit a4dc98c. The block therefore holds
about 121,000 cells (4 x 22,616 + 30,513 = 120,977), and the clock tree,
hold buffers and repair buffers come on top of these at placement. The
30,712 cells that r09 recorded are the Yosys total, which counts the four
partitions and the four association banks as one cell each. The merge is
60% of the top. The first plan counted 4 x 22,000 + 15,000 = 103,000 placed
cells and gave the merge 3,500, because it counted the right edges and
drop-count deltas alone, where the merge holds whole entries, four commit
FIFOs and a drop queue.

Memories
--------

======================  ======  ====================  ==========================
memory                  count   use                   address
======================  ======  ====================  ==========================
``fakeram_256x64``      16      window banks, four    bank ``sa[1:0]``,
                                per partition         word ``sa[9:2]``
``fakeram_256x128``     4       association table     bank ``sa[1:0]``,
                                                      word ``sa[9:2]``
======================  ======  ====================  ==========================

Each bank is single-port with a registered read. A window word holds the 64
positions of one SA in one stripe, and bit i is the position whose ESN[7:2]
is i. An association word holds the entry layout of :doc:`interface`. Every
SRAM is reached through a wrapper (``arw_window_bank``, ``arw_assoc_bank``)
that enables the macro only for an access.

Check and commit
----------------

A descriptor waits in its group's two-entry skid stage, which has a
registered ready, so it is captured at the first edge after it is presented.
Admission takes at most one descriptor per cycle, round-robin with the least
recently admitted group first. From then on
the check has the fixed schedule of :doc:`microarchitecture`, which crosses
the hierarchy four times. The front end of the descriptor's group checks the
format. The top reads the SA's entry from the association bank, overridden by
the merge buffer, infers the high half as RFC 4303 Appendix A states, and
classes the number as ahead, in the window or too old. The stripe partition
reads the window word, applies every visible stripe operation of that word,
compares the number with every slot of its pending-commit table and with the
check one stage ahead, and allocates a slot for a number that is not yet
recorded. The verdict leaves on the group's west port.

The decryptor returns the ICV result with the slot's tag on any of the four
ICV lanes, which reach every partition. A passed slot waits in the table as
part of the commit list and is issued to the top's right-edge merge, which
is the only owner of association entries. The merge advances the right edge,
keeps recently used SAs in an 8-entry merge buffer, and sends each stripe at
most one operation per cycle on its own fixed-latency lane. The committing
stripe sets the number's bit, and every stripe clears its positions between
the old and the new right edge. A commit that the merge drops still frees its
slot.

Ordering
--------

A check sees a commit's new right edge and its window changes together, or
neither. The merge buffer override is taken in the cycle before edge 4, and a
stripe operation of a merge update at edge m becomes visible to the check
whose edge 8 is m+5, exactly the check that used the new right edge. A check
that used the old right edge still finds the passed slot, because the slot
is freed at edge m+4. The plan allowed earlier visibility, which lets a
replay slip through when a right-edge move clears its bit before its test.
The exact rule closes that case, and :doc:`protocol_models` checks it.

Admission takes a waiting credit and a slot credit of the stripe for every
check. The waiting credits bound the slots that wait for an ICV result, and
the slot credits bound those plus the passed slots that wait for the merge,
so a slow merge stops admission and no authenticated commit is lost. The
merge sends an operation only when the stripe's operation queue has a free
place, and makes the update that needs it wait otherwise.

A copy that meets a waiting copy of the same number gets its own slot and
the verdict CONDITIONAL with a reference to the youngest waiting copy, so a
forged packet with a bad ICV cannot make the genuine one be dropped. An AXI
install or remove sends a whole-word clear to every stripe, so a reinstalled
SA starts with an empty window.

Pending depth
-------------

Each stripe takes a slot every fourth cycle at full rate. A waiting credit is
taken at edge 1 and can be used again two edges after the partition returns
it, which is three edges after the ICV result reaches the partition's input
register. So ``PENDING_ENTRIES`` waiting credits sustain full rate when the
ICV result is sampled at the east port at most ``4 * PENDING_ENTRIES - 15``
edges after the verdict is sampled at the west port. The plan's 16
entries would allow the decryptor 49 cycles. The first placement gave 23,510
cells per partition at 16, and the pending table costs about 420 cells per
entry, so ``PENDING_ENTRIES`` is set to 12, which brings the partition
nearest the first plan's 22,000 cells. The decryptor may then take 33 cycles,
and the full loop from admission to credit return is 48 cycles.
``PENDING_ENTRIES`` may be set from 8 to 20, and
``COMMIT_ENTRIES`` (8) slots more hold the passed slots.

Merge depths
------------

The merge holds 3,711 flip-flops, counted in the top's netlist as above.
Most of them are storage whose depth follows from a rate and the latency
of a credit loop.

========================  =====  =====  =====  =====  ======
storage                   depth  width  bits   flops  cells
========================  =====  =====  =====  =====  ======
commit FIFOs, four        4      87     1,392  1,420  3,904
drop queue                16     19     304    189    621
merge buffer              8      138    1,104  1,180  8,277
lane registers, four      1      38     152    152    577
pipeline and allocation                        770    5,044
total                                          3,711  18,423
========================  =====  =====  =====  =====  ======

The flip-flops include the pointers, counts, tags and state of each
structure. They and the cells are counted in the netlist named above, whose
drop events carry no generation, so the drop queue holds 128 flip-flops more
than its row shows. A merge buffer entry is the 128-bit association word and its
10-bit SA tag.

A commit credit is taken when a partition issues a commit at edge i. The
commit is registered at the partition's port at i+1 and written into the
stripe's FIFO at i+2. The merge can pop it at i+3 and registers the credit
pulse at that edge, and the partition registers the pulse at i+4 and counts
it at i+5, so the credit is taken again at i+6 at the earliest. A FIFO of
depth D passes at most D commits in six cycles. At full rate each stripe
commits once every fourth cycle, which needs 6/4 credits, so a depth of 2
is enough. A merge that stalls does not need deeper FIFOs, because the
passed slots (``COMMIT_ENTRIES``) hold the commits that wait, and the slot
credits stop admission. The bench's ``workload`` run keeps 1,000 commits
per 1,000 cycles with ``COMMIT_FIFO_DEPTH`` at 2, and falls to 666 at 1
(with the FIFO's pointers widened to one bit), which matches the six-cycle
loop.

``COMMIT_FIFO_DEPTH`` is 4. With 4 the merge takes one commit per cycle
while only two stripes hold passed slots (which needs 3), and one stripe
alone passes four commits in six cycles. No rate in this specification asks
for either, so two places of each FIFO (8 x 87 = 696 bits, about 1,950
cells at the FIFOs' 2.8 cells per stored bit) are beyond the derivation.

The merge's operation credits count the places of each stripe's operation
queue (``OP_QUEUE_DEPTH``), which is partition storage. A lane register
that loads at edge m+1 takes a credit. The operation is written into the
queue at m+4 and leaves it at m+5 at the earliest, when the stripe registers
the credit pulse, and the merge counts the credit at m+6. The update stage
counts the lane stage's update as sent, so one update per cycle on every
lane keeps five credits on their way back, one in the lane stage and one for
the update being decided, which is seven in all. ``OP_QUEUE_DEPTH`` is 8,
one place more than the loop needs. In trial builds, a bench run whose
every number lies five above the last of its SA, which sends an operation
on every lane in almost every cycle, kept 1,000 commits per 1,000 cycles at
7 and fell to 925 at 6.

A check's drop event is registered at edge 9 and written into the drop
queue at edge 10. Admission reads ``drop_hold``, which is registered from
the level that the queue holds after the same edge. When it is low after
edge e, the level is at most ``DROP_QUEUE_DEPTH - 11``, and the ten checks
admitted at edges e-8 to e+1 can still push, so the queue holds at most
``DROP_QUEUE_DEPTH - 1`` events. The hold level of six events is not set
by a rate. At full rate the merge takes one operation per cycle and every
check gives it at most one, so the queue fills only while the merge waits
on a miss, a write-back or an AXI command, and the hold level sets how many
drops such waits may leave queued before admission holds.

``MERGE_ENTRIES`` is not set by a rate or a latency either. An entry that a
check fills at edge 4 is used when the check's commit reaches the merge's
lookup stage. At the largest ICV delay of full rate the result is at the
east port by edge 44, the slot is PASSED at 47, and the commit enters the
FIFO at 50 and the lookup stage at 51. The entry must then last 47 cycles,
and a buffer that kept the SA of every check would need 47 entries. Eight
entries instead set the workload that runs at full rate, as
:doc:`interface` states. Each entry holds the whole word, because the
override at edge 4 supplies the whole entry to the check and the
association bank has no write mask. Of the buffer's 8,277 cells, 1,180 are
flip-flops. The rest are its four read ports, the masked update and three
tag compares per entry.

Latency
-------

A descriptor presented with ready high is captured at edge 0, and its
verdict is registered at the west port at edge 10 and sampled by the receive
buffer at edge 11. The bench counts latency in cycles from the edge at which
the descriptor is first sampled with valid high to the edge at which its
verdict is sampled. Without contention that is 11 cycles, against the limit
of 14, so three cycles are held in reserve. Each descriptor admitted ahead
of it adds one cycle. The two one-cycle hazards of the path are the window
read with forwarding and 64:1 select at edge 8 and the 64-bit inference at
edge 5.

Throughput
----------

The engine admits one descriptor and records one commit per cycle, which is
1.5 times the 595 Mpps minimum-frame rate of the port. Full rate needs the
descriptors spread over the four stripes, ICV results within the delay above,
and SAs that hit the merge buffer. The check's own read of the association
entry fills the merge buffer ahead of the commit, so an SA that streams runs
of consecutive numbers commits without a miss.

Each association bank gives one check read per cycle over the four banks and,
for each commit, at most one miss read and one write-back. With SAs spread
over the banks that is 0.75 of the slots. More than eight SAs that share one
association bank and commit in turn miss the merge buffer, and the rate then
depends on their sequence numbers and on what earlier traffic left in the
buffer. The workload sends every packet to the next of nine SAs of
association bank 0, over the four groups, with each ICV result 20 cycles after
its verdict. No requirement sets a rate for it.

The bench run ``bank_thrash`` starts the nine SAs together at right edge 1000
with the same numbers, so that nine packets in a row fall on one stripe, and
holds 441 checks per 1,000 cycles from a fresh start. The rates testbench
(``make rates``) runs the workload with other numbers and other traffic before
it, each SA's numbers in order, and takes the rate over 6,000 cycles after
the first 3,000:

=====================================================================  ======  ======
numbers, and the traffic before                                        PE 12   PE 20
=====================================================================  ======  ======
all at right edge 1000, fresh start, as ``bank_thrash``                455     537
all at right edge 1000, after twelve other SAs                         522     545
SA k at 3000 + 11k, after the row above                                387     379
SA k at 3000 + 11k, right after 360 descriptors of twelve other SAs    351     333
SA k at 3000 + 11k, each group on its own stripe, fresh start          360     428
=====================================================================  ======  ======

PE is ``PENDING_ENTRIES``. Counted as ``bank_thrash`` counts it, over
verdicts 200 to 1,600, the first row reads 441 at 12 and 522 at 20.

Each row is a sample of one input, not a bound: the rate depends on the
SAs' numbers, on what the merge buffer holds when the nine start and on the
cycle at which they start. With 36 to 720 descriptors of the twelve SAs
before them (steps of 36), the fourth row reads 333 to 352 at 12 and 333
to 367 at 20. SA k at 3000 + 11k from a fresh start reads 375 at 12 and
387 at 20, and 289 and 290 when nine or twelve further SAs are installed
before the traffic starts. The lowest rate seen for this workload is 289
at 12 and 290 at 20 (run record r28); no lower bound is known.

The merge sets the rate, not the bank. It handles one miss at a time and holds
its lookup stage for about ten cycles on each (6 to 17 on average in the
rows above, the longer ones where the miss first writes a dirty entry back),
while bank 0 is busy in half of the cycles. Admission then closes for lack
of slot credits, since the slots stay held by passed commits that wait for
the merge. Nine SAs do not fit in eight entries, so some commits must miss.
The merge keeps every entry whose commit is still to come where it can, and
otherwise gives up the one whose next commit is furthest (Microarchitecture,
Merge). The rows miss on one commit in 4.5 to 18. That reading rests on the
miss counts that the rates testbench prints, and is not proved.

Clocks, gating and test
-----------------------

===========  ===========  =======================================================
clock        period       use
===========  ===========  =======================================================
``clk``      1.1198 ns    core
``axi_clk``  2.2396 ns    AXI port side, ``clk`` divided by two outside the block
both         10 ns        scan shift mode (``scan_en`` = 1)
===========  ===========  =======================================================

``clk`` and ``axi_clk`` come in on separate ports and are timed together
with a common origin, so every path between them is checked in one core
period. Only the AXI slave's port side runs on ``axi_clk``. Its transfers to
the core are register to register, with an enable that follows the
``axi_clk`` phase.

Each partition's clock comes from a root clock gate at the top, placed in the
spine next to the clock root, and the merge has its own. The skid stages,
admission, credits and the wake logic run on the ungated root. A gate's enable
register rises one cycle before the first capture edge of any transfer into
its unit, stays up while the unit reports busy, and is 1 during reset and the
sweep. The merge's gate also stays up while any partition reports busy. This
covers the partitions' commits, and the merge gate's enable pin takes no
partition output. Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the
``arw_clock_gate`` wrapper, with its test enable tied to ``scan_en``, and
synthesis adds such gates for registers with an enable.

Scan is full, on SDFH flip-flops swapped in by the flow, with synchronous
resets only. Each partition has eight chains stitched by location. Top chain
i (0 to 7) holds core-clock flip-flops and is joined in series with chain i
of the four partitions. Top chain 8 holds the ``axi_clk`` flip-flops.

Budgets
-------

The slow corner is SS, 0.63 V, 100 C, and hold is also met at FF. Setup
uncertainty is 34 ps and hold uncertainty 8 ps, with 5% OCV on cells and
nets and 10% on the SRAMs, whose views are typical only. A crossing between
the levels has one cycle. The sending level owns 45% of it, the receiving
level 45%, and the top's wire 10%.

The IR target is 3% per rail at 1.25 times power-virus power. Static drop
scales with current, so at the power-virus power itself the limit is 2.4%,
split 2.0% for the top (bump to partition pin and top cells) and 0.4% for
the partition (pin to cell). SRAM power for IR is 1.2 mW per
``fakeram_256x64`` and 2.0 mW per ``fakeram_256x128`` at one access per
cycle. The banks' Liberty views carry 1.345 pJ on each edge of ``clk``,
which is 2.40 mW at 893 MHz whenever a bank is clocked, accessed or not, and
0.13 mW of leakage. Sign-off's power and IR checks and the IR maps therefore
take about 2.5 mW per window bank and, with the 0.8 mW that sign-off adds to
each ``fakeram_256x128``, 3.3 mW per association bank. Both lie above the
1.2 and 2.0 mW, so the IR figures are pessimistic. The power table gives the
banks by their Liberty views alone, 2.5 mW for each clocked bank and 0.13 mW
for each bank whose clock is gated, without the 0.8 mW. Every SRAM figure is
an estimate, because the models are abstract and typical only.

Standard-cell power with no traffic and AXI quiet must be at most 15% of
their power at sustained line rate (595 Mpps, two checks in three cycles).
SLVT cells must be at most 25% of instances.

What the project measures
-------------------------

The ``signoff`` command judges function, logic, timing in every mode and
corner, layout, DRC, LVS, power and IR at each level. The project's own
scripts measure the rest: utilization and the floorplan targets, skew and
insertion delay between the levels, flat timing across the hierarchy, the
idle-to-full power table, the Vt mix, the IR maps at 1.25 times power-virus
power, a scan shift simulation through every chain, and a four-state reset
simulation in which no control output is unknown.
