r07: mutants after the directed cases
=====================================

The survivors of r03 each got a directed case in the bench: random data on
every input whose valid is low, stale ICV lanes repeating a slot with an old
epoch, each bank's word 0 checked against the eight words one address bit
away, and one bank per stripe kept busy by window checks while twenty SAs
move their right edges with wrapping clears, which fills the write buffer,
the operation queue and the merge's credits. Each case was first checked
against its mutant on a scratch copy of the RTL.

``signoff run signoff/mouhoun_arw.toml --only mutants`` then caught 26 of 30
over all modules and 18 of 20 in control logic. Its four survivors over all
modules change nothing at the ports: the verdict counter's step is never
above one because the response crossbar gives one verdict per cycle, the
front end's held SA is never read without a descriptor, a root clock gate
held open costs only power, and the write-buffer pick order changes only the
order of write-backs.

``signoff run signoff/arw_partition.toml --only mutants``, with the same
bench through ``dut.u_part0``, drew other mutants::

    FAIL  mutants      1 of 2 items passed, 515 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved
            equivalent)

Its survivors are three bits of the age matrix, which only four or more
waiting copies of one number in a particular slot order reach, bit 41 of the
in-flight ESN compare, bit 25 of the descriptor counter, the write buffer's
pick and free order, and the operation queue's last-term select. They stand
in ``signoff/pending``. The control bar was met.
