Admission and flow-control engine
=================================

The engine accounts one pipe's slice of the shared packet buffer in 256-byte
cells and decides, for every enqueue, whether the packet is admitted. One
copy serves each of the eight pipes of a 12.8 Tb/s switch, sixteen 100GbE
ports a pipe. Every core cycle it takes one ingress enqueue, one egress
enqueue and one dequeue descriptor from the buffer manager, and returns an
8-bit decision for each enqueue six cycles later. It drives the IEEE
802.1Qbb pause vector to the MACs and emits IEEE 802.1Qau congestion
notification records. Ports, formats and registers are in the interface
guide (``doc/interface.rst``).

The core runs at 875 MHz, one descriptor a stream a cycle, which covers line
rate for packets of 210 bytes and up (230 bytes on the wire give 869.6 Mpps
for the pipe). The block is implemented flat on ASAP7 with the approved cell
list.

Counter spaces
--------------

There are two counter spaces of 128 entries each:

* ingress, one entry for each (source port, priority group), entry
  *e* = 8 * port + priority group;
* egress, one entry for each (destination port, queue), entry
  *e* = 8 * port + queue.

Each entry has three buckets. In the ingress space they are minimum, shared
and headroom. In the egress space they are minimum and shared, and the third
field holds the queue length at the congestion point's last sample.

Each space keeps its counts in four ``fakeregfile_128x64`` macros (1R1W,
128 rows of 64 bits), behind the wrapper ``afc_ram``:

======  ================  =================
Macro   Written by        Read by
======  ================  =================
E0      enqueue side      enqueue side
E1      enqueue side      dequeue side
D0      dequeue side      enqueue side
D1      dequeue side      dequeue side
======  ================  =================

The enqueue pair (E0, E1) holds the cells charged to each bucket since reset
and the dequeue pair (D0, D1) the cells released, both modulo 2^20. The
occupancy of a bucket is E minus D, modulo 2^20. Each side writes only its
own pair and reads one copy of each pair, so both sides read every entry
every cycle without a port conflict. A row holds three 20-bit fields (bits
19:0 minimum, 39:20 shared, 59:40 headroom or sampled queue length) and four
parity bits. Bit 60 + *k* makes bits 15k + 14 to 15k of the row and itself
even (*k* = 0 to 3).

The macro returns the old row when a row is read and written at the same
edge. Its contents are random at power-up, so each pair has a written flag
for every row in flip-flops, cleared by the core reset and set by the row's
first write. A row whose flag is clear reads as zero with good parity.
Descriptors are accepted from the first cycle after reset, with no
initialization sweep.

Admission
---------

Ingress enqueue
~~~~~~~~~~~~~~~

A packet of *c* cells for entry *e* in pool *k* is charged to exactly one
bucket, or dropped. With *m*, *s* and *h* the entry's minimum, shared and
headroom occupancies and the profile of the entry giving ``MIN``,
``HEADROOM``, ``HYST`` and ``ALPHA``:

1. A descriptor with bad parity is dropped with reason 3. Nothing is
   charged or counted.
2. A counter row with bad parity (see below) drops the packet with reason 2.
3. Minimum, if ``m + c <= MIN`` and the pool's full check passes.
4. Shared, if the entry is not paused, ``s + c <= L``, the pool's shared
   check passes and the port's shared check passes.
5. Headroom, if *c* >= 1, ``h + c <= HEADROOM`` and the pool's full check
   passes. This pauses the entry.
6. Otherwise the packet is dropped with reason 1 and counted in the entry's
   drop counter.

A paused entry therefore sends every packet of one cell or more past its
minimum to headroom. A packet of zero cells never takes the headroom step,
so if neither the minimum nor the shared step takes it, it is dropped with
reason 1. Only a packet that is charged to headroom pauses the entry, so a
drop never pauses an entry, and an entry that holds no headroom cells is
never paused. A lossy priority has ``HEADROOM`` = 0 and is never paused.

Egress enqueue
~~~~~~~~~~~~~~

The same rules apply without headroom: minimum, then shared, then drop. The
congestion point then looks at every admitted egress enqueue.

Dynamic threshold
~~~~~~~~~~~~~~~~~

The shared limit of an entry is

    L = min(alpha * F, 2^20 - 1),   F = max(SIZE - RESERVE - S, 0)

