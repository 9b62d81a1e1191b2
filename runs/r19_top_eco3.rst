r19: a third round of the top's ECO, with port and level windows
===============================================================

``make -o eco2-top eco3-top`` at commit eabd2c0 on r18's final layout and
its extracted parasitics, in the variant ``eco3``: the clock balance of
``eco_clock.tcl`` with the port and level windows on
(``ECO_PORT_WINDOW_PS`` 44, ``ECO_PORT_SPREAD_PS`` 30,
``ECO_LEVEL_WINDOW_PS`` 40), then repair (``eco.tcl``), the copy onto the
routed database (``eco_replay.tcl``) and detailed routing (``eco_route.sh``,
12 threads, at most 24 passes), then the flow's final report and GDS.
``-o eco2-top`` keeps make from building rounds one and two again: the
stamps of ``eco-top`` and ``eco2-top`` no longer match, since
``eco_clock.tcl`` and ``clock_balance.tcl`` changed (see below).

Windows off
-----------

With ``ECO_PORT_WINDOW_PS`` unset, as ``eco-top`` runs it, the changed
``eco_clock.tcl`` was run once more on r14's routed database and
parasitics in a scratch work folder. Its database, written out as DEF, is
identical to r17's ``6_eco_clock.odb`` written out the same way, and its
list of changed nets and its log lines are the same. The later steps of
rounds one and two run unchanged scripts. Rounds one and two were not run
again.

Tries
-----

The first try stopped in the clock step. ``odb::dbInst_create`` gave NULL
for ``eco_balance_0_0``, a name that r17's round holds in r18's layout.
New cells and nets of the clock step are now named after the round's
variant (``eco3_balance_*``, ``eco3_clock_*``; commit 7222e2b).

The second try planned the windows and made the clock edits, but the leaf
moves had no bound of their own. They moved eight ``u_clock_control``
registers and ``u_reset_ctrl/port_rst_n`` up to 216 ps earlier, and repair
read on the extracted parasitics:

::

  eco: after the clock edits, on the extracted parasitics
  worst slack max -217.65
  worst slack min -158.46
  ...
  eco: after hold repair
  worst slack max -78.75

``u_reset_ctrl/port_rst_n$_DFF_P_/D`` was at -217.7 ps and
``u_clock_control/enable_q[3]$_SDFF_PN1_/D`` at -157.4 ps, paths into the
moved registers that a threshold-voltage swap cannot mend. The run was
stopped in detailed routing. A leaf move now keeps the register's own
paths (commit eabd2c0). An earlier clock may take the setup slack at its
data pins down to the setup target (10 ps) and the hold slack of what it
launches down to the hold floor (-30 ps), from the slacks before any edit.
A later clock is bounded the other way round.

Clock step
----------

The plan reached the common setup target of 10 ps between the 116 groups,
with 6 pairs held at targets down to -20 ps, for 31 buffers added or taken
out. 749 clock pins of ``clk`` lie on port paths, in 17 groups, with a mean
of 860.3 ps at SS, 865.9 ps after the shifts. The partitions' totals are 0
(``u_part0``), +1 (``u_part1``, ``u_part3``) and +2 (``u_part2``) buffers of
33.5 ps. Buffers went ahead of the four partition gates and the merge root
gate (9 in all), ahead of 13 other gates (14), ahead of ``u_part2`` (1) and
ahead of the free group of ``clk`` (1), and 6 were taken out of chains.
Twenty-one registers on port paths moved up their branch, by 48 to 67 ps.
Seventeen late ones had no net up their branch within their bounds of 37
to 84 ps. ``u_reset_ctrl/port_rst_n`` moved from an estimated 1,165 to
1,099 ps, still far outside the window: the registers ahead of it would
have to move with it. Fourteen leaf clock
nets were split.

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - setup TNS
     - hold
   * - r18's final layout
     - -24.9 ps
     - -25.1 ps
     - -7.4 ps
   * - after the clock edits (93 nets estimated)
     - -40.2 ps
     - -234.8 ps
     - -24.9 ps
   * - repair_design, threshold-voltage swap
     - +0.7 ps
     - 0
     - -24.9 ps
   * - 377 scan-input buffers, hold repair
     - +0.7 ps
     - 0
     - +8.0 ps

