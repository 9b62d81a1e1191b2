Microarchitecture
=================

This document fixes the units, the interfaces between the partition and the
top, and the cycle schedule that the ordering rules depend on. The external
ports, field layouts, verdict codes and registers are in the interface
specification (``interface.rst``). Sizes come from ``rtl/arw_pkg.sv``.

Edges are counted as in the plan. Edge 0 is the clock edge that captures a
descriptor in its skid stage. "Registered at edge k" means that a flip-flop
captures the value at edge k, so the value is visible during the cycle that
follows edge k. A state change "at edge k" is seen by logic evaluated in the
cycle after edge k and not before.

Check pipeline
--------------

======  ===========  ==========================================================
edge    level        work
======  ===========  ==========================================================
0       top          descriptor in the skid stage of group g
1       top, part g  admission, front end input register (crossing 1)
2       part g       front end output register (format check, counters)
3       top          association bank captures the address (crossing 2)
4       top          entry register: bank word or merge buffer copy
5       top          inference and window class register
6       part s       check input register (crossing 3)
7       part s       stripe bank captures the address, in-flight compare
8       part s       forwarding, 64:1 select, code, slot allocation
9       top          response register (crossing 4)
10      top          verdict port register of group g
======  ===========  ==========================================================

The admission stage selects at most one descriptor per cycle, round-robin over
the four skid stages with the least recently admitted group first, so that a
head that waits for its stripe's credits is passed at most once by each other
group. It takes the head of group g only when all of these hold:

* the stripe ``s = seq[1:0]`` has a waiting credit and a slot credit;
* the core is out of reset and every sweep has finished;
* no starved user of the association bank holds the slot (see below);
* the drop queue holds fewer than ``DROP_QUEUE_DEPTH - 10`` events.

The association bank ``sa[1:0]`` is reserved for the check at edge 3. The
merge, the AXI path and the sweep use a bank only in cycles where no check
holds it. When one of them has waited 16 cycles for a bank, admission takes
nothing for one cycle, which frees every bank at the edge 3 two cycles later.

Merge buffer override (edge 4)
------------------------------

The tag compare for the override is evaluated in the cycle before edge 4
against the merge buffer tags as they stand in that cycle. The entry register
at edge 4 takes the matching merge buffer copy, else the bank word read at
edge 3. A check therefore sees every merge update made at edges up to and
including its edge 3, and none made later. A refill or allocation at edge 3
is seen, and a refill at edge 4 replaces the entry only after the check has
taken its data. The merge refills only clean entries, and writes a dirty entry
back before it can be replaced, so the bank word is current for every SA that
is not in the buffer.

Inference and class (edge 5)
----------------------------

The high half follows RFC 4303 Appendix A with the SA's own window size W.
With ESN off, the high half is zero and T is taken modulo 2^32. The class is:

* ``CLASS_MALFORMED`` when the front end marked the descriptor;
* ``CLASS_SA_INVALID`` when the entry's valid bit is 0;
* ``CLASS_AHEAD`` when ESN > T;
* ``CLASS_WINDOW`` when T - W < ESN <= T;
* ``CLASS_TOO_OLD`` otherwise, and also when the inference would need a high
  half below zero, and for ESN 0.

The check sends its SA, the SA's generation, the 64-bit ESN and the class to
stripe ``s = ESN[1:0]``.

Stripe check (edges 6 to 8)
---------------------------

Each partition holds ``SLOT_ENTRIES = PENDING_ENTRIES + COMMIT_ENTRIES``
slots. A slot is FREE, WAITING (checked, ICV result outstanding) or PASSED
(good ICV, commit not yet visible in the window). Each slot stores SA,
generation, ESN, an epoch bit that toggles on every allocation, and an issued
flag. Every epoch bit is 0 after a core reset, so a slot's first allocation
carries epoch 1. An age matrix orders the slots by allocation.

At edge 7 the partition registers, for the incoming check, the compare of
(SA, generation, ESN) with every WAITING and every PASSED slot, as the slots
stand before edge 7, and the compare with the check one stage ahead. At edge
8 the code is given by the first row that applies:

=============================================  ======================  ============================  =========
condition                                      code                    reference                     allocates
=============================================  ======================  ============================  =========
class MALFORMED, SA_INVALID or TOO_OLD         that class's code       0                             no
a PASSED slot matches (window bit set or not)  ``CODE_DUPLICATE``      lowest-numbered PASSED match  no
window bit set (class WINDOW)                  ``CODE_DUPLICATE``      0                             no
a WAITING slot or the check ahead matches      ``CODE_CONDITIONAL``    youngest WAITING match        yes
otherwise                                      ``CODE_NEW``            own slot                      yes
=============================================  ======================  ============================  =========

