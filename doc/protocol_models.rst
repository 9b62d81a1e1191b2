Protocol models
===============

The anti-replay protocol is checked in two Murphi models under
``model/protocol``, run by the explicit-state checker rumur. The message
model (``arw_message.m``) treats the engine as a set of agents that exchange
messages: admission, the stripes with their slot tables, the merge, the
decryptor and the receive buffer. The pipeline model (``arw_pipeline.m``)
runs the check and commit pipelines cycle by cycle, with the schedule of the
microarchitecture specification. Both follow the microarchitecture and the
interface specifications, and both check the receive buffer's keep rule from
the interface specification (Verdict) at the end of every packet.

Message model
-------------

A check is one atomic step. It reads T, the generation and the valid bit
from the merge, reads its window bit from the bank through every operation
still in flight to its stripe, compares with the stripe's WAITING and PASSED
slots, and gives its verdict. This is the visibility that the
microarchitecture specification states (Stripe operations and visibility),
so the pipeline model has to show that the pipeline provides it.
Everything else is a separate message that can arrive in any order allowed
by its channel:

* an ICV result for any packet that is owed one, pass or fail, in any order;
* a commit issued from a PASSED slot into the stripe's commit FIFO;
* the merge of one commit, which sends set, clear and free operations, or a
  release when it drops the commit;
* a stripe operation reaching its stripe, in order per stripe;
* an SA install or remove, which adds one to the generation and sends a
  whole-word clear to both stripes;
* a core reset, which clears every slot, queue, credit and window word, and
  is followed by the sweep and a new install in the same step.

An ICV result that finds its slot not WAITING or with another epoch is an
orphan and changes nothing. Orphans can only come from results of verdicts
given before a core reset, which the model delivers after the reset only
when ``STALE_RESULTS`` is set (decision 1). An orphan for any other packet is
an error. A stripe operation that frees a slot which is not PASSED and issued is
an error, and so is a result that is applied to a slot held by another
packet.

Pipeline model
--------------

One rule is one clock edge. Its inputs are chosen freely at every edge: a
check of the hot SA or of a second SA, one ICV result for a WAITING slot,
and an SA command or a commit of the second SA. The model holds these
registers and tables:

* the check stages at edges 3 to 7, with the in-flight compare registered at
  edge 7 and the code, forwarding and slot allocation at edge 8;
* the slot table of each stripe (state, SA generation, ESN, issued flag, age
  order and owner packet);
* the merge buffer with one entry, its tag compare in the cycle before edge
  4, the association bank word, the merge's miss read, victim write-back and
  refill, and the refill by a check that missed;
* the merge update at edge m, one operation per edge, with operation credits
  for every stripe that it sends to;
* the operation lane, which makes an operation visible in the operation queue
  at edge m+4 and frees its slot there;
* the operation queue and the one-word write buffer, which a check at edge 8
  reads together with the bank word read at edge 7;
* one commit FIFO per stripe, with round-robin selection in the merge.

Sizes
-----

=============================  ========  =============  ================
item                           design    message model  pipeline model
=============================  ========  =============  ================
SAs                            1,024     1              1 and one other
stripes                        4         2              2
window W and word span         256       4              4
ESN range                      64 bits   1 to 6         1 to 6
``PENDING_ENTRIES``            16        2              2
``COMMIT_ENTRIES``             8         1              1
``COMMIT_FIFO_DEPTH``          4         1              1
operation credits per stripe   8         2              2
``WRITE_BUFFER_WORDS``         8         none           1
``MERGE_ENTRIES``              8         none           1
generations                    256       2              2
=============================  ========  =============  ================

The stripe of an ESN is ``ESN mod 2`` and its bit is ``(ESN / 2) mod 2``, so
ESN 1 and 5 share one bit of stripe 1, and ESN 2 and 6 one bit of stripe 0.
Six numbers are the fewest at which a right-edge move clears a bit that a
recorded number still holds, which is the case behind the visibility rule.

Properties
----------