where ``SIZE`` and ``RESERVE`` are the pool's registers and *S* is the
pool's shared occupancy. Alpha is 2^(code - 7) for ``ALPHA`` codes 0 to 10
(1/128 to 8), and a product below one cell is rounded down. Because *S*
counts only shared use, cells in minimum and headroom buckets do not shrink
the limit, and the reserve keeps shared use away from the cells that
minimum and headroom need.

Pool and port checks
~~~~~~~~~~~~~~~~~~~~

Each space has four service pools. Each keeps its total occupancy *T* (every
bucket) and its shared occupancy *S* in flip-flops, updated once a cycle as
occupancy plus admitted cells minus released cells, clamped at zero.
Shared admits are checked against *S* only, so *T* can reach
``2 * SIZE - RESERVE`` when the minimum and headroom buckets hold more than
the reserve. *T* is therefore held in 21 bits and *S* in 20.

* The full check holds ``T + a + c <= SIZE``.
* The shared check holds ``S + a_s + c <= SIZE - RESERVE`` (at least 0).

Here *a* is the cells admitted to the same pool by the same space's enqueue
one cycle earlier, and *a_s* those of them charged to shared. Each space also
keeps the cells charged to each port. Pool sizes must be set so that a port
never holds 2^20 cells or more in one space. The port's shared check holds
``P + c <= PORT_LIMIT`` with *P* the port's aggregate.

What a decision sees
~~~~~~~~~~~~~~~~~~~~

Take a descriptor in cycle *t*. Its decision sees:

================================  ===============================================
Input                             State that the decision sees
================================  ===============================================
entry occupancies, paused state   every enqueue and release in cycles before *t*
pool *T* and *S* in the checks    every decision in cycles up to *t* - 2, plus *a*
*S* in the limit *L*              every decision in cycles up to *t* - 3
port aggregate *P*                every decision in cycles up to *t* - 3
entry's profile index             its value in cycle *t* + 2
other configuration registers     their values in cycle *t* + 3
================================  ===============================================

The resume test of a release sees the same.

The limit and the port aggregate thus lag the two newest decisions, while
the pool checks miss only the releases of cycle *t* - 1. An enqueue does not
see a release in its own cycle, and a release does not see an enqueue in its
own cycle.

Release
~~~~~~~

A dequeue releases, in each space whose release bit is set, ``r = min(c, o)``
cells from the bucket that it names, where *o* is that bucket's occupancy.
If *c* > *o*, the space's clamp bit in ``STATUS`` is set. Bucket 3, and bucket
2 in the egress space, release nothing and never set the clamp bit, but
they count as releases of zero cells. A release lowers the pool's *T*
(and *S* for the shared bucket) and the port's aggregate by *r*. A release
with a parity error in the space's rows releases nothing in that space. A
descriptor with bad parity releases nothing in either space.

Pause and resume
~~~~~~~~~~~~~~~~

An ingress entry is paused by a packet charged to its headroom. Every
ingress release of the entry that releases no error tests it for resume:
with *s'* and *h'* the occupancies after the release and *L* the limit for
the release's pool and the entry's profile, the entry resumes if

    s' <= max(L - HYST, 0)   and   h' = 0.

An entry thus stays paused while headroom holds cells, so the data in flight
after a second pause always finds empty headroom. Every paused entry holds
headroom cells, and its last release resumes it. If an enqueue pauses the
entry and a release resumes it in the same cycle, it stays paused. The
paused state after cycle *t* is on ``pfc_pause`` in cycle *t* + 7.

Counter parity
~~~~~~~~~~~~~~

The parity of a row is checked only when it is used as read from the
macro, that is when the pair wrote no row of that entry in the three
cycles before. A parity error in either row that a side uses takes effect
as follows. An enqueue is dropped with reason 2, counted, and writes no
row. A release releases nothing in that space. Either sets the space's
parity bit in ``STATUS`` and loads ``ERR_INFO``. The entry keeps failing
until a core reset, because no row of it is written again.
``ERR_INJECT`` flips bit 60 of the next row that a pair writes, in both
copies, to test this path.

The enqueue pair writes the entry's row for every admitted enqueue. The
dequeue pair writes it for every release in that space, even one of zero
cells.

Congestion point
----------------

The egress space runs an IEEE 802.1Qau congestion point with w = 2 on each
of its 128 queues. Every admitted egress enqueue that is not pending (below)
counts its *c* cells down from the queue's sampling interval. When the count
reaches zero or below, the packet is sampled:

