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

The partition was built again from synthesis (the build folder was empty),
with the same scripts and thread counts as r23, and came out with r23's
figures: ``signoff run signoff/arw_partition.toml -j 6 --record`` at commit
ca2501a ended SIGNOFF PASS (28 checks, gate-level simulation 24 of 24,
mutants 2 of 2 items), with setup +11.1 ps, hold +3.0 ps, 196,073 um of
wire and 14.2 mW as recorded before. Only its bench figures moved
(``runs/signoff.csv``: bank_thrash 441, backlog commit wait 372 cycles,
merge_commits_to_come 395).

The top was synthesized and placed on a7c272d. Its first clock-tree run
stopped in ``cts_balance.tcl``::

    Error: cts.tcl, 90 cts_balance: no rising clock arrival at the 3 sinks of
    'u_admission/_1365_', such as {u_admission/ahead\[0\]\[1\]$_DFF_P_} ...

This is the failure of r25's first run come back. At 210acfe the admission
matrix became an unpacked array copied row by row for Icarus, and synthesis
gave its rows clock gates whose enables fold to constant 1, which pass no
rising edge in OpenSTA. Commit ca2501a makes the matrix one 16-bit vector
written whole every cycle (Icarus refuses a packed two-dimensional array
indexed by a variable on the left). Its synthesized top has no clock gate in
the admission, and the top was synthesized and placed again on it:

==========================  =================  =================
stage                       r25                r26 (ca2501a)
==========================  =================  =================
synthesized cells, top      30,703             31,965
hold buffers, placement     383                388
setup after placement       +4.4 ps            -2.1 ps (TNS -15.6 ps)
groups after balance        within 19.5 ps     within 22.5 ps
==========================  =================  =================

The worst path after placement is the check-time fill, from the fill's SA
(``u_lookup/entry_sa[8]``) through the buffer's tag compare, whose output
now also feeds the entries' check counts, to an entry's load
(``u_merge/u_buffer/entries[1][97]``).

The clock-tree stage's repair (``cts_finish.tcl``) left setup at -32.1 ps on
partition 2's root gate enable and then found 3,628 endpoints that missed
hold, the worst by 55.4 ps (``gen_skid[0].u_skid/spare_data[10]``). The hold
repair did not converge: after 3,090 passes and 3,575 buffers it stood at
-25.8 ps on ``u_merge/m1_esn[60]``'s scan input, TNS -1,835 ps, moving by
about 0.03 ps of TNS per pass, and the run was stopped. The top's global
and detailed routing, ECO and sign-off were not run.

A second clock-tree run, stopped just before that repair, shows where the
hold misses come from (``report_checks -path_delay min``, placement
parasitics):

* The descriptor inputs miss by up to 60.2 ps at the skid registers. Their
  input delay is taken at the mean clock arrival, and the early and late
  derates (0.95 and 1.05) over an insertion of about 720 ps part the
  reference and the capture by about 70 ps, which no common clock path
  removes.
* The scan step from ``u_axi/u_regs/sa_data[1][24]`` into
  ``u_merge/m1_esn[60]``'s scan input misses by 37.6 ps. The merge register
  sits behind its own synthesis clock gate below the merge's gate, 74 ps
  after the AXI register at the fast corner, and the wire between them is
  short. This is the endpoint on which the repair stalled, the kind that
  ``scan_hold.tcl`` delays after global routing.

One change to that repair was tried and not kept: the top's order after
global routing (setup, then ``scan_hold.tcl`` on placement parasitics, then
hold). Delay on scan inputs took 4,201 buffers for 2,791 inputs, the hold
repair then ended at +10.0 ps with 1,413 more, but setup stood at
-795.7 ps (TNS -220,177 ps) with a chain of delay buffers
(``delaybuf_*_clk``) in the clock trunk ahead of ``clk_units_buffer``, and
global routing was not started on it.
