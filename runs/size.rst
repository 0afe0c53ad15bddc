Cell count against the plan
===========================

The plan expects about 48,000 cells at ``N_PROFILES`` = 8, counted in the
synthesized netlist. The first synthesis of the full RTL (place-1) gave
103,648 cells in 15,100 um2, more than twice that.

Cause
-----

The statistics unit alone took about 42,000 cells, each pool about 10,500,
the profiles 9,900 and the congestion point 8,400. Most of that was wide
selections written as array indexing (``count[index]``). Yosys builds these
as binary multiplexer trees, and with the approved list each 2:1 multiplexer
maps to two or three cells, because the list keeps no multiplexer cell and
no AOI or OAI cell below x1. The synthesis report of place-1 shows it::

    14560 OA211x2
    14459 NAND2x1
    11493 INVx1
     9406 BUFx2
    16265 DFFHQNx1

A trial mapping of one 128:1 selection of 32 bits against the RVT SS
libraries, with sub-x1 drives excluded, gave:

==============================================  =======
Form                                            Cells
==============================================  =======
binary index (``value[select]``)                6,172
AND-OR of a decoded one-hot select              2,738
AND-OR of a registered one-hot select           2,442
==============================================  =======

Fix
---

The drop counters, the profile index lookups, the pools and port
aggregates and the congestion-point countdowns now select through AND-OR
of one-hot decodes, each index decoded once. The rewritten pool and
congestion-point units were proved equal to their earlier versions by Yosys
equivalence induction before they replaced them.

============  ============  ================  ===============
Run           Synth cells   Placed cells      Cell area (um2)
============  ============  ================  ===============
place-1       103,648       not placed        15,100 (synth)
place-2       86,004        87,052            12,283
place-4       76,156        76,919            11,646
place-7       75,663        79,659            13,014
============  ============  ================  ===============

At ``N_PROFILES`` = 4 the same RTL gave 74,002 cells. Splitting the drop
counters into 16 groups to close setup (``place.rst``) brought it to 75,663
(place-7).

The count is still about 58% above the plan. The remainder is function
that the register map needs: 16,585 flip-flops (8,192 of them drop
counters), 720 clock gates and the read multiplexers behind them. No
function was cut to reach the figure.
