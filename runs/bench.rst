Bench at other core clock periods
=================================

The runs of ``design.json`` clock the core at 875 MHz (1.1428 ns) and the
register port at 200 MHz (5 ns). The specification lets either clock run
at any frequency up to those, at any ratio. These runs take the four
register-port runs of ``design.json`` to core periods of 1.1428, 2.5, 5.0
and 20 ns, with the port clock at the bench's 5 ns, at ``N_PROFILES`` = 4
on the RTL of aa03c45 and the bench of 8646ff3::

    scripts/bench_profiles.sh --profiles 4 --period P \
        --runs "csr_reset core_reset registers register_traffic" \
        --extra tests/probes/perform_probe.sv --plusargs +watchdog_us=3000 \
        --work build/bench_P

``tests/probes/perform_probe.sv`` is bound into ``afc_csr`` and prints
every register write that the port performs, and
``scripts/count_performed.py`` counts them in a log. The runs of
``design.json`` do not include the probe. The watchdog is raised because
the slow core takes longer than the bench's 200 us for ``register_traffic``
and both reset runs at 20 ns.

Results
-------

The "before" rows are the bench of 511a3e3, run with the same command
(without ``--work`` at 2.5, 5.0 and 20 ns).

==========================  ==============  ==============  ==============  ==============
Run                         1.1428 ns       2.5 ns          5.0 ns          20 ns
==========================  ==============  ==============  ==============  ==============
registers                   pass            pass            pass            pass
register_traffic            pass            pass            pass            pass
core_reset, before          pass            pass            30 checks fail  133 checks fail
core_reset, after           pass (2762)     pass (2506)     pass (2410)     pass (2346)
csr_reset, before           pass            10 checks fail  18 checks fail  189 checks fail
csr_reset, after            pass (2333)     pass (2356)     pass (2421)     pass (2773)
Core reset writes of A, C   96 + 96, each   96 + 96, each   96 + 96, each   96 + 96, each
performed (probe)           once            once            once            once
Held writes performed       2 once,         2 once,         4 once,         12 once,
(probe, at most twice)      6 twice         8 twice         10 twice        20 twice
==========================  ==============  ==============  ==============  ==============

The figures in parentheses are the checks of each passing run. The probe
counts come from::

    scripts/count_performed.py build/bench_P/n4/core_reset.log --address 015 --first 300 --count 96
    scripts/count_performed.py build/bench_P/n4/core_reset.log --address 056 --first 500 --count 96
    scripts/count_performed.py build/bench_P/n4/csr_reset.log --address 04d --first 7000 --count N --most 2

with N taken from the line ``held writes to register 04d: values 00007000
to ...`` of the ``csr_reset`` log (8, 10, 14 and 32).

Cause and fix
-------------

Every check that failed had a window that the bench counted in core cycles
or register port steps fitted to 875 and 200 MHz. ``core_reset`` decided
whether a write was performed before the reset from its perform edge
alone, so a read back performed before the reset looked like a write
performed again. ``csr_reset`` expected an acknowledge in a core reset
within 4 port steps and put its core resets a fixed number of core cycles
after the request. It also expected a write cut by a port reset to land,
and its host gave up on an access after 40 steps, while an access across a
flush takes longer at a slow core.

The bench now derives these windows from the core period that it runs and
the port's 5 ns, using the interface guide's description of an access and
of the flush (Register port, Resets):

=========================================  ======  ======  ======  ======
Window, in port steps                      1.1428  2.5     5.0     20
=========================================  ======  ======  ======  ======
Latest acknowledge of an access            4       6       8       20
Earliest acknowledge of an access          4       5       7       16
Latest acknowledge after a flush           14      16      21      51
=========================================  ======  ======  ======  ======

An access is registered at the next port edge and performed at the fourth
core edge after that, and ``csr_ack`` rises at the third port edge after the
perform edge. The flush takes two core edges in, one to echo and three port
edges back, then the same again to fall before the held request is taken.
The guide names the echo register but gives no count of its edges, so the
bench counts it as one core edge. The guide's bound of about six
``clk_csr`` cycles for the flush holds only at the specification's
frequencies.

* ``core_reset`` places each of its four accesses before or after the reset
  by its own perform edge, found from the recorded edges. Its reset pins
  span the core cycles from the request to three port cycles after the
  acknowledge (31, 18, 11 and 6 delays). The host gives up after the latest
  acknowledge with the reset's length and four cycles added.
* ``csr_reset`` puts its 40-cycle core resets at core edges -5 to 4 from
  the access's perform edge, and never later than two port cycles after
  it, where an acknowledge can first rise. It finds whether each cut access
  is acknowledged, and whether each cut write lands, from the recorded
  edges. Its host waits for the latest acknowledge after a flush.

At 1.1428 ns every check of the old bench still runs, with the same leads
of the port reset. The core reset sweep's delays end at 30 cycles instead
of 31, and the core resets of ``csr_reset`` sit at core edges from the
perform edge instead of 0 to 9 cycles after the request. The host's limits
are tighter there than the old 40 steps: 6 to 7 steps in the core reset
sweep and 17 in the port reset sweep.