===================================================  =======  ========
property                                             message  pipeline
===================================================  =======  ========
no number is kept twice by the receive buffer        yes      yes
the first copy of a number gets NEW or TOO_OLD       yes      yes
window bit equals the numbers recorded under its T   yes      yes
a CONDITIONAL reference names the same number        yes      yes
T taken at edge 4 includes every update to edge 3             yes
merge buffer and bank agree with the SA's entry               yes
credits stay within zero and their size              yes      yes
every credit is back when the engine is idle         yes      yes
a stripe operation frees only a PASSED, issued slot  yes      yes
an ICV result reaches only its own packet's slot     yes      yes
T is the highest recorded number                     yes      yes
the engine drains to idle from every state           yes      yes
===================================================  =======  ========

The first-copy property is the one that loses a fresh packet, and the
window-bit property is the one that accepts a replay. The window-bit property
compares the bit with the reference state that the check's T belongs to,
because a check that used the old T must not see the new clears, and a check
that used the new T must see them.

Both models have finite traffic from reset, so every run ends in a state
where nothing can happen. The message model has a rule that is enabled only
when the engine is idle, and rumur reports any other state without an
enabled rule as a deadlock. In the pipeline model the clock edge is always
enabled, so a state whose only successor is itself is reported as a
deadlock, and the idle state has a rule of its own. A commit that is never
merged, a slot that is never freed or a credit that never returns leaves the
engine short of idle, and so it is reported.

Running
-------

``make -C model/protocol`` builds and runs six runs, three of each model, in
``/var/cache/mouhoun-arw/model`` (``BUILD`` overrides it). Each run copies
its model with its traffic limits, generates the C verifier with four
threads and compiles it with ``-O2 -mcx16``. A run fails on a property
violation, a deadlock or a run that is still going at the limit of 300
seconds (``LIMIT``), and the make fails with it.

=================  ====================================  ==========  =======
run                traffic from reset                    states      seconds
=================  ====================================  ==========  =======
message-traffic    5 descriptors                         6,582,612   200
message-rekey      3 descriptors, 2 SA commands          838,448     21
message-reset      3 descriptors, 1 SA command, 1 reset  722,866     19
pipeline-window    4 descriptors                         4,285,987   179
pipeline-rekey     2 descriptors, 1 SA command           92,093      3
pipeline-refill    2 descriptors, 2 events of the other  97,061      4
                   SA
=================  ====================================  ==========  =======

Every run passes. The message model takes about 240 seconds in all and the
pipeline model about 190, on four threads of a shared machine. The traffic was cut to these
limits to stay within five minutes a model. With 4 descriptors and 2 SA
commands, or 4 descriptors and a reset, the message model did not finish in
300 seconds, and 3 descriptors in each of the last two pipeline runs take
130 and 150 seconds.

The properties were also run against changed copies of the models, each with
one known fault put back. Every one of them fails.

=========================================================  =====================================
change                                                     fails
=========================================================  =====================================
no compare with the check ahead (first review 1)           no number kept twice
operations visible at edge m+5 (first review 2)            window bit
operations visible at edge m+3 (second review 1)           window bit
a check refills a dirty entry (first review 7)             merge buffer and bank agree
compare without the generation (first review 10)           first copy gets NEW or TOO_OLD
a dropped commit sends no release (first review 4)         deadlock
a match that is PASSED at edge 8 counts for nothing        no number kept twice (case 2)
results from before a core reset are delivered             ICV result reaches only its own slot
=========================================================  =====================================

Decisions
---------

These points are left open by the microarchitecture and the interface
specifications. The models use the rule given here, and the specifications
must state it.

1. The decryptor reports no result after a core reset for a verdict given
   before that reset. Without this rule a result can reach a slot that was
   reallocated after the reset, which case 1 below shows. Epoch bits and a
   bound on the ICV delay cannot replace the rule, because the delay is not
   bounded.

2. A slot that matched at edge 7 is classed by its state in the cycle before
   edge 8. If it is PASSED then, the verdict is DUPLICATE. If it is FREE, it
   counts for nothing. A result applied at edge 7 otherwise makes the match
   neither WAITING nor PASSED, the check gets NEW, and both copies are kept
   when both pass (case 2 below).

3. A check that missed the merge buffer refills an entry at edge 4 only when
   the entry is clean and the merge writes no entry at that edge. The merge's
   own refill, update and victim write-back win.

4. When the merge has read the bank for a miss and finds the SA in the buffer
   at its next edge, because a check has refilled it, the merge drops the read
   data and updates the buffered entry.

5. The write buffer is written back in any cycle in which no check captures
   the stripe bank address at edge 7. An operation that leaves the queue at
   the edge of a write-back starts a new write buffer entry.

