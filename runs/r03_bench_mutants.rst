r03: bench and first mutant run
===============================

``signoff run signoff/mouhoun_arw.toml --only lock,design,bench`` passed all
twelve runs with these figures::

    bench_checks_per_kcycle=1000 bench_commits_per_kcycle=1000
    bench_verdict_latency_cycles=11 bench_line_rate_checks_per_kcycle=666
    bench_hot_sa_checks_per_kcycle=1000 bench_bank_thrash_checks_per_kcycle=385

The first ``--only mutants`` run stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of arw_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL cycle 66473: GROUP1 malformed (0x0a4)
    reads 0x00001000, expected 0x00000000

The write ``cnt_sel[3*group +: 3] <= group_select`` became a select with a
negative base in the netlist that Yosys reads, and Verilator 5.046 computes
that select wrongly, so the counter select of groups 1 to 3 never changed.
The RTL now writes one fixed slice per group. The second run reached the
draw::

    FAIL  mutants      1 of 2 items passed, 1214 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved
            equivalent, 1 set aside)

The control mutants met their bar. The survivors over all modules are in the
youngest-reference age matrix, a stale ICV lane, the clear-range wrap, the
front end's output with no descriptor, the verdict counter step, and two
power-only enables. Each gets a directed case in the bench.