A WAITING match counts only if the slot is still WAITING in the cycle before
edge 8. A match whose slot passed its ICV at edge 7 counts as a PASSED match,
and one whose slot was freed counts as nothing. The check ahead counts only
if it allocated a slot, and when it matches it is the youngest WAITING
match.

The window bit is read only for class WINDOW. For class AHEAD the bit
position has not been used within the window, so the check needs no bit.

Slot allocation picks the lowest-numbered FREE slot as it stands before edge
8. The check that allocates returns no credit. A check that does not allocate
returns one waiting credit and one slot credit at edge 8.

ICV lookup
----------

All four ICV lanes reach every partition. The result is registered at the
east port (edge Y), at the top's request crossbar (Y+1) and at the partition
input (Y+2), and it is applied to the slot table at edge Y+3. The top clears
the valid bit of every lane whose stripe field names another partition, so a
partition applies every lane whose valid bit is set. A result is applied
when its slot is WAITING and its epoch matches. A pass moves the slot to
PASSED, and a fail frees it. Both return one waiting credit, and a fail also
returns a slot credit. Any other result is an orphan: it changes nothing and
is counted. Two lanes that name one slot in one cycle are taken in lane
order, so the second is an orphan. A lower lane that is itself an orphan
does not block a higher lane that is correct.

Commit issue
------------

A PASSED slot that has not been issued offers a commit (SA, generation, ESN,
slot) to the top, the oldest first by the slots' age matrix, one per cycle,
while the partition holds a commit credit. The top's commit FIFO for the stripe holds
``COMMIT_FIFO_DEPTH`` commits and returns a credit pulse when it pops one.

Merge
-----

The merge is the only writer of association entries. It takes one operation
per cycle: an AXI command, a commit (round-robin over the four commit FIFOs)
or a drop event, with the AXI command first and a waiting drop taken after
at most three commits. An operation on an SA that is not in the merge
buffer first reads the bank and allocates a clean entry, writing a dirty
victim back if no clean entry can go. A check that misses the merge buffer
at edge 4 for a valid SA allocates its entry from the bank word it read,
when a clean entry can go, so that its later commit hits. When such a check
finds none, the merge writes back dirty entries that can go, while fewer
than two clean ones can, for the next 64 cycles. The merge also writes a dirty entry back when it has no other work.
Such a write-back is a user of the bank like any other, so it can wait 16
cycles and take one admission cycle.

An entry stays while a check that read it waits for its commit or drop, and
while its SA heads a commit FIFO (seen one cycle late). Each entry counts
the checks that found it in the buffer or filled it, and a check that found
no entry is not counted. A count left by a check that ends in neither (an
ICV failure) lapses after seven age ticks without use, where an age tick is
16 cycles in which the merge has work. Of the entries that can go, the
victim is the least recently used of those unused for two age ticks, and
otherwise the most recently used. Checks and commits come in the same
order, so the most recently used entry is the one whose next commit is
furthest, and the least recently used is the next to commit. Where no entry
can go, the most recently used one whose SA heads no commit FIFO is taken.
Write-backs choose among dirty entries in the same order.

A commit (SA, generation, ESN, stripe c, slot) is judged against the
buffered entry, whose T the merge takes modulo 2^32 when ESN is off, as the
check does:

* SA invalid, generation differs, or ESN <= T - W: no change, and stripe c
  gets a release (free the slot, change no bits).
* T - W < ESN <= T: stripe c sets bit ESN[7:2] and frees the slot.
* ESN > T: T becomes ESN. Stripe c clears its positions in (T, ESN), sets bit
  ESN[7:2] and frees the slot. Each other stripe clears its positions in
  (T, ESN), when there are any. When ESN - T > 256 every stripe clears its
  whole word first.

An AXI install or remove writes the entry with a generation one above the
old one, and sends all four stripes a whole-word clear of the SA's word. An
AXI read returns the buffered copy, else the bank word. A drop event carries
the SA, the generation that its check read and whether it was TOO_OLD. It
adds one to the SA's duplicate or too-old count when the entry is valid and
of the check's generation, the same test that a commit passes.

