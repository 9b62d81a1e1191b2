r12: root-gate enables, the top's wire estimate, and the top routed
==================================================================

Run r11 left the top with its root-gate enables 138.8 ps short of setup
after the tree and with a global route that did not converge. This run
changed the RTL of the root-gate enables, the views that the top is built
on, the wire estimate of the top's stages and the global router's settings,
and took the top from synthesis to detailed routing with ``make route-top``
(8 threads for the tree and routing), at commits a4dc98c and f68400f.

Root-gate enables (RTL)
-----------------------

On the tree of r11 (``4_cts.odb``), every path into a root gate's ``ENA``
was listed at the slow corner with the placement's parasitics, by startpoint
(a script of this run, not in the repository)::

    gate                 failing startpoints (slack, ps)
    gen_part_gate[0]     u_axi/u_events/busy (-31.2), u_axi/u_regs/busy (-7.9)
    gen_part_gate[1]     u_axi/u_events/busy (-14.5)
    gen_part_gate[2]     u_axi/u_events/busy (-162.0), u_axi/u_regs/busy (-138.7)
    gen_part_gate[3]     u_axi/u_events/busy (-151.2), u_axi/u_regs/busy (-127.9),
                         u_clock_control/enable_q[3] (-50.8)
    u_merge_gate         u_axi/u_regs/sa_cmd_valid (-14.5)

Every path from a partition's outputs (the credit returns) met setup, by
16.7 ps and more, so the partition's ports need not change. The gates are
clocked at 237 ps and the top's registers near 886 ps, and the AXI's busy
crossed the spine through an OR3, two OR4 and the clock control's NAND.

``arw_axi_regs`` and ``arw_axi_events`` now give the next value of their busy
registers (reset included), and ``arw_axi_regs`` that of ``sa_cmd_valid``.
``arw_clock_control`` takes them as ``part_next`` and ``merge_next`` into
``enable_q``, which then holds them in the same cycles as their own
registers do, and ORs only the terms that nothing earlier announces (merge
lanes, commit credits, credit returns, the ``axi_clk`` port's busy) straight
into the gate enable, as ``part_direct`` and ``merge_direct``. The hold
count still sees every term. Each gate enable is therefore high in the same
cycles as before: ``enable_q`` with the next terms equals ``enable_q``
without them ORed with the registers those terms feed, at every edge, the
reset edge included (both reset to 1). The top's bench passed 16 of 16
items (``make bench``) and the partition's sign-off run passed again on
the new RTL (``SIGNOFF PASS``, 27 checks, its figures unchanged in
``runs/signoff.csv``), and once more with the bench case below (28 checks,
its record within bounds). No equivalence proof of the old and new enables
was run.

Views and wire estimate
-----------------------

The top is now built on the views of the final partition (the ECO of r10),
as sign-off times it, instead of those of r08's globally routed partition.

This flow's stages read their wire estimates from ``LAYER_PARASITICS_FILE``
or else from the platform's ``setRC.tcl``; they never read ``SET_RC_TCL``,
which the Makefile set. The top's tree had therefore been built, balanced
(``cts_balance.tcl``) and its scan chains ordered by arrival
(``cts_restitch.tcl``) on the platform's clock wires of 51 ohm/um instead
of the M5 estimate (19 ohm/um) of ``flow/common/set_rc.tcl``. Read again
with the M5 estimate, the first tree of this run had the merge's registers
up to 80 ps earlier than the flow had balanced them (the merge's mean 805.6
against 888.4 ps), and 254 of the 6,122 steps of the top's chains rose by
more than 40 ps of clock arrival, so that timing repair left scan inputs
82 ps short of hold. The top now passes ``LAYER_PARASITICS_FILE``. The
partition's stage commands keep the setting that it was built and signed
off with, so that it is not rebuilt.

Placement density trial
-----------------------

The top's own cells take about 4,800 um2 of a spine with about 25,000 um2
free beside the banks. A first pass at a placement density of 0.40 spread
them further from the bank row, and more wires then crossed over the banks,
where M6 is the only horizontal layer: global routing overflowed 18,020
times after 5 congestion iterations (r11: 6,163) and was stopped. The
density is back at the platform's 0.60.

Clock tree
----------

With the M5 estimate the tree builder again balanced the top's free
registers to the partition's insertion (485 free registers at 861.5 ps on
average at SS), and ``cts_balance.tcl`` put chains of one or two ``BUFx12``
ahead of five gates, the merge's root gate among them (its registers at
809.5 ps on average before, 884.9 ps after). The ``axi_clk`` tree was 449.9 ps
early; the 14 buffers at its root brought that to 138.0 ps, since
``cts_finish.tcl`` counts 32 ps a buffer and a buffer there gives about 22.
Timing repair after the tree, margins 5 ps (setup) and 10 ps (hold)::

    setup   -244.7 ps before repair (u_part3/fe_in_valid), +5.5 ps after
    hold    met within the 10 ps margin after 1,417 buffers

Global route
------------