Review cases now simulated
--------------------------

Four cases of the review of the repaired register port were added inside
the same two runs:

====  ==========  ===============================================================
Case  Run         What is checked
====  ==========  ===============================================================
P2    csr_reset   The core's copy of a write, held off by a core reset, at core
                  edges -3 to 3 from the first port edge in reset, 4 each. The
                  write reads back whole or not at all, and a write after the
                  flush reads back. It is performed exactly when the copy comes
                  no later than the first core edge after the port edge.
P4    csr_reset   A write raised in a port reset and lowered 1 to 14 (51 at
                  20 ns) steps after the pin rises, then a read of it. The read
                  returns the write's data exactly when the write was still
                  held where the flush ended, and it is acknowledged no
                  earlier than the write's phase allows.
P5    core_reset  Core resets of 1 to 8 edges, their first edge from 2 core
                  edges before the flush echo to one after it falls, with a
                  write held across the port reset. The write is acknowledged
                  no earlier than the whole flush allows and reads back.
P7    csr_reset   Writes held across port resets whose pins fall from 2 steps
                  before the request to the last step that clears
                  ``csr_ack`` before the acknowledge. Each reads back, and the
                  probe counts each performed once or twice.
====  ==========  ===============================================================

In every run above, the P2 writes copied at edges -3 to 1 were performed
and those copied at edges 2 and 3 were dropped. P4 reached all three
outcomes at every period (at 1.1428 ns: 5 lowered before the flush ended, 3
performed without an acknowledge, 6 acknowledged).

Each new check was seen to fail on a copy of ``rtl/`` outside the
repository with the fault of its case, built with the bench of 8646ff3 and
run with ``+max_mismatches=100000000``. The reference model stops the
bench at its first difference otherwise.

====  ==========================================  =================================================
Case  Fault in the copy of ``afc_csr``            Bench lines (1.1428 ns)
====  ==========================================  =================================================
P2    the port reset clears the held data          ``copy at core edge 1 from the port reset:
                                                   register B 05c reads 00000000, a mixed write,
                                                   expected 000fffff or 00002204`` (4 of 4 at edge
                                                   1, also at 20 ns)
P4    the port is idle without the phases          ``write lowered 6 steps after the port reset:
      agreeing                                     read acknowledged at 41658.800 ns, before it can
                                                   be taken and performed (41663.800 ns)``. At 20 ns
                                                   the read also returns 00000000 and comes 2 cycles
                                                   after its request.
P5    the core reset clears the flush echo         ``core reset of 4 edges at 2 from the flush echo:
                                                   held write acknowledged at 83263.800 ns, before
                                                   the flush allows (83273.800 ns)`` (56 sequences,
                                                   26 at 5.0 ns). The writes still read back.
P7    the flush does not set the completed phase   ``count_performed: register 04d, values 7000 to
                                                   7007: 2 performed once, 0 twice, 0 never, 6 more
                                                   than 2 times`` (21 of 32 at 20 ns). The bench's
                                                   own read-backs pass. Its P2 check fails.
====  ==========================================  =================================================

Run time and sign-off
---------------------

