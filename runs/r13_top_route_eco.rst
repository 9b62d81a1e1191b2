r13: the top from global routing to its routed layout and ECO
================================================================

The top as rebuilt in r13 (``runs/r12_top_route.rst``, last section: the
floorplan with the north pins moved clear of the M7 straps, placement and
clock tree at commit b2dddcd), taken on from its clock tree at commit
f77fc1b. The partition is the final one of r10. Figures are the flow's own
(OpenROAD at SS for setup and FF for hold, both corners loaded) unless a
line names sign-off.

Global routing and its repair
-----------------------------

The first attempt of r13's global-route stage ran the flow's own repair. It
routed without overflow (567, 7, then 0 at congestion iterations 5, 10 and
15), repaired setup to -39.9 ps, and then spent over 40 minutes of hold
repair on 1,535 endpoints, most of them scan inputs of ``u_inference``,
stuck at -79 ps on ``u_inference/check_group[1]/SI``; it was stopped at the
end of a session. The stuck endpoint is a shift step from
``gen_skid[2].u_skid/spare_data[33]``, whose output also drives functional
logic over a long wire (12.2 fF); it met hold by 14 ps on the placement
estimate after the tree and missed it by 97 ps on global-route parasitics.
In r12 the same repair had put hold buffers on such a flop's output, ahead
of its functional fan-out, where they cost the functional path setup.

The top now repairs after global routing by its own sequence
(``flow/mouhoun_arw/grt_repair.tcl``, with ``SKIP_INCREMENTAL_REPAIR = 1``):
the flow's repair_design, setup repair and hold repair as before, with one
step between the last two: ``flow/mouhoun_arw/scan_hold.tcl`` gives every
scan input short of the hold margin (10 ps) a chain of BUFx2 cells of its
own, between its net and the pin (``insert_buffer -load_pins``), so that no
functional load sees them, after checking the shift path's setup room.

Second attempt, same clock tree (log read in full):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold
     - minutes
   * - after global routing, before repair
     - -193.9
     - -92,635
     - -123.9
     - 12 (routing, overflow 0)
   * - repair_design (183 slew, 2 capacitance misses; 300 buffers)
     -
     -
     -
     - 1.6
   * - setup repair (251 resized, 41 buffers, 3 clones)
     - -39.9
     - -39.9
     - -123.9
     - 4.9
   * - scan_hold: 468 scan inputs short, 1,154 buffers in 3 passes
     -
     -
     - 0 scan inputs short
     - 2
   * - hold repair: 1,067 endpoints, 1,098 buffers
     - -40.4
     - -2,440
     - +9.6
     - 13.4
   * - stage in all
     - -40.4
     - -2,440
     - +9.6
     - 42

The worst setup endpoints are ``u_merge/u_buffer/entries[0][*]/D`` (-40.4)
and the enable of partition 2's root gate (-39.9), whose path starts at
``u_axi/u_port/read_phase[2]`` in the AXI clock's tree (748 ps at SS) and
reaches the gate, which sits at the root (289 ps), through the port's busy
term; repair could not shorten it. 108 pins exceed the 320 ps slew limit,
the worst the twelve sinks of ``clknet_3_2__leaf_u_inference/_0761_``
(442 ps): its tree buffer stands 50 um from them. The rest are outputs of
the skid multiplexers and long shift steps.

Detailed routing
----------------

On 12 threads, with at most 24 passes (``make route-top``, 1 h 22 min,
22.8 GB at its peak): 25,265 violations after the first pass, then 7,236,
6,302, 1,084, 320, 186, 39, 29, and 6 from the ninth pass on, 5 at the end.
The first passes took 17, 16 and 12 minutes, against 23 to 25 at 8 threads
in r12. Wire length 501,380 um, 481,696 vias. The 5 left:

- four M7 spacings between VDD and the wires of the north pins
  ``s_axi_rdata[10]``, ``s_axi_rdata[30]``, ``s_axi_wdata[19]`` and
  ``axi_clk``, each in the 17 nm above the straps' ends at y = 322.34 um, and
  68 nm wide. ``pin_clearance.tcl`` keeps a pin one M7 pitch clear of a
  strap, and the router's wires from these four pins still passed the
  straps' ends too closely; the rule that binds there was not looked up.
