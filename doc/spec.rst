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
5. Headroom, if ``h + c <= HEADROOM`` and the pool's full check passes.
   This pauses the entry.
6. Otherwise the packet is dropped with reason 1 and counted in the entry's
   drop counter.

A paused entry therefore sends every packet past its minimum to headroom.
Only a packet that is charged to headroom pauses the entry, so a drop never
pauses an entry that holds no cells. A lossy priority has ``HEADROOM`` = 0
and is never paused.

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
pool number and a clamp at zero: a three-operand 20-bit add and select in
one cycle.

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

The two clocks are asynchronous. Each domain has its own active-low reset,
which may change at any time at its pin and is sampled by a two-flop
synchronizer. The registers use the synchronized reset synchronously,
because the scan flip-flops of the kit have no reset pin. The only crossings
are the register request and acknowledge, each through a two-flop
synchronizer, and the held address, data and read data that they qualify.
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