Counterexamples
---------------

Case 1, a result from before a core reset. Found by the message model with
results across a reset allowed (``STALE_RESULTS``).

#. ESN 3 is checked and gets NEW in a slot of stripe 1, with epoch 1.
#. A core reset clears the slots, and the SA is installed again.
#. ESN 1 is checked and gets NEW in the same slot, with epoch 1.
#. The decryptor reports a fail for the ESN 3 packet. It matches the slot and
   the epoch, and frees the slot of the ESN 1 packet.

The ESN 1 packet's own result is then an orphan, and a copy of ESN 1 gets
NEW, so both copies can be kept. A pass in step 4 would instead commit ESN 1
before its packet's ICV was known. Decision 1 removes the case.

Case 2, a pass between the compare and the code. Found by the pipeline model
with the other reading of the edge 8 rule, and removed by decision 2.

#. ESN 4 is admitted, and admitted again three cycles later on another group.
#. The first copy gets NEW at its edge 8 and holds slot 0 of stripe 0.
#. The second copy registers its in-flight compare at its edge 7 and matches
   slot 0, which is WAITING.
#. The first copy's pass is applied to slot 0 at that same edge.
#. At its edge 8 the second copy no longer counts the match as WAITING and
   finds no PASSED match, so it gets NEW. Both copies pass and both are kept.

Case 3, a merge read overtaken by a refill. Found by the pipeline model in a
first version of the model's merge, and excluded by decision 4.

#. An install of the hot SA misses the merge buffer, and the merge reads the
   bank.
#. At the same edge a check of the hot SA refills the entry from its own
   bank read.
#. The merge updates the entry at the next edge, which makes it dirty.
#. The merge then takes a commit of the other SA, uses the read that it still
   holds, and refills the dirty entry without writing it back. The hot SA's T
   is lost.

What the models leave out
-------------------------

* Skid stages, admission order, the front end and edges 1, 2, 9 and 10. A
  check enters the pipeline model at edge 3 and takes its credits there.
* ESN inference and the high half. Numbers are absolute, from 1 to 6, and T
  starts at 0 after an install.
* Windows smaller than the word span. W is 4 and equal to the span.
* Association bank slots. The merge can use the bank in any cycle with no
  check at edge 3, and the 16-cycle starvation rule is not modelled.
* The second SA's window and slots. It only takes the merge buffer entry and
  bank slots.
* AXI reads, the drop queue, the drop counters, the sweep and the AXI reset.
* Core reset in the pipeline model, and epochs there. Without a reset every
  result matches its slot, so the epoch can never decide anything.
* More than one ICV result in one cycle in the pipeline model, and lane
  order.
* Generation wrap. The message model has two generations and takes an SA
  command only when no slot, commit or undecided packet carries the
  generation that it would create. The pipeline model has one command.
* In the message model, at most three packets wait for a decision of the
  receive buffer at one time, and a descriptor waits while three do.

Bench cases
-----------

Each counterexample and each decision gives a directed case for the
testbench, in the bench run named.

====  ===============  ==========================================================  ==============================================
case  run              stimulus                                                    expected
====  ===============  ==========================================================  ==============================================
1     ``resets``       Core reset with NEW verdicts outstanding, then new          No result from before the reset is driven
                       numbers on the same stripes, and the results of the new     (decision 1). Every new packet is decided by
                       packets in every order.                                     its own result, and no orphan is counted.
2     ``duplicates``   Two copies of one number one to eight cycles apart on       DUPLICATE when the pass reaches the slots at
                       different groups, with the first copy's pass timed to       or before the later copy's edge 7, else
                       reach the slot table at the later copy's edge 6, 7 and 8.   CONDITIONAL naming the first copy. Only the
                                                                                   first copy is kept.
3     ``bank_thrash``  One SA commits while a check of it misses the merge         T read back over AXI equals the highest
                       buffer, and a commit of another SA in the same bank         committed number. No verdict uses an old T.
                       follows, so that the merge read and the check's refill
                       meet at one edge.
4     ``reorder``      A recorded number N in the window, a commit that moves T    Old T gives DUPLICATE and new T gives TOO_OLD.
                       past N + 256, and a replay of N presented in every cycle    The replay never gets NEW.
                       from four before to six after the commit's merge update.
====  ===============  ==========================================================  ==============================================
