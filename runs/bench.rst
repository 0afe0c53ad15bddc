Bench at other core clock periods
=================================

The runs of ``design.json`` clock the core at 875 MHz (1.1428 ns) and the
register port at 200 MHz (5 ns). The specification lets either clock run
at any frequency up to those, at any ratio. These runs took the four
register-port runs of ``design.json`` to core periods of 2.5, 5.0 and
20 ns, with the port clock at the bench's 5 ns, at ``N_PROFILES`` = 4 on
the RTL of aa03c45 and the bench of 511a3e3::

    scripts/bench_profiles.sh --profiles 4 --period P \
        --runs "csr_reset core_reset registers register_traffic" \
        --extra tests/probes/perform_probe.sv --plusargs +watchdog_us=3000

``tests/probes/perform_probe.sv`` is bound into ``afc_csr`` and prints
every register write that the port performs; ``scripts/count_performed.py``
counts them in a log. The watchdog is raised because the slow core takes
longer than the bench's 200 us for ``register_traffic`` at 20 ns.

=====================  ==============  ==============  ==============
Run                    2.5 ns          5.0 ns          20 ns
=====================  ==============  ==============  ==============
registers              pass            pass            pass
register_traffic       pass            pass            pass
core_reset             pass            30 checks fail  133 checks fail
csr_reset              10 checks fail  18 checks fail  189 checks fail
Case A writes of C     0 of 96 lost    0 of 96 lost    0 of 96 lost
Case B writes          0 lost          0 lost          0 lost
Case B A and C writes  96 + 96, each   96 + 96, each   96 + 96, each
performed (probe)      once            once            once
=====================  ==============  ==============  ==============

Every failing check is one whose window the bench counts in core cycles or
register port steps, fitted to 875 and 200 MHz:

* ``core_reset`` (Case B) decides whether a write was performed before the
  reset from the time of its perform edge alone, and then expects its read
  back to return the reset value. At 5 ns every failing sequence has the
  reset pin falling 22 or more core cycles after the request, by which time
  the read back has been performed too, so it returns the written value. At
  20 ns the same holds from 9 cycles on, and below that the host's limit of
  40 steps for an acknowledge runs out across the reset. The sweep counts
  these as writes "performed again" (30 of A at 5 ns, 61 of A and 46 of C
  at 20 ns), but the probe shows every one of the 96 writes of A and of C
  performed exactly once at every period.
* ``csr_reset`` expects an acknowledge that arrives during a core reset
  within 4 port steps of the request (10 failures at 2.5 ns, 8 at 5 ns),
  and offsets its resets in core cycles, so that at 5 ns some accesses
  complete before the reset pin falls. At 20 ns its host gives up on an
  access after 40 steps, while an access across a flush takes longer; the
  checks that follow (an acknowledge at the step after the host lowered an
  abandoned request, the read backs) fail from there.

So the bench shows no lost or repeated write at these ratios, but it cannot
pass its reset sweeps at them until their windows follow the clock periods.
The run at 1.1428 ns is the bench of ``design.json``, which passes.

``scripts/count_performed.py`` was seen to fail on a log with one write
line doubled (95 performed once, 1 more than once), on one with a write
line removed (1 never), and on a bench log without the probe.
