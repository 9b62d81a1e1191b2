r20: the port window about every register's mean, stopped in repair
===================================================================

``make -o eco2-top eco3-top`` at commit 581299e on r18's final layout, as
in r19, with one change to the clock balance: the port and level windows
sat about the mean clock arrival of every register of ``clk`` at the top,
weighted by each group's registers, since sign-off centres its port window
there (``runs/r19_top_eco3.rst``). The node that stands for the centre was
pinned to the weighted mean of the groups' shifts and found again after
each solve, until it stayed.

The clock step's plan drifted. Each solve moved the groups that carry port
registers towards the window, the weighted mean followed them, and the next
solve moved the window after it:

::

  eco: 5955 registers of clk at the top, mean 896.2 ps
  eco: clock balance for a setup target of 10 ps between groups, 11 pairs held at
    targets down to -60 ps, hold at -30 ps or above, 247 buffers added or taken out
  clock_balance: registers' mean 1089.9 ps after the shifts, port pins' 1044.0 ps, window 44.0 ps
  eco: 771 cells added, 0 moved or resized
  eco: after the clock edits, on the extracted parasitics
  worst slack max -85.54
  worst slack min -38.04

The plan moved the registers' mean 194 ps later with 247 buffers added or
taken out (r19: 31). The run was stopped in repair, and the change was
taken back (commit ef352b0). A weighted centre needs a bound of its own on
how far the centre may move, or a solver that takes the weighted mean as
one constraint, not a pinned node.

The flow's STA in the clock step puts the mean of the same 5,955 registers
of r18 at 896.2 ps at SS, where sign-off's timing tables put it at 840.4
ps. The windows are relative, so the offset does not move them, but the
two STA runs were not compared further.