``flow/mouhoun_arw/grt_layers.tcl``, sourced before global routing only,
sets the track reserve to 0.15 on M2 to M5 and 0.05 on M6 and M7 (the
platform's 0.25 stays at the floorplan, which the placer reads), and takes
the double-spacing rule off the root nets of the 253 trees behind the units'
clock gates, keeping it on ``clk``, ``axi_clk`` and ``merge_clk``. The
overflow is horizontal, over the banks, where M6 is the only horizontal
layer, and in the gaps above and below them, at the mouths of the logic
column and under the north channel; the router itself drops such rules one
net a round when it cannot remove its overflow (GRT-0273). With the reserve
alone the overflow hovered between 80 and 100 from the 10th to the 25th
congestion iteration and the run was stopped; with both::

    congestion iteration        5       10      15
    reserve only            1,012       83      99
    reserve and rules         759       18       0

Global routing took 7 minutes for 598,261 um of wire, with no
antenna violation. Repair on the global route's parasitics::

    setup   -209.9 ps before repair, -26.5 ps after, on 2 endpoints (u_part3/fe_in_valid)
    hold    met within the 10 ps margin after 301 more buffers

The stage's final report, after the repaired nets were routed again, reads
WNS -86.8 ps and TNS -7,145 ps on 235 endpoints at SS, hold +1.5 ps, and
102 pins over the slew limit. The worst path, ``u_lookup/entry_sa[3]`` to
``u_merge/u_buffer/entries[1][202]``, runs through two hold buffers that
repair put on the flop's output ahead of the split between its functional
fan-out (an inverter driving seven loads) and a third hold buffer towards a
merge register: they cost the functional path 70 ps.

Detailed route
--------------

Detailed routing started from the globally routed top on 8 threads. Its
first passes took 22, 25 and 15 minutes and later ones 7 to 14 (peak memory
20 GB)::

    pass          1       2       3       4       5       6
    violations    31,013  10,349  8,739   3,132   1,681   1,105
    pass          7       8       9       10      11      12
    violations    685     494     445     363     194     116

After the sixth pass the violations lay in the gaps above and below the bank
row (x 100 to 175 um, y 100 to 125 and 200 to 225), 414 end-of-line
keep-outs, 327 shorts and 165 spacings among them, and a few in the north
channel, where the AXI wires come down. The violations then fell more
slowly::

    pass          13      14      15      16      17
    violations    99      40      35      34      34

and the run was stopped during the eighteenth pass, after 3 h 20 min. Of the
34 violations that the report of the fifteenth pass lists, 16 lay on M7 at
the north edge between the wire of an AXI, clock or reset pin and a strap
(8 spacings and 8 end-of-line rules).
The M7 straps end at y = 322.34 um and the pins start at 322.41, which
leaves no room for a via, and 25 of the 129 north pins stood over a strap
or within 28 nm of one (``s_axi_rdata[30]``, 4 nm; ``axi_clk``, over it), so
their wires could only leave along the strap. No pass of the router can
mend that. ``flow/mouhoun_arw/pin_clearance.tcl``, run after the power grid
in place of ``check_supply.tcl`` (which it sources first), now moves each
north pin on M5 or M7 to the nearest track whose wire clears every strap of
its layer by one pitch, and fails if one still meets a strap; on this run's
floorplan it moved 25 pins, each by less than a micron. ``make
pin-clearance-case`` sees it fail on a strap laid over every north pin. The rest of the
fifteenth pass's list, 18 shorts, spacings and end-of-line rules in the gaps
beside the bank row and over the banks, had not been cleared by the
seventeenth pass either; whether they clear without the pin conflicts is
not known.

Mutation test
-------------

``signoff run signoff/mouhoun_arw.toml --only coverage,mutants`` on the RTL
of this run: coverage passed, and the mutants check caught 23 of 30 of the
draw over all modules (bar 26) and 18 of 20 in control logic (bar 14); r07
caught 26 of 30 on the RTL before the enable change. The survivors were
read one by one:

- 8 (``busy_next`` of ``arw_axi_regs`` stuck at 1) and 24 (the enable of a
  partition's root gate stuck at 1) keep a gate open. No port shows that,
  and sign-off's bench may not reach inside the design.
- 26 (the merge's transfer term stuck at 0 in its gate's hold count) and 29
  (``u_axi.busy`` stuck at 0) shorten how long a gate stays open after a
  transfer; since the enable change, the next-value terms keep every gate
  open whenever a transfer needs it, and the specification does not fix the
  hold time.
- 25 inverts a bit of a front end's SA index in the hold arm of its
  multiplexer, in cycles without a valid descriptor, where nothing reads it.
- 27 drops bit 1 of a verdict counter's step, which is never above 1 since
  admission takes one descriptor a cycle.
- 15 stops the write buffer's round robin on its first entry, which changes
  only the order of write-backs.

The bench gained a case, ``sa_index_bits_per_group``, in which every group
alternates an absent SA with the installed SAs one index bit away from it.
It catches none of the survivors; ``make bench-case`` shows it failing on a
front end that holds bit 5 of the SA field. The mutants check stays open in
``signoff/pending``.

Not done
--------

The top's final report, GDS, sign-off run, flat timing, power table and IR
map wait for detailed routing, which needs the top rebuilt from its
floorplan with the moved pins. The setup misses and slew misses at global
routing have no ECO yet; the hold buffers that repair put ahead of a
functional fan-out on shift paths are the first thing to move onto the
scan inputs.

Rebuild with the moved pins (r13)
---------------------------------

The top was built again from its floorplan with ``pin_clearance.tcl`` at
commit b2dddcd. Placement ended at +8.2 ps (ideal clocks, 392 hold
buffers). After the tree (``axi_clk`` again 133 ps early after 15 root
buffers) repair met setup at +5.1 ps, but left hold 59.2 ps short on scan
inputs (``u_merge/m2_sa[9]``, 414 ps in all, RSZ-0064), which r12's tree
did not. Global routing of r13 converged as r12's did (overflow 567 after 5
congestion iterations, 7 after 10, then none); its repair was running at the
end of the session, and its timing and detailed routing belong to the next
run.