An update that sends stripe operations is made only when the merge holds an
operation credit for every stripe that it sends to. An update made at edge m
sends its operations through the top's lane register (m+1) to the partition
input register (m+2).

Stripe operations and visibility
--------------------------------

An operation carries the SA (bank ``sa[1:0]``, word ``sa[9:2]``), a clear
(whole word, or a count of positions starting at one bit, wrapping), a set
bit and a slot to free. The partition holds it in a second register (m+3)
and writes it into its operation queue at edge m+4, where it is visible. A
check registered at edge 8 sees every operation that is in the operation
queue or the write buffer in the cycle before its edge 8, so it sees exactly
the operations of merge updates at edges m <= E8 - 5, which are the updates
whose T it used (E4 - 1 = E8 - 5). A check never sees an operation of an
update that its T did not include. The slot that an operation frees becomes
FREE at edge m+4, so a check that used the old T (E8 <= m+4) still matches
the PASSED slot, and a check that used the new T sees the bit.

Operations leave the operation queue in order, one per cycle, into the
write buffer, and each departure returns an operation credit to the merge.
The write buffer holds ``WRITE_BUFFER_WORDS`` words of the stripe's four
banks, as a set mask and a clear mask over the bank word. A word is written
back by a read and a masked merge and a write, in slots that no check holds.
The bank word is never written with an operation that is not yet visible.

Credits and busy
----------------

Admission holds, for each stripe, ``PENDING_ENTRIES`` waiting credits and
``SLOT_ENTRIES`` slot credits, and takes one of each for every check that it
sends to the stripe. The partition returns them as counts per cycle on
``wait_credit_return`` and ``slot_credit_return``. The partition reports
``busy`` while any slot is not FREE, its operation pipeline or queue holds an
operation, its write buffer holds a word, a check or ICV result is in its
pipeline, or it is sweeping. It reports ``ready`` once its sweep after reset
has ended.

Clock gates
-----------

Each partition and the merge take their clock from a root gate at the top.
A gate passes edge k+1 when its enable is high in the cycle after edge k. The
enable is an enable register ORed with direct terms. The enable register is
set one cycle before the unit captures a transfer, and it stays set for three
more cycles after the last wake or transfer and while one of its busy terms
is high. It is set while the core reset is asserted and until every sweep
has ended, and its reset value is 1. A direct term is a register output that
nothing earlier announces, and it opens the gate in the cycle in which it
shows its transfer.

===========  ===============================================  =========================
gate         enable register set from                         direct terms
===========  ===============================================  =========================
partition p  skid stage of group p (for the front end at      merge lane register
             edge 1), ICV port register of any lane, entry    (``op_valid[p]``), commit
             register of a check for stripe p, ``busy`` of    credit, nonzero credit
             partition p, next value of the AXI core side's   returns of partition p,
             busy                                             AXI port busy
merge        bank read of a check (edge 3), response due      ``drop_valid`` (edge 9)
             (edge 8), merge busy, ``busy`` of any
             partition, next value of ``sa_cmd_valid``
===========  ===============================================  =========================

The merge gate's enable pin sees only registers of the top. The gates sit
beside the clock root and take the clock well before the registers of both
levels, which leaves a partition output less than a cycle to reach a gate's
enable pin. The commits reach the merge gate through the partitions' ``busy``
instead. A partition's ``busy`` register is set at the edge that sets its
issue register, because the PASSED slot that is issued is not FREE, and the
issue register and ``cmt_valid`` keep it set at the edges after. ``busy`` is
thus high in the cycle before every cycle in which ``cmt_valid`` is high, also
when the partition's own gate skipped an edge in between, since ``busy`` then
holds its value. The operation credits and the bank grants are covered by the
merge's busy, which is high while any credit is out and while an allocation or
a write-back is under way. A drop event is announced by response due a cycle
ahead as well, but ``drop_valid`` is a register of the top and stays a direct
term.

After the core reset and outside scan shift, the merge gate's enable must be
high in every cycle in which ``cmt_valid`` or ``op_credit`` of any partition,
``drop_valid``, ``sa_cmd_valid`` or ``mb_gnt`` is high. The top asserts this
in simulation. A check-time fill (``pf_valid``) is left out, because the merge
may skip it.

Reset
-----

``rst_n`` is registered at the port and sent to the partitions and top units
through one more register stage, so a partition sees it two edges after the
pin. The sweep starts when the reset ends. It writes zero to every window
word and every association entry in 256 cycles, and then ``ready`` rises. The minimum reset lengths are in the interface specification.