- one M3 spacing between a net of the merge and the edge of bank 1's SRAM
  (``u_assoc_table/gen_bank[1].u_bank/u_ram``) at (120.4, 203.3).

Final report (``make final-top``, base variant)
-----------------------------------------------

OpenRCX extraction of the routed top, both corners loaded: setup -95.1 ps
(TNS -8,965 ps), from ``u_lookup/ovr_sa[6]`` to ``u_lookup/entry_t[1]``,
which global routing had not shown; 316 pins over the slew limit, none over
the capacitance limit. Design area 59,502 um2, 69% of the core with the
partitions and banks; 1,067 clock buffers, 9,890 repair buffers, 6,131
registers. The flow's own IR analysis uses the platform's bump pattern, not
the top's, and is not a sign-off figure. The flow's routing picture is
``doc/images/mouhoun_arw_route.png``.

Sign-off of the routed top before its ECO
-----------------------------------------

``signoff run signoff/mouhoun_arw.toml``, every check, func and shift, on
the base variant's 6_final layout at commit f77fc1b (52 minutes): SIGNOFF
FAIL, 18 checks passed (lock, placement, size, design, parasitics, corners,
grid, bench, macros, coverage, power, lvs, exceptions, constrained, sdc,
drc, levels, goals), mutants open, and these failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause read
   * - slack
     - setup -95.1 ps at SS, 426 endpoints; hold -14.6 ps at FF, 43
     - equal to the flow's final report; the ECO's repair
   * - electrical
     - 316 pins over 320 ps of slew at SS (469.5 ps worst)
     - skid multiplexers on long nets, long shift steps, one clock leaf
   * - clocks
     - 209 clock pins over 60 ps of slew at TT; port skew 67.7 ps (limit
       56.0) at one register
     - the leaf of u_inference's check registers (396.7 ps), 50 um from
       its sinks; the other pins not yet read
   * - routing
     - the router's 5 violations
     - see above
   * - ir
     - VSS 9.71% (limit 2%), 68 mV at the north edge; VDD within
     - each VSS bump feeds one M9 strap under its pad, each VDD bump two;
       the north edge's rails not yet read
   * - gatesim
     - 0 of 24 runs: arw_write_buffer.sv line 178 asserts
     - the partition's RTL, simulated at the top, checks before its
       pipelined reset arrives in a random start
   * - rtl
     - 8 outputs, 130 registers, 520 macro inputs differ; 824 RTL
       registers unmatched
     - equiv matched layout and synthesized netlist in every register;
       not read further
   * - equiv
     - 8 macro inputs: the partitions' scan_in
     - stitching at layout; [[inserted]] takes top ports only (a
       ``u_part*/scan_in*`` entry was refused: "matches no port")
   * - structure
     - s_axi_bresp[0] and s_axi_rresp[0] constant
     - the slave answers OKAY or SLVERR only; now under [[allow]]
   * - crossings
     - 812 axi_clk to clk crossings unlisted
     - the clocks were not declared related; now ``related_clocks``
   * - record
     - no row for the top in runs/signoff.csv
     - recorded once the top's layout is final

``signoff run ... --only crossings,structure --out
build/signoff/fix_crossings`` with the two settings passed both checks.
A guard on the partition's assertions like the top's (``reset_seen``) was
written and synthesized in a separate flow variant: the partition's netlist
came out different from the signed-off one, so the change was set back and
waits for the partition's next rebuild.

The project's own checks on the same layout
-------------------------------------------

- ``make flat-timing`` (both netlists and every copy's parasitics from the
  sign-off runs of both levels, SS and FF, func and shift; sign-off now
  names its parasitics by the kit's corners, ``SS.spef`` and ``FF.spef``,
  and the script reads those names): setup -95.1 ps at SS (469 endpoints,
  TNS -10.1 ns), hold -86.6 ps at SS (318 endpoints) and -49.5 ps at FF
  (452); the five worst hold paths start at input ports (``icv2_data[0]``,
  ``scan_in[4]``, ``icv0_data[1]``, ...). Across the partitions' edges:
  setup -87.1 ps (``u_inference/check_sa[3]`` into ``u_part3``), hold
  +1.9 ps at SS and +2.1 ps at FF.
