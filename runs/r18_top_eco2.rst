r18: a second round of the top's ECO on r17's layout
====================================================

``make eco2-top`` at commit 96c8d65 (started from the working tree that
became that commit): repair (``eco.tcl``), the copy onto the routed database
inside global routing's incremental bracket (``eco_replay.tcl``) and
detailed routing (``eco_route.sh``, 12 threads, at most 24 passes) on r17's
final layout, with r17's extracted parasitics and no clock edits; then the
flow's final report and GDS in the variant ``eco2``.

Repair run
----------

On r17's extracted parasitics, with the nets that repair changes estimated
from placement:

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - setup TNS
     - hold
   * - r17's final layout
     - -24.2 ps
     - -263.0 ps
     - -88.7 ps
   * - repair_design (21 slew misses, 2 buffers), 12 RVT/LVT swaps
     - -24.2 ps
     - -24.2 ps
     - -88.7 ps
   * - 270 scan-input buffers, 84 hold buffers
     - -24.2 ps
     - -24.2 ps
     - +8.1 ps

The one setup endpoint left is the merge root gate's enable
(``u_merge_gate/u_icg/ENA``), from ``u_part3``; a threshold-voltage swap
does not reach it. The run added 556 cells and swapped 12. The copy
rewired 993 nets; with the nets of the 496 cells that abut the edited ones
and r17's three leftover violations, 2,194 nets were routed again.

Detailed routing
----------------

Violations after each pass: 10274, 1722, 1226, 489, 205, 150, 109, 80, 79,
79, 54, 47, 46 (passes 0 to 12), where the router turned to its
stubborn-tiles passes. From pass 8 the count fell more slowly than r17's,
which went 389, 290, 120, 71, 23 over passes 8 to 12. After pass 8 most of
the 79 were shorts and end-of-line keep-outs on M2 and M3 (14 and 10
shorts, 12 and 3 keep-outs). The stubborn-tiles pass 13 took them to 3,
where passes 14 to 23 left them: M3 spacings between signal wires
(``sa_cmd_data[77]``, ``u_merge/net6016``, ``u_axi/u_regs/net18133``) and
the top edges of banks 1, 2 and 3's SRAMs at y = 203.33 um, the kind that
r14 and r17 left.

Final report
------------

From ``build/orfs/logs/asap7/mouhoun_arw/eco2/6_report.json`` and
``build/orfs/reports/asap7/mouhoun_arw/eco2/6_finish.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r17
     - r18
   * - worst setup slack
     - -74.2 ps, 131 endpoints
     - -24.2 ps, 29 endpoints
     - -24.9 ps, 2 endpoints (u_part3 into u_merge_gate/u_icg/ENA)
   * - setup TNS
     - -3,604.9 ps
     - -263.0 ps
     - -25.1 ps
   * - worst hold slack
     - -26.5 ps, 99 endpoints
     - -88.7 ps, 120 endpoints
     - -7.4 ps at SS, 3 endpoints (u_part3 into u_admission/wait_credits[3][2])
   * - hold TNS
     - -408.3 ps
     - -1,688.7 ps
     - -8.2 ps
   * - pins over the slew limit (320 ps)
     - 130
     - 48
     - 50
   * - router's violations
     - 1
     - 3
     - 3

Of the nets that r14 and r18 both hold, 12 came out over 1.5 times their
r14 capacitance and over 10 fF (``u_merge/_0394_`` the largest, 9.3 to
27.7 fF). The whole design has 53,370 instances at the top in the flow's
count (r14: 51,280).

Decision
--------

r18's layout is the top's final layout: ``signoff/mouhoun_arw.toml``,
``make signoff``, ``make handoff``, ``abstract-top``, ``shift-sim``,
``vt-mix`` and ``utilization`` read the variant ``eco2``.

Sign-off
--------

``signoff run signoff/mouhoun_arw.toml`` at commit 276d293 ended SIGNOFF
OPEN: 24 checks passed (among them drc, lvs, equiv, rtl, gatesim, levels,
power, and ir at workload power: VSS 1.27%, VDD 0.74%, limit 2%), 4 not
applicable, and open, each on ``signoff/pending``:

- slack: setup -24.9 ps at SS (2 of 13,776 endpoints, ``u_part3/cmt_valid``
  into ``u_merge_gate/u_icg/ENA``); hold -7.4 ps at SS (2), -5.2 ps at TT
  (2), -5.0 ps at FF (5), all from ``u_part3/wait_credit_return[2]`` into
  ``u_admission/wait_credits[3]``; shift mode the same for hold;
- electrical: 50 pins over 320 ps of slew at SS (worst
  ``u_merge/scan_hold_2115_15758/A``, 513.9 ps), 13 at TT, 12 at FF;
- clocks: 7 clock pins over 60 ps of slew at TT (worst 122.5 ps,
  ``u_lookup/read_seq[10]``); port skew 226.9 ps at SS against 56.0, with
  ``u_reset_ctrl/port_rst_n`` at 1,067 ps against a mean of 840.4 ps, 125 of
  745 port registers over at SS, 16 at TT, 1 at FF (r14: 154.2 ps, 42 over);
- routing: the router's three M3 spacings;
- mutants: 23 of 30 (the RTL is unchanged);
- record: no row for the top in ``runs/signoff.csv``.

The clock balance raised setup between the tree's groups by moving whole
groups; it held no window on the registers on port paths, and their spread
grew from 154.2 to 226.9 ps at SS.