* ``Q`` = the queue's minimum plus shared occupancy after the admit;
* ``Qoff = Q - QEQ`` and ``Qdelta = Q - Qold``, where ``Qold`` is the
  queue length at the last sample (0 after reset);
* ``Fb = -(Qoff + 2 * Qdelta)``;
* ``qfb = min(63, |Fb| >> CP_SHIFT)`` if ``Fb < 0``, otherwise 0;
* ``Q`` becomes the new ``Qold``;
* the countdown reloads from the table below by ``qfb``;
* if ``Fb < 0``, a record with the port, queue, ``qfb``, ``Qoff``,
  ``Qdelta`` and the descriptor's flow tag is emitted in cycle *t* + 8.

============  =====  =====  =====  =====  =====  =====  =====  =====
``qfb``       0-7    8-15   16-23  24-31  32-39  40-47  48-55  56-63
Interval      600    300    200    150    120    100    86     75
============  =====  =====  =====  =====  =====  =====  =====  =====

The intervals are in cells (150 KB down to 18.75 KB). Every countdown is
600 after reset. ``Fb``, its quantization and the reload are computed after
the decision, outside the decision loop. A queue sampled in cycle *s* is
pending in cycles *s* + 1 to *s* + 4: its admitted enqueues there are
neither counted nor sampled. Dropped enqueues never count.

Pipeline
--------

A descriptor is captured at edge 0 in registers beside its south pins. Its
decision leaves registers beside the south pins at edge 5, so it is on
``dec_*`` six cycles after it was on ``desc_*``, one cycle inside the 7-cycle
bound.

=====  ===========  ==============================================================
Edge   Register     Work in the cycle before the edge
=====  ===========  ==============================================================
0      input        pins to input registers
1      index        field extraction, cell count, parity, trip to the table
                    cluster; the row index drives the macro read address
2      (macro)      macro read; profile index of the entry
3      row          read data merged with writes in flight, parity check, limit,
                    XON level, port aggregate, profile fields
4      decision     occupancies, comparisons, the decision and the new row
5      output       trip back to the pins; macros, written flags, write-back
                    registers, paused state, pools and port aggregates are loaded
6      pause        pause output register; drop counter increment
7      record       congestion-point record; countdown reload
=====  ===========  ==============================================================

When a row is read at edge 2, the writes of the three previous descriptors
on each side of the space have not reached the macro. Each side therefore
keeps a write-back register (row, index and valid), loaded at edge 5 from
its decision register. At edge 3 the write two back is merged from the
decision register and the write three back from the write-back register, for
both sides. The newest write on each side is bypassed from the decision
registers into the decision logic. That one-cycle loop is the critical path
of the block, so its logic is kept flat: one multiplexer level in front of
the subtractors, compares by carry-out, and no deep complex gates.

Everything that does not depend on the newest decision is computed a cycle
early and registered at edge 3: the limit, the XON level, the port check and
the profile fields. Only the pool checks see the newest decision, whose
admitted cells enter the compare as a third operand.

A service pool is updated at edge 5 from the decision registers as
occupancy plus admitted cells minus released cells, with a select on the
pool number and a clamp at zero: a three-operand add and select in one
cycle, 21 bits wide for *T* and 20 for *S*.

Units
-----

================  ==================================================================
Module            Function
================  ==================================================================
``afc_engine``    top level, pin-side registers, bit reordering, reset synchronizers
``afc_front``     event front end of one space: index, writes in flight, merge and
                  bypass, written flags, parity
``afc_tbl``       the four macros of one space
``afc_ing_adm``   ingress admission and paused state
``afc_egr_adm``   egress admission
``afc_cp``        congestion point: countdowns, feedback, records
``afc_pool``      service pools and port aggregates of one space
``afc_prof``      ``N_PROFILES`` profiles per space, profile index of every entry
``afc_stats``     256 drop counters of 32 bits
``afc_csr``       register port, handshake across clocks, status
``afc_ram``       wrapper of one macro
``afc_icg``       wrapper of the clock gate cell
``afc_sync``      wrapper of a two-flop synchronizer
================  ==================================================================

``N_PROFILES``, accepted from 4 to 16, sets the profile storage and its read
multiplexers and nothing else.

Clocks, resets and modes
------------------------

==============  ===================  ==========  =========================
Clock           ``func``             ``shift``   Setup / hold uncertainty
==============  ===================  ==========  =========================
``clk_core``    1142.8 ps (875 MHz)  10 ns       35 ps / 8 ps
``clk_csr``     5 ns (200 MHz)       10 ns       150 ps / 8 ps
==============  ===================  ==========  =========================