The merge root gate's enable, r18's last setup path, is met: two buffers
ahead of ``u_merge_gate/u_icg`` give its clock pin 67 ps more. The run added
1,081 cells and swapped 21. The copy rewired the nets, and with those of
the 895 cells that abut the edited ones, 4,149 nets were routed again.

Detailed routing
----------------

Violations after each pass: 14887, 2386, 1762, 577, 397, 337, 235, 178,
118, 116, 50, 29, 18, 8, 8, 8, 2, 2, 2, 2, 2, 2, 1, 1 (passes 0 to 23),
in 1 h 38 min. The one left is r18's M3 spacing between
``u_merge/net6016`` and the top edge of bank 1's SRAM at (108.19, 203.33)
um.

Final report and sign-off of timing and clocks
----------------------------------------------

From ``build/orfs/logs/asap7/mouhoun_arw/eco3/6_report.json`` and
``6_finish.rpt``, and from ``signoff run signoff/mouhoun_arw.toml --only
clocks,slack -D layout=eco3`` with an ``--out`` of its own (SIGNOFF
PARTIAL, open: slack, clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - worst setup slack, sign-off, SS
     - -24.9 ps, 2 endpoints
     - -13.5 ps, 4 endpoints (``u_admission/check_group[1]`` into
       ``u_lookup/read_malformed``)
   * - worst hold slack, sign-off, SS / TT / FF
     - -7.4 / -5.2 / -5.0 ps, on 2 / 2 / 5 endpoints
     - -33.8 / -30.7 / -27.6 ps, on 5 / 9 / 45 endpoints (``u_part3``
       into ``u_lookup/read_seq[1]``)
   * - port skew of clk, sign-off, SS
     - 226.9 ps, 125 of 745 registers over 56 ps
     - 138.8 ps, 647 of 745 over (mean 886.3 ps)
   * - port skew of clk, sign-off, TT / FF
     - 16 / 1 registers over
     - 96.6 / 72.0 ps, 333 / 187 registers over
   * - clock pins over 60 ps of slew at TT, sign-off
     - 7 (worst 122.5 ps)
     - 16 (worst 95.4 ps, ``u_reset_ctrl/port_rst_n``)
   * - pins over the slew limit, flow's report
     - 50
     - 52
   * - router's violations
     - 3
     - 1
   * - instances at the top, flow's count
     - 53,370
     - 54,484

The worst port register is nearer the mean, but most of the rest left the
window. The clock arrivals of the top's registers at SS, from sign-off's
timing tables, moved later by module means of 24 ps (``u_axi``), 55 ps
(``u_lookup``) and 62 ps (``u_merge``), while ``gen_skid`` and
``u_response_xbar`` kept theirs (799 and 815 ps). The plan had put the
port registers within 44 ps of their own mean, 865.9 ps. Sign-off's window
is centred elsewhere: its mean is that of every register clock pin of
``clk`` at the top, 840.4 ps on r18 and 886.3 ps on r19 over the same
5,955 pins of its timing tables, equal to the figures that its port-skew
items print. ``u_merge`` holds 3,711 of those pins, and the two buffers
ahead of the merge root gate moved it, and so the centre, by about 60 ps.
The balance has to hold the port registers about the mean of every
register, weighted by each group's sinks, which a difference constraint
on one centre node does not express. The hold misses are new. Hold repair had
read +8.0 ps with the clock edits' nets estimated from placement, and the
difference was not traced.

Decision
--------

r19 is not taken. It loses on hold at every corner, on the port registers
over the window and on clock-pin slew, which outweighs its setup and its
one router violation. r18 stays the top's final layout, and the
``eco3-top`` stage stays in the Makefile, outside the chain that
``make signoff`` builds. Flat timing, the IR map, the power table and
the full sign-off run were not run on r19.
