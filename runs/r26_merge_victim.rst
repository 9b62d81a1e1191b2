r26: the merge keeps the entries whose commits are still to come
================================================================

Nine SAs of association bank 0 sent in turn right after twelve other SAs
(``make rates``, case3) ran at 140 checks per 1,000 cycles at
``PENDING_ENTRIES`` 12, and every commit missed the merge buffer (844
misses in 6,000 cycles). The victim of a miss and the write-back were the
least recently used entry, and a check's hit counts as a use. Once commits
ran more than half the nine-SA cycle behind their checks, the least recently
used entry was always the one whose commit came next, so each miss claimed
the entry of the next commit.

Commit a7c272d makes the merge keep an entry while a check counted on it
waits for its commit or drop, and while its SA headed a commit FIFO in the
cycle before. Of the entries that can go, the victim and the write-back take
the oldest stale one, else the newest, whose next commit is furthest. A
check-time fill takes only an entry that can go, and a check that finds
none makes the merge write such entries back for the next 64 cycles.

The rates testbench, checks per 1,000 cycles, and the bench:

=================================================  ===========  ===========
run                                                before       a7c272d
=================================================  ===========  ===========
case5, bank_thrash's numbers, fresh start (12/20)  421 / 345    455 / 537
case1, after twelve other SAs                      465 / 387    522 / 545
case2, 3000 + 11k after case1                      375 / 200    387 / 379
case3, 3000 + 11k right after twelve other SAs     140 / 200    351 / 333
case4, each group on its own stripe                296 / 200    360 / 428
bench ``bank_thrash``                              420          441
bench ``merge_commits_to_come`` (new case)         132, fails   395
backlog commit wait, cycles                        661          372
=================================================  ===========  ===========

The misses in case3 at 12 fell from 844 to 325 in 6,000 cycles, and each
held the lookup stage for 12.0 cycles on average (about ten over all ten
rows). ``make rates-starvation`` still passes, and all thirteen bench runs
pass.

Two forms were measured and not kept. Counting the checks by SA bits [5:2]
instead of per entry aliased the twelve SAs onto the nine, kept their dead
entries, and gave 125 at 12 in case3. Putting stale entries first whatever
their count gave 411 counted as ``bank_thrash`` counts it (limit 420). Without
the write-backs after a lost fill, case2 at 12 read 315.

The top's placement on a7c272d's first form, with the FIFO-head compare
unregistered, missed setup by 4.4 ps (ideal clocks) from a commit FIFO's
read pointer through the tag compare and the victim order into
``u_merge/spill_spare``::

    Startpoint: u_merge/g_commit_fifo[1].u_fifo/read_ptr[0]$_SDFFE_PN0P_
    Endpoint: u_merge/spill_spare$_SDFF_PN0_
                                     -4.35   slack (VIOLATED)

The compare is now registered, and the figures above are those of the
registered form. The three forms that were not kept were measured with it
unregistered.

Layout
------

The top was synthesized and placed again on commit a7c272d's RTL, on the
views of the partition at global routing:

==========================  =================  =================
stage                       r25                r26
==========================  =================  =================
synthesized cells, top      30,703             32,268
hold buffers, placement     383                390
setup after placement       +4.4 ps            -1.3 ps, 1 endpoint
==========================  =================  =================

The worst endpoint after placement is outside the merge
(``u_reset_ctrl/core_ready`` into ``u_admission/stripe_open[3]``).