The two clocks are asynchronous. In ``func``, either clock may run at any
frequency up to the one in this table, at any ratio to the other. Each
domain has its own active-low reset, which may change at any time at its
pin and is sampled by a two-flop synchronizer. The registers use the
synchronized reset synchronously, because the scan flip-flops of the kit
have no reset pin. The only crossings are the register port's request
phase, completed phase, flush and flush echo, each through a two-flop
synchronizer, and the held address, data and read data that the phases
qualify.
Each crossing is bounded to one core period.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clock ports run at 100 MHz. Scan is full, with 16
chains on ``clk_core`` and one on ``clk_csr``. The chains are stitched by
location after placement and ordered by clock leaf after the clock tree, so
that consecutive flip-flops share a leaf where one lies near. The final
order of every chain is written to ``scan_chains_cts.txt`` in the build's
reports. The kit's scan flip-flops have only an inverted output, so the
chains invert. While ``scan_mode`` is 1
the macros' read and write enables are held off. Clock gates (``ICGx2`` in
RVT) sit on the profile, statistics, congestion-point and paused-state
registers, with their test enable on ``scan_en``.

``scan_en`` reaches every scan flip-flop through a large buffer tree, so it
must settle while the clocks are stopped. No edge of ``clk_core`` or
``clk_csr`` may come within four core periods (4.571 ns) after ``scan_en``
changes. The flow times ``scan_en`` as a four-cycle multicycle path on that
basis, and the scan shift test checks the rule at every clock edge.

Floorplan
---------

The die is 214.7 x 134.2 um, 1.6:1 with its long edge south, sized for 54%
utilization by the synthesized cells with scan flip-flops and the eight
macros. The descriptor, decision, pause and notification pins sit on the
south edge in the interface order, the register port and scan pins on the
west edge, and ``clk_core`` at the centre of the north edge. Signals route
on M1 to M7. M8 and M9 carry only the supply straps, with the block's
supply pins on M9.

The macros stand in one row flush with the north core edge, as four facing
pairs. Each pair is an enqueue copy (mirrored, pins facing east) and a
dequeue copy (pins facing west) of one space around a channel 24 um wide
that holds the row logic of those two copies. The two ingress pairs lie
west of centre and the two egress pairs east of it. Each macro has a 2 um
halo, and a soft blockage keeps the placer out of each channel mouth.

The macros block M1 to M4 over their area, so horizontal wires cross them
on M6 alone. In one row the blocked band is one macro tall (33.6 um), and
horizontal traffic below it has every layer. The 12 um gaps between
neighbouring pairs have no rows, so that no cell stands there to be wired
to a channel over a macro.

Throughput
----------

Every stream takes one descriptor a cycle with no stall, so the throughput
is 875 Mpps a stream at 875 MHz. The sustained workload of the testbench
measures it as descriptors a microsecond whose outcome matched the
reference model.

Sizes and margins
-----------------

Each layout figure below names the run that made it, and signoff-20
(``make signoff`` at b4270e8) made those that name none. Runs up to
signoff-23 built the RTL before the repairs of the register port, of
zero-cell packets and of pool totals, whose netlist had 879 fewer cells and
whose die was 214.656 x 134.160 um. signoff-24 (``make signoff`` at
ec4d92a) signed off the repaired RTL of aa03c45 on a die of 214.272 x
133.920 um. signoff-26 (``make signoff`` at 34e8c88) signed off the RTL of
efada5d, whose netlist has 73 more cells, on the die below, at 62.6% final
utilization with taps and register files (90,594 standard cells,
14,697.1 um2). Figures without a run follow from the
flow scripts and the kit's LEF.

Die and core
~~~~~~~~~~~~

