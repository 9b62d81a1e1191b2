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
shorts, 12 and 3 keep-outs). The
run was still routing when this record was written; its end, its final
report and any sign-off run are not in it.
