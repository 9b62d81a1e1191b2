r10: the partition's ECO, routed
=================================

``make eco-partition`` ran ``flow/arw_partition/eco.tcl`` on the routed
partition of r08 (``base/5_route.odb``) with the parasitics of its final
report, on 8 threads. This run's script differs from r08's in two ways:

- every cell of the routed layout is locked while the placer legalizes the
  new ones, and unlocked after, so that only new cells move;
- hold repair keeps each cell's footprint (``-match_cell_footprint``).

Edits::

    eco: 35 cells added, 0 cells moved or resized
    eco: 68 nets routed again
    bank clock buffers      4 (one BUFx12 beside each bank clock pin)
    port buffer             1 (scan_in[7])
    hold buffers           30 (27 endpoints under the 8 ps margin; worst hold slack -0.7 ps before, +8.0 ps after)

r08's script moved cells while legalizing and routed 147 nets again. Here
68 nets lost their wires. Detailed routing still walked every tile of the
partition on each pass, 20 to 25 minutes a pass for the first four, and
took 2 h 48 min in all::

    pass            1     2     3     4     5     6     7     8     9    10
    violations    458   353   353    30     4     2     2     1     1     0

The last violations (a V4 cut spacing and an M5 spacing) went in the tenth
pass, a "stubborn tiles" pass.

The run's bank clock buffers carried a backslash in their names
(``u_stripe_g_bank\_0\__u_bank_u_ram_clock``), taken from the escaped
brackets of the bank's instance name, and OpenSTA refused the extracted
SPEF at that line (STA-1670) in the final report. ``eco.tcl`` now drops the
backslash when it forms the name. The run's database was renamed to the
same names by a one-off script (8 names, 4 cells and their nets), and the
final report, SDC and GDS of the variant were then made by the recipe's
ORFS commands. A rebuild by ``make`` runs the corrected script from the
routed partition and gives the same names.

Results and the sign-off run follow below.