The floorplan stage (``flow/floorplan.tcl``) sizes the die from the
synthesized netlist. It counts each flip-flop at the size of its scan twin
(SDFHx1, 1.35 x 0.27 um, in place of DFFHQNx1, 1.08 x 0.27 um), because the
flops are swapped for scan flops after the floorplan. For the netlist of
76,607 cells (place-22) the stage reports 12,476.6 um2 of standard cells.
The eight register files add 8 x 8.36 x 33.6 = 2,247.2 um2. The die is the
smallest at 1.6:1, on a 0.24 um grid of heights, whose core holds these at
54% starting utilization with a margin of at least 2.16 um::

    core target   (12,476.6 + 2,247.2) / 0.54                     = 27,266.3 um2
    die height    first try 0.24 x floor(sqrt(27,266.3 / 1.6) / 0.24)
                  = 130.32 um, then 0.24 um steps until the core fits = 134.16 um
    die width     1.6 x 134.16                                    = 214.656 um
    core width    0.054 x floor((214.656 - 2 x 2.16) / 0.054)     = 210.330 um (3,895 sites)
    core top      2.16 x floor((134.16 - 2.16) / 2.16)            = 131.76 um
    rows          round(27,266.3 / 210.330 / 0.27) = round(480.1) = 480
    core height   480 x 0.27                                      = 129.60 um
    core bottom   131.76 - 129.60                                 = 2.16 um

The die height is kept on a 0.24 um grid and the core width on whole sites.
The core top lies on a 2.16 um grid, which is 8 rows and 45 M4 tracks, so
that the register files placed flush with it keep their pins on track. The
core bottom moves by whole rows to meet the utilization. At 133.92 um the
core is 209.952 um wide and 481 rows would be needed, one more than the
core top of 131.76 um leaves room for, so 134.16 um is the first height
whose core fits.

====================  ==============================  ===========================
Item                  Derived                         Recorded
====================  ==============================  ===========================
Die                   214.656 x 134.160 um            28,798.2 um2 (place-22)
Core                  210.330 x 129.600 um            27,258.8 um2 (place-22)
Core margins          2.16 um on every side
Start utilization     14,723.8 / 27,258.8 = 54.0%     54.0% (place-22)
====================  ==============================  ===========================

The specification's outline goal is a die of at most 28,800 um2, which the
die meets by 1.8 um2. With *A* the area of the cells and register files,
the die keeps its height while the 480 rows hold *A* at 54%::

    A < 0.54 x 210.330 x 0.27 x 480.5 = 14,735.0 um2

That is 11.2 um2, or about 30 scan flip-flops of 0.3645 um2, above the
present 14,723.8 um2. The next die, 215.040 x 134.400 um (28,901.4 um2),
breaks the goal. If you change ``N_PROFILES``, the
cell list or the synthesis settings, compare the die in the floorplan report
with the goal before you run the later stages.

Register file row
~~~~~~~~~~~~~~~~~

The four pairs are centred on the odd eighths of the core width, each
centre rounded to 0.432 um (8 sites and 9 M5 tracks):

    centre(i) = 2.16 + (2i + 1) x 209.952 / 8,   i = 0 to 3

The enqueue copy stands 12 um west of the centre and the dequeue copy 12 um
east of it, so a pair is 8.36 + 24 + 8.36 = 40.72 um wide. Every copy stands
at y = 131.76 - 33.6 = 98.16 um.

=========  ===========  ===================  ===================
Space      Centre (um)  Enqueue copy x (um)  Dequeue copy x (um)
=========  ===========  ===================  ===================
ingress    28.512       8.152 (E0)           40.512 (D0)
ingress    80.784       60.424 (E1)          92.784 (D1)
egress     133.488      113.128 (E0)         145.488 (D0)
egress     185.760      165.400 (E1)         197.760 (D1)
=========  ===========  ===================  ===================

The gaps between neighbouring pairs are 11.55, 11.98 and 11.55 um, the
outer ones narrowed by the rounding of the centres. The row ends 5.99 um
from the west core edge and 5.99 um from the east one. Every copy has a
2 um halo, which leaves about 20 um of rows in each channel and about 4 um
at each end. The band with its halo is 35.6 um tall (132 rows), so
removing the rows of the three gaps takes 3 x 132 = 396 rows with their 792
end caps. The soft blockage in each channel mouth is 20 x 6 um (y 92.16 to
98.16 um). Below the band, 93.96 um of the core (348 rows, y 2.16 to
96.12 um) has rows across its whole width. Taps stand every 25 um. The
register files take 8.3% of the core area.

Pins
~~~~

Each edge's pins are spread evenly along the core span of that edge. Pin
*k* sits at the middle of its slot, start + (*k* + 0.5) x pitch, and
consecutive pins alternate between the edge's two layers, so pins on one
layer are two pitches apart. Pins are 0.6 um deep, 0.024 um wide on M4 and
M5 and 0.032 um wide on M6 and M7.

