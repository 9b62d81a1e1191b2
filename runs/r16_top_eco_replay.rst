r16: the top's ECO edits copied into incremental global routing
===============================================================

The edits of r15's clock and repair runs, copied onto r14's routed
database inside global routing's incremental bracket
(``flow/mouhoun_arw/eco_replay.tcl``), then routed in detail. The clock and
repair runs are r15's (their databases ``6_eco_clock.odb`` and r15's
repaired database); ``eco_replay.tcl`` and the routing after it ran by hand,
with the repaired database given as ``ECO_REPAIRED_ODB``. In the committed
flow ``eco.tcl`` writes that database as ``6_eco_repair.odb`` without r15's
global routing and wire removal at its end, which change no cell, master,
place or connection that the copy reads.

The copy
--------

``eco_replay.tcl`` loads r14's routed database, routes the whole netlist
globally with the flow's layer adjustments, opens the incremental bracket,
and copies from the repaired database, by name: 1,540 cells added (88 from
the clock run, 1,452 from repair), 6 taken out (chain buffers of the clock
balance), 27 masters changed (23 threshold-voltage swaps), 2,734 nets with
changed connections, 3 nets left without a pin removed. Closing the bracket
routes only the changed nets again. The wires of 5,570 nets are destroyed:
the changed ones, those of the new, moved and resized cells, those of the
1,225 cells that abut them, and the router's leftover violation of r14.
Every net without a wire has route guides.

Detailed routing
----------------

On 12 threads (``eco_route.sh``), at most 24 passes, violations after each
pass so far: 22283, 4232, 3029, 1196, 902, 702, 583, 481, 389, 290, 120, 71, 23, 17, 15, 15. r15's came down faster (26,730, 2,495, 1,253, 113, 19,
6, 6, 0) on guides that ignored the unchanged nets' usage. The routing was
still running, in its 17th pass at 11 violations, when this session's time
ran out; its end, the final report and any sign-off run are not in this
record, and the run is to be repeated from ``make eco-top``.