- clock levels (``scripts/clock_levels.tcl``, in the same runs): at SS the
  top's registers average 819.6 ps, the partitions' 671.1 to 701.2 ps, so
  the partitions sit 118.4 to 148.5 ps ahead (limit 56 ps); at FF 39.7 to
  63.7 ps ahead, three of four over.
- ``make ir-map-mouhoun_arw``: sign-off's power and ir checks on the bench's
  virus run (90.1 mW, the partitions at their own runs' power), scaled by
  1.25: VDD 0.93% (6.5 mV at ``clkbuf_2_1_0_u_merge/_4078_``), VSS 12.16%
  (85.1 mV at ``hold8418``, 99.1, 321.8 um); the map
  ``doc/images/mouhoun_arw_ir_VSS.png`` shows the drop only in the row of
  cells between the north partitions and the die's edge.
- ``make vt-mix`` (on the base variant, ``TOP_ODB`` set): 136,330
  instances over both levels, fill, taps and SRAMs aside; 15.9% LVT, 0%
  SLVT (limit 25%).
- ``make utilization`` (same): top 69.1% with partitions and banks,
  partition 55.2%.
- ``make shift-sim SCAN_TOP_VARIANT=base``: the partition's 8 chains pass,
  the top's 9 chains pass (8 of 2,944 to 2,949 flops through the four
  partitions and the ``axi_clk`` chain of 176, 22 minutes in Icarus), and
  the chain that skips a flop fails as it must.
- ``make power-table``: gate-level runs of the bench's idle, line-rate and
  virus spans on both levels' final netlists (sign-off's layout outputs),
  with both levels' TT parasitics, timed in sta at TT. Standard cells:
  idle 3.316 mW, line rate 22.860 mW, virus 42.066 mW; idle to line rate
  14.5% (limit 15%); the clock network is 1.717, 9.838 and 11.372 mW of
  those. The SRAM banks by their Liberty views: 12.2, 50.7 and 50.7 mW (an
  estimate). 2,102 drivers have no parasitics in any run. The case without
  clock-gate activity fails as it must. The whole check took 86 minutes,
  most of it building the bench on the netlists in Verilator.

ECO on the routed top
---------------------

``make eco-top`` (``flow/mouhoun_arw/eco.tcl``) ran twice on the routed
layout with its extracted parasitics, 8 threads, each about 80 minutes with
its final report and GDS:

.. list-table::
   :header-rows: 1

   * - run
     - edits
     - router
     - final report after
   * - first
     - 1 clock leaf buffered at its sinks; repair_design 61 buffers on 109
       nets; 195 scan-input and 81 hold buffers; 340 cells added, 212 moved
       or resized, 1,194 nets routed again
     - 10,283 after pass 0, 1,040 after pass 1, 4 at the end
     - setup -296.4 ps (TNS -30,398), 179 slew and 20 capacitance misses
   * - second, with the flow's dont-use list
     - the same leaf; 83 buffers on 109 nets; 192 scan-input and 88 hold
       buffers; 2 clones; 366 cells added, 188 moved or resized, 1,121 nets
       routed again
     - 9,264 after pass 0, 5 at the end (the same 4 at the north pins, and
       bank 1's again)
     - setup -262.7 ps (TNS -21,755), 90 slew misses, none of capacitance

The first run set no dont-use list, and repair_design buffered slew with
``HB1xp67`` delay cells (1,008 ps of slew into ``u_part3/chk_sa[6]``). In
the second, the worst path (``u_merge/g_commit_fifo[3].u_fifo/count[1]`` to
``u_merge/m1_esn[51]``) runs through ``clone14340``, a clone that setup
repair made and that the placer, with every old cell locked, legalized far
from its driver (556 ps of slew at its input, 186 ps of wire), and through
an AND2 driving 25 fF. Setup repair on parasitics that no longer describe
the edited nets, with cloning and buffering, is what lost the slack; the
next ECO keeps to the clock leaf, hold and slew, without setup repair or
cloning. The top's final layout stays the routed one of ``make final-top``,
which sign-off read.