=====  ====  =========================  ==========  ==========  =================
Edge   Pins  Span (um)                  Pitch (um)  Layers      Same-layer pitch
=====  ====  =========================  ==========  ==========  =================
South  407   x 2.16 to 212.11 (209.95)  0.516       M5, M7      1.032 um
West   117   y 2.16 to 131.76 (129.60)  1.108       M4, M6      2.215 um
North  2     x 106.128 and 108.156      2.0         M7, M5
East   0
=====  ====  =========================  ==========  ==========  =================

The south pins follow the interface list in ``flow/south_pins.txt`` (407
pins, checked in order by the south pin check of every sign-off run). The west list has the register port
in the middle and scan at both ends: 17 ``scan_in``, ``scan_en``,
``scan_mode``, ``csr_req``, ``csr_we``, 12 ``csr_addr``, 32 ``csr_wdata``,
``clk_csr``, ``rst_csr_n``, ``csr_ack``, 32 ``csr_rdata`` and 17
``scan_out``. On the north edge ``clk_core`` (M7) and ``rst_core_n`` (M5)
sit about 1 um either side of the core centre (107.136 um), on the nearest
tracks.

Power grid
~~~~~~~~~~

The grid must carry the block's current at the typical corner within the
specification's static IR limit of 2.5% on each rail, 0.025 x 0.7 V =
17.5 mV. signoff-20 read 68.14 mW at TT, of which 50.0 mW in the register
files::

    whole block       68.14 mW / 0.7 V          = 97.3 mA
    register files    50.0 mW / 0.7 V           = 71.4 mA, 8.93 mA each
    rest of block     18.1 mW / 0.7 V           = 25.9 mA
    density           8.93 mA / 280.9 um2       = 31.8 uA/um2 in a register file
                      25.9 mA / 24,841 um2      = 1.04 uA/um2 in the rows

The register files draw 73% of the current from 8.3% of the core, all of
it in the north band, so they size the grid above M4. The standard cells
take 54 uA a row (25.9 mA over 477 rows), which the rails hand to M5 every
5.4 um.

=====  ==========  ==========  ============  ==========  =====================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Share of the layer
=====  ==========  ==========  ============  ==========  =====================
M1     rails       0.018                     0.54        on every row boundary
M2     rails       0.018                     0.54        on every row boundary
M5     vertical    0.120       0.072         5.4         5.8% (7 pairs at
                                                         1.08 um over each
                                                         register file)
M6     horizontal  0.288       0.096         10.8        6.2%
M7     vertical    0.544       0.544         10.8        15.1%
M8     horizontal  1.6         1.6           10.8        44%, no signals
M9     vertical    1.6         1.6           10.8        44%, supply pins
=====  ==========  ==========  ============  ==========  =====================

The pitch is that of one VDD and VSS pair, and the share is the pair's
width (two straps and their spacing) over the pitch. Over each register
file the seven M5 pairs start 0.78 um in from its west edge and end
0.78 um short of its east edge, so that no strap stands in the gcells at
the pin edge, where wires that cross the register file on M6 come down to
the pins. The widths of M5, M6
and M7 are entries of the kit's width tables, and 0.544 um is M7's widest.
Across the core this gives, for each net, 12 straps on M6, 19 on M7, 12 on
M8 and 19 on M9. The current per strap, VDD and VSS alike:

=======================  ==================  ===========  =====================
Strap                    Estimate            Current      M6 5.4 um, M7 21.6 um
=======================  ==================  ===========  =====================
M6 over a register file  8.93 mA / (33.6 /   2.9 mA       1.5 mA
                         10.8 = 3.1)
M7                       97.3 mA / 19        5.1 mA       9.7 mA (10 straps)
M8 over a register file  8.93 mA / (33.6 /   2.9 mA       2.9 mA
                         10.8 = 3.1)
M9 pin                   97.3 mA / 19        5.1 mA       5.1 mA
=======================  ==================  ===========  =====================

With M7 at 21.6 um (up to signoff-22) each M7 strap carried about one
register file's current, and four copies (ingress D0 and E1, egress D0 and
E1) had no VDD strap of M7 over them, so their current reached M7 along
M6. signoff-13 found its worst VDD drop at egress E1, one of these. At
10.8 um every copy has straps of both nets on M7 above it. M7 is the top
signal layer, but signals use little of it (2.4% at global route in
route-17), so the 15.1% that the grid takes costs no routing. M6 is the
busier of the two upper horizontal layers, and at 10.8 um the grid takes
half as much of it (6.2% against 12.4%), which halved the first global
route pass's overflow (``runs/route.rst``, route-17). The standard cells'
current then runs up to 5.4 um along M5 to an M6 strap, and the denser M7
picks it up there. M8 and M9 carry no signals, so they run at 10.8 um
(21.6 um up to signoff-20), and their 1.6 um width stays under M8's
maximum of 2 um.

