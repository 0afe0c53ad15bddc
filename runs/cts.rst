First clock tree
================

The first clock tree run (cts-1) took the scan-inserted placement of
place-5, before the drop-counter split, through clock tree synthesis and
into setup and hold repair at the slow and fast corners together. It was
stopped during the first setup repair, and no database after repair was
kept.

What the tool reported
----------------------

The tree builder split ``clk_core`` into a net of 720 clock-gate sinks and
one of 4,990 register sinks, and built 720 gated nets of up to 33 sinks
each (one per drop counter, profile word and countdown)::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 720 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4990 sinks.
    [INFO CTS-0010]  Clock net "u_stats.g_space\[1\].g_entry\[9\].gated_clock" has 33 sinks.

With the tree built and the port budgets moved to the mean clock arrival:

============================  ===========
Figure                        cts-1
============================  ===========
setup WNS, SS                 -195.2 ps
setup TNS, SS                 -440,755 ps
hold WNS, SS                  -53.9 ps
hold WNS, TT                  -44.9 ps
hold WNS, FF                  -45.5 ps
============================  ===========

The first repair pass started from -151.5 ps over 8,519 endpoints, the worst
at the enable pin of a drop counter's clock gate::

    0* | ... | -151.458 | -59807.4 | -440467.7 | 8519 | u_stats.g_space\[1\].g_entry\[54\].u_gate.u_gate/ENA

Diagnosis
---------

A clock gate's enable is checked against the clock at the gate, which the
tree delivers earlier than at the flip-flops below it. The drop counters'
enables are decoded from the one-hot increment register in the same cycle,
so they lose the insertion delay of the gated branch. The repair made no
progress on them in the time it had.

Not done
--------

The tree has not been rebuilt on place-7, whose drop counters are split.
The enables could be registered a cycle earlier, or the gates placed with
their counters and the tree built with the gated branches balanced; neither
has been tried. Clock slew, skew and the macros' own leaf buffers have not
been measured.