At 1.1428 ns, ``csr_reset`` simulates 49 us in 1.31 s and ``core_reset``
100 us in 2.61 s (Verilator's wall time in the runs above), up from 41 us
in 1.10 s and 82 us in 2.05 s with the bench of 511a3e3 under the same
command. At 8646ff3, ``signoff run signoff/afc_engine.toml --only
lock,design,bench,coverage,mutants`` passes lock, design, bench (16 of 16),
coverage (every line and branch) and mutants (30 of 30 and 20 of 20
control mutants caught). Its twelve runs took 21.1 s together on a loaded
machine.

What is not checked
-------------------

A second performance of a held write leaves an RW register unchanged, so
the bench cannot count performances at the ports, and only the probe's
count covers P7. A mixed write with a cleared address goes to ``ID``, which
is read-only, so P2 sees a mix only when its address or data lands in a
register that can be read. The flush windows rest on an echo of one core
edge, as noted above.

Register port reset bursts
--------------------------

``csr_reset`` ends with bursts of register port resets that meet the echo
of an earlier flush. Counted in the port edges that sample ``rst_csr_n``,
the pin is low for 13 edges, high for one, low for 1 to 4 edges (the
second reset), and low again at one edge 3 to 7 edges after the second
reset. The host raises a read of ``ING_POOL_SIZE[1]`` (A, 1111) before
edge 10, 11, 12 or 13 of the first reset and gives it up after the last
reset. Two edges later, with ``csr_ack`` low, it raises the next access.

============  ==========  ===============================================================
Case          Run         What is checked
============  ==========  ===============================================================
Bursts        csr_reset   80 bursts at a core period of 10 ns and 80 at 5 ns, the port at
                          5 ns, each once with a read and once with a write after it. A
                          read of ``ING_POOL_SIZE[2]`` returns its own value (2222). A
                          write of ``ING_POOL_SIZE[3]``, with a value for each burst, is
                          acknowledged with zero read data and reads back. ``csr_ack``
                          never rises with no request, and an acknowledge of A comes
                          only while A is held, with A's value.
============  ==========  ===============================================================

The sweep moves the core clock onto the edge grid of 10 ns and then of
5 ns, and returns it to the run's own period and grid at the end, so the
earlier sweeps and the runs at other core periods keep their timing. A is
first sampled at the first port edge after a rising core edge, so at 10 ns
the bursts with A at edges 10 and 12 fall on the other core phase from
those with A at 11 and 13.

The runs below used the bench of c5521db. The old port is a copy of the
tree outside the repository with ``rtl/afc_csr.sv`` of aa03c45, run as::

    signoff run signoff/afc_engine.toml --only bench --out OUT -j 4
    bench +verilator+seed+1 +test=csr_reset +seed=6 +period_ns=1.1428 +max_mismatches=100000000

where ``bench`` is the program that the first command built. The first
command fails ``csr_reset`` at the reference model's first difference
(``csr_ack``, engine 0 and model 1 at 49,728.8 ns, in the burst phase), so
the second lets the run go on to count the cases.

=============================  ==================  ==================
Cases with a failed check      Port of aa03c45     Port of efada5d
=============================  ==================  ==================
Core at 10 ns, read of B       4 of 80             0 of 80
Core at 10 ns, write of C      4 of 80             0 of 80
Core at 5 ns, read of B        4 of 80             0 of 80
Core at 5 ns, write of C       4 of 80             0 of 80
``csr_reset``                  FAIL, 20 of 3135    pass, 3135 checks
                               checks, 1312
                               mismatches
=============================  ==================  ==================

The first failing case on the old port printed::

    CHECK FAILED at core cycle 44242: core at 10.0 ns, A from edge 11, second reset of 4 edges,
    last reset 5 edges after it, read of B: read of B returns 1111, expected 2222

At 10 ns the bursts with a second reset of 4 edges and the last reset 5 or
7 edges after it failed, with A at edges 11 and 13. At 5 ns the burst with
a second reset of 3 edges and the last reset 4 edges after it failed at
every position of A. Each failed write was acknowledged with 1111 as read
data, and at 10 ns its read-back returned 0.

Cause
~~~~~

The port of aa03c45 raised its flush at every edge in reset and lowered it
at the first edge out of reset at which the echo was high. The one-edge
release after the first reset came while the echo was high and cut a gap
into the flush, which came back in the echo, and the port then ended the
flush of a later reset on that stale echo. The core had performed A, and
the completed phase that A left matched the phase of B, so ``csr_ack`` rose
for B with A's value. The port of efada5d raises the flush in reset only
while the echo is low and keeps a raised flush high through the reset, and
every burst passes on it.

Other core periods and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``csr_reset`` was also run at the core periods of the runs above, with the
program built by ``signoff run ... --only bench`` on c5521db and without
the probe::

    bench +verilator+seed+1 +test=csr_reset +seed=6 +watchdog_us=3000 +period_ns=P

===========  ==============  ==============  ==========  ======
Core period  Checks          Checks before   Simulated   Result
===========  ==============  ==============  ==========  ======
1.1428 ns    3135            2333            129 us      pass
2.5 ns       3158            2356            143 us      pass
5.0 ns       3223            2421            168 us      pass
20 ns        3575            2773            326 us      pass
===========  ==============  ==============  ==========  ======

Every burst sweep read 0 of 80 at each period. The "before" column is the
``csr_reset, after`` row of the Results table above. At 1.1428 ns,
``csr_reset`` simulates 129 us in 1.93 s, against 49 us in 1.34 s for the
bench of 749aa89, both built with the Verilator options of
``scripts/bench_profiles.sh`` and run one after the other. The run stays
under the bench's watchdog of 200 us at 1.1428, 2.5 and 5.0 ns, and 20 ns
needs the raised watchdog, as before.

At c5521db, ``signoff run signoff/afc_engine.toml --only
lock,design,bench,coverage,mutants -j 4`` passes lock, design, bench (16 of
16), coverage (714 of 714 lines and 255 of 255 branches) and mutants (30 of
30 and 20 of 20 control mutants caught). Its twelve runs took 21.1 s
together on a loaded machine.

No layout of this RTL exists yet, so ``gatesim`` was run with ``--only
gatesim -j 4`` from a copy of the tree holding a synthesized netlist of the
same RTL and synthesis inputs (the synthesis stamp's digest agrees). Every
run passed on it from three random starts and from all ones, ``csr_reset``
in 7.3 to 10.6 s each. The final netlist's half could not run.

Limits
~~~~~~

The checks see what the port returns, so a read of B that is performed
twice, or a write acknowledged late, passes as long as the values come out
right. The bursts are fixed in port edges, at two clock ratios and with the
port clock's edges at a fixed offset from the core clock's. The bench was
not run on a final netlist.