A PDNSim trial with the register files alone at 6.25 mW each, and with M8
and M9 given M7's resistance because the platform gives them none, read
these worst VDD drops:

===========================================  ==========
Grid                                         VDD drop
===========================================  ==========
M8 and M9 at 21.6 um                         5.48%
M8 and M9 at 10.8 um (the grid above)        4.05%
M7 at 10.8 um (half its pitch)               1.72%
===========================================  ==========

A second PDNSim trial on place-13, with the cells at the tool's default
activity as well, read 4.13% with M6 at 5.4 um and M7 at 21.6 um, 7.77%
with M6 alone at 10.8 um, and 3.16% with M6 and M7 both at 10.8 um (the
grid above).

The trial's settings differ from sign-off's (5.48% where signoff-20 read
2.38% on the same grid with the whole design), so only the ratio between
its figures carries over. On the 21.6 um grid signoff-20 read 2.38% on
VDD (16.7 mV, 0.8 mV under the limit) and 2.16% on VSS. On the 10.8 um
grid signoff-21 read 1.73% on VDD (12.1 mV, 5.4 mV under the limit) and
1.50% on VSS, both at ``egr e1``. With M6 and M7 at 10.8 um as well,
signoff-23 read 1.45% on VDD (10.2 mV, 7.3 mV under the limit) and 1.43%
on VSS, and signoff-24, on the repaired RTL, 1.30% on VDD (9.1 mV) and
1.43% on VSS (10.0 mV), both at ``ing e0``.

Clock tree
~~~~~~~~~~

The tree of ``clk_core`` is built with LVT buffers: a BUFx16f root and
BUFx4, BUFx8 and BUFx12f in the tree, with sink clustering and balanced
levels. Clock wires are estimated on M5 at 28 ohm/um, the value fitted to
extraction, against the platform's 51. The register files are taken off the
tree, and each gets a BUFx12f of its own beside its clock pins, fed from
the parent of the nearest ungated leaf, because its two clock pins load
about as much as a hundred flops. The tree serves 15,790 registers on
``clk_core`` and 83 on ``clk_csr`` (cts-2 to cts-7).

Every drop counter entry has its own clock gate, 256 in all, and each gate
drives 33 flops (32 count bits and the read-as-zero flag). Because the
counters are placed bit-sliced, those flops spread over a median of
80.2 x 47.3 um and at most 110.9 x 68.0 um, and each gate gets a two-level
tree of its own. In cts-7, 1,394 of the 3,635 clock buffers (997 um2, 6.8%
of the cell area) stood under these gates, and the builder stopped its
leaves at 15 sinks (CTS-0032).

=============================  =========================================  ============================
Figure                         Value                                      Run
=============================  =========================================  ============================
Clock slew limit               60 ps at TT on every register clock pin    specification
Split, tree and global route   leaf nets with a pin over 50 ps, SS        cts-7: 108 nets, route-14's
                               estimate, leaf buffer cloned               global stage: 16 more
Split in the ECO               leaf nets with a pin over 57 ps at TT,     eco-20: 10 nets, 25 BUFx4f
                               pins beyond 20 um on new buffers           LVT buffers
Worst clock slew               53.6 ps at TT (6.4 ps margin), 0 of        signoff-20
                               15,873 pins over
Worst clock slew by corner     59.4 ps SS, 53.6 ps TT, 51.4 ps FF         eco-20's extraction
Insertion delay, SS            297.3 to 368.4 ps, mean 338.6 ps           cts-7, placement estimate
Insertion delay, TT            210.2 to 285.8 ps                          eco-20's extraction
Port register bound            5% of 1142.8 ps = 57.1 ps from the mean    specification
Port registers from the mean   34.7 ps at SS (22.4 ps margin)             signoff-20
Register file clock pins       +15.5 to +32.6 ps from the mean at TT      eco-20's extraction
=============================  =========================================  ============================

