r27: slew in the top's ECO, and the top's recorded figures
==========================================================

``make signoff`` from a clean checkout at commit a6fd1e4 builds both levels
on the present RTL and ends SIGNOFF FAIL on five items that
``signoff/pending`` did not cover::

    mouhoun_arw:electrical:slew/func/SS: 4 pins over; worst
      u_merge/sa_rsp_data[40]$_DFF_P_/SI 0.3528 ns (at most 0.32),
      output450/Y 0.3493 ns (at most 0.32)
    mouhoun_arw:electrical:slew/shift/SS: the same 4 pins
    mouhoun_arw:record:bench_backlog_commit_wait_max_cycles: 372, recorded as 661
    mouhoun_arw:record:bench_bank_thrash_checks_per_kcycle: 441, recorded as 420
    mouhoun_arw:record:synth_cells: 31957, recorded as 30703

Recorded figures
----------------

The top's bench figures and synthesized cells in ``runs/signoff.csv`` were
r25's. On this commit's RTL (that of ca2501a):

* ``signoff run signoff/mouhoun_arw.toml --only bench --record``: bench
  16 of 16 items passed (816 s); bank_thrash 441, backlog commit wait 372
  cycles, merge_commits_to_come 395 (new in the top's record), the other
  twelve bench figures as before.
* ``signoff run signoff/mouhoun_arw.toml --only size --record``, once the
  partition's final views existed: 31,957 cells (cells inside the partition
  not counted). The stage's own count, which r26 gives as 31,965, is
  another measure of the same netlist.

The top's layout figures in the file (area, wire length, power, slack) stay
r25's; the a6fd1e4 run did not fail them.

Slew
----

Run r27 built the partition again from synthesis through its ECO and views
(the build folder was empty) and placed the top. Its placement is r26's
(setup -2.08 ps, ideal clocks). On it, ``output450`` is the ``BUFx2`` that
drives ``s_axi_rdata[12]``. Its pin is on the north edge at x = 160.8 um,
over partition 1, where no row is, so the buffer stands at the spine's
north edge (y = 214.7 um) and drives 108 um of wire to the pin. At placement,
``u_merge/sa_rsp_data[40]``'s scan input comes from
``u_axi/u_regs/sa_cmd_data[40]``, 38 um west, across association banks 2
and 3. Neither pin was read on the routed layout here.

Before this change the ECO's last run (``eco_vt.tcl``) did not look at slew.
Its hold step swaps the LVT cell nearest a short endpoint to RVT, which
drives more weakly, and a short scan input or output port is most often
driven by such a cell; the setup and hold guards of each swap did not
include the slew of the nets at the cell. The ECO's earlier run repairs slew
on placement estimates, which read a net routed round the banks as the
straight line.

``eco_vt.tcl`` now, on the extracted parasitics of the routed top:

* lists every pin within 3% of its Liberty slew limit or over (320 ps for
  the standard cells, 227 ps for the fakeram pins; the partition's view
  sets none), before and after its swaps;
* first swaps the RVT driver of each such net, a register too, to its LVT
  twin, kept where the net's excess falls and the setup and hold slack at
  the cell's pins stay at their margins (5 and 3 ps) or no worse;
* takes back any later swap that leaves a pin on the cell's nets over its
  bound and further over than before, and does not choose that cell again.

Trials on the partition's routed layout before its ECO (``6_final.odb`` and
its SPEF, the partition's flow SDC, run through the ORFS ``run`` target in
scratch variants):

=============================  ============================================
script                         result
=============================  ============================================
as committed                   27 pins within 3% before (worst 317.9 ps at
                               ``u_pending/icv_fail_total[3]``'s scan
                               enable, one net); 1 driver swapped to LVT; 0
                               pins after; hold -1.5 to +3.3 ps by two
                               swaps to RVT; setup -4.7 ps, unchanged
slew margin 25%, hold 15 ps    280 pins before, 14 drivers to LVT, 95 after;
                               56 swaps to RVT, none taken back
slew margin 60%, hold 15 ps,   17,742 pins before and after; 55 swaps to
slew step left out             RVT kept, 1 taken back for slew
=============================  ============================================

The scaled margins serve only to make the guards act; the committed margins
are those of the first row.

The top's clock-tree stage then ran on the final partition views to its
end: ``cts_finish.tcl`` took 1,029 s, its hold repair 822 s for 5,304 hold
buffers (3,628 endpoints short at the start), ending at +10.0 ps on its
estimates (``u_response_xbar/verdict_code[10]``'s scan input). Setup repair
before it left RSZ-0062, and the stage's final report reads a worst setup
slack of -795.7 ps, on paths from input ports (``desc3_data[1]`` into
``gen_skid[3].u_skid/spare_data[1]``, ``s_axi_wstrb[3]``) and from
``u_reset_ctrl/core_rst_n`` into the AXI port's registers through the
balance's ``delaybuf_*_clk`` chains in the trunk; these paths were not
examined further. r26's hold repair, stopped after 3,575 buffers, was the
same repair short of its end.

Not run: the top's global and detailed routing, ECO and sign-off on this
change; global routing was running when the session ended. The slew items stand in
``signoff/pending`` with the a6fd1e4 figures until a run of the ECO on a top
layout reads them.