The 50 ps split limit of the tree and global route stages applies to
placement estimates at SS, where slew reads higher than at TT (59.4 against
53.6 ps on eco-20's extraction). The ECO applies 57 ps to extracted values
at TT, 3 ps under the limit. The insertion delay of the signed-off database
at SS, and its mean at TT, are not recorded. Because every port budget
counts from the mean arrival, a port register whose clock comes late by
*d* loses *d* on its output path and gains it on its input path, which is
why the port registers are bounded. The earlier target of 30 ps is
exceeded (34.7 ps), and the bound of 57.1 ps is met.

Timing budgets
~~~~~~~~~~~~~~

The port budgets are external delays counted from the mean clock arrival,
so the block keeps the period less the budget and the setup uncertainty
(35 ps on ``clk_core``, 150 ps on ``clk_csr``). The 5% derates on cells
and nets (10% on the register files) then come out of that. Scan ports get
40% of the period each way. The resets and the crossings between the
clocks are bounded to one core period without clock latency. Inside is
what is left for the path within the block, clock-to-output or setup time
included.

=====================  =============  ===========  =======================  ==============
Path                   Clock          Period (ps)  External budget (ps)     Inside (ps)
=====================  =============  ===========  =======================  ==============
Descriptor inputs      ``clk_core``   1142.8       460                      647.8
Decisions              ``clk_core``   1142.8       510                      597.8
Notifications          ``clk_core``   1142.8       570                      537.8
Pause vector           ``clk_core``   1142.8       620                      487.8
Register to register   ``clk_core``   1142.8       none                     1107.8
Register port          ``clk_csr``    5000         2500 in and out          2350
Scan, ``func``         both           1142.8/5000  457.1 and 2000 (40%)     650.7, 2850
Scan, ``shift``        both           10000        4000 (40%)               5965 and 5850
Resets, crossings      both           1142.8       maximum delay            1142.8
=====================  =============  ===========  =======================  ==============

The records give the worst slack of each check and corner, not of each
path. signoff-20 read:

========================  =========  =========  =========
Check                     SS         TT         FF
========================  =========  =========  =========
Setup, ``func``           +21.7 ps   +294.1 ps  +407.6 ps
Setup, ``shift``          +704.6 ps  +825.0 ps  +888.4 ps
Hold, both modes          +11.8 ps   +9.8 ps    +2.0 ps
========================  =========  =========  =========

signoff-20 does not name its worst setup path. signoff-16, on route-14
with eco-14's flavour swaps only, read the same +21.7 ps at SS from
``u_egr_front.enq_index2[3]`` to ``u_egr_adm.port_room``, an egress port
check. The worst hold endpoint at FF is a scan hop into a split clock leaf,
``u_stats.g_space[1].g_entry[39].value[30]`` to
``u_stats.g_space[1].g_entry[37].value[30]``/SI. Hold at FF has the least
margin of the design.

Cell count
~~~~~~~~~~

The plan counted about 48,000 instances in the synthesized netlist at
``N_PROFILES`` = 8. The block is larger, and its size is corrected to about
75,700 synthesized cells: 75,655 at ``N_PROFILES`` = 4 (signoff-20), the
smallest of the accepted settings (4 to 16) and the nearest to the plan,
58% above it. After the clock tree, repair and the ECO, signoff-20's netlist
has 91,193 cells (91,201 instances with the register files). The
specification's ceiling is 96,000 cells, twice the planned count.

The flip-flops alone are a third of the planned count. There are 15,873 at
``N_PROFILES`` = 4 (scan flops reordered in cts-5, register clock pins in
signoff-20) and 16,585 at ``N_PROFILES`` = 8 (place-5). 8,192 of them are
drop counter bits.

Most of the rest is the read selection behind those registers, which costs
more cells with the approved list. The kit has no multiplexer cell, and the
approved list removes every master below x1 (``scripts/make_cell_list.py``),
which leaves only AOI21, AOI22, AOI211, AOI221, OAI21 and OAI22 among the
inverting complex gates. A 2:1 multiplexer therefore maps to two or three
cells. Wide selections are written as AND-OR of one-hot decodes to limit
this. In a trial mapping of one 128:1 selection of 32 bits, a binary index
took 6,172 cells and a decoded one-hot select 2,738. The selection rewrites
took the first full RTL from 103,648 cells (place-1) to 76,156 (place-4),
both at ``N_PROFILES`` = 8. Splitting the drop counters into 16 groups to close
setup then took the count from 74,002 (place-6) to 75,663 (place-7), both
at ``N_PROFILES`` = 4. No function was cut to reach the figure.
