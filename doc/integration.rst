Integration notes for the chip top
==================================

``afc_engine`` is the admission and flow-control engine of one pipe of a
12.8 Tb/s switch. It accounts the pipe's slice of the packet buffer in
256-byte cells, takes three descriptor streams from the buffer manager on
``clk_core``, returns an admit or drop decision for every enqueue six cycles
later, drives the PFC pause vector of the pipe's sixteen ports and emits
congestion notification records. A host reaches its registers through a
handshake port on ``clk_csr``. The block is a flat ASAP7 hard macro of
214.7 x 134.2 um, built with the approved cell list around eight
``fakeregfile_128x64`` register files, at ``N_PROFILES`` = 4. Its
function, ports and registers are described in the specification and the
interface guide.

The block is signed off as release 1.4: signoff-26, ``make signoff`` at
34e8c88 on the RTL of efada5d, read SIGNOFF PASS, and the same build
passed ``signoff run --release``. Its die is 214.656 x 134.160 um, one
height step above release 1.3's 214.272 x 133.920 um, and its ports and
registers are those of the interface guide. The hand-off set described
here and the Results table come from signoff-26 unless a figure names
another run. Figures that name signoff-20 to signoff-24 come from earlier
RTL and from earlier grids (M8 and M9 at 21.6 um up to signoff-20, M6 at
5.4 um and M7 at 21.6 um up to signoff-22, the register files' own M5
straps at their pin edges up to signoff-24).

Release 1.4 holds the mend of the register port's flush. Release 1.3 has
the fault: a register port reset that comes while the echo of the flush of
the reset before it is still on its way back ends the new flush at once, so
an access can be performed again, or acknowledged without being performed.
If you stay with release 1.3, keep each register port reset pin high for at
least 70 ns (14 periods of the slower clock at the specification's clocks)
before it falls again, and keep its power-up rule of four ``clk_csr`` plus
four ``clk_core`` cycles. Release 1.4's power-up rule is five ``clk_csr``
plus four ``clk_core`` cycles (interface guide, Resets). Releases 1.2 and
earlier carry three more faults (a register-port acknowledge after a short
reset, a zero-cell packet that paused a lossy priority, and pool totals past
2^20 - 1 cells), so use release 1.4.

Hand-off set
------------

The views stage writes the set into ``build/handoff/`` from the final
database of one run. The set is checked for a missing, empty or malformed
file each time it is written, and again at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Use at the top
   * - Layout
     - ``afc_engine.gds``
     - Merged into the chip GDS. The eight ``fakeregfile_128x64`` cells are
       empty, because the kit ships no GDS for them. You must merge your
       own layout of that cell before DRC and LVS of the chip.
   * - Abstract
     - ``afc_engine.lef``
     - Floorplan, placement and routing of the top. Every layer that the
       block uses is blocked over its whole area, so only the signal pins
       and the supply pins can be reached.
   * - Timing models
     - ``afc_engine_<mode>_<corner>.lib``, with ``<mode>`` ``func`` or
       ``shift`` and ``<corner>`` ``slow``, ``typical`` or ``fast``
     - Static timing of the top, one view for each mode and corner (SS, TT,
       FF). Each view was written in a session of its own, so the fast view
       holds the fast delays that your hold analysis needs. The views come
       from constraints without a driving cell on the ports, so the drivers
       of your own netlist enter every arc once.
   * - Netlist
     - ``afc_engine.v``
     - Gate-level simulation, equivalence and flat timing of the top. Taps
       and fill are left out.
   * - Parasitics
     - ``afc_engine.spef``
     - Flat timing of the block with its netlist. The kit has one
       extraction rule set, so this one file serves every corner.
   * - Constraints
     - ``afc_engine_func.sdc``, ``afc_engine_shift.sdc``
     - Timing of the block inside a flat analysis of the top, and the
       reference for your port budgets. Each is the block's constraints as
       timed, resolved by ``write_sdc``. They source no other file and read
       no environment variable. Unlike the Liberty views they keep the port
       drivers and loads with which the block was signed off.
   * - Cell list
     - ``make_cell_list.py``, ``approved.txt``, ``dont_use.txt``,
       ``removed.tsv``, ``cell_list_command.txt``
     - The approved cell list that the block was built with, the script
       that builds it from the kit, and the command that built it. Apply
       ``dont_use.txt`` as described under Cell list at the top.
   * - Scan chain order
     - ``afc_engine_scan_chains.txt``
     - Tester patterns (see Scan). One line per scan flip-flop: chain,
       position from 0 at ``scan_in``, instance name as the layout database
       writes it (brackets escaped with a backslash), and 1 where the
       flip-flop inverts the stream (every one does). It is the
       order after the clock tree, which the final netlist keeps, and the
       scan shift check at sign-off flushes the chains of the final netlist
       in this order.

Outline and pins
----------------

The die is 214.656 x 134.160 um (28,798.2 um2, within the specification's
outline goal of 28,800 um2). Signal pins sit on three edges, each 0.6 um
deep at the die edge, 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and
M7. Along the south and west edges the pins are spread evenly over the
core's extent and alternate between two layers, so pins on the same layer
lie twice the pitch apart. The east edge has no pins.

=====  ======  ====  ====================================
Edge   Layers  Pins  Pitch
=====  ======  ====  ====================================
South  M5, M7  407   0.516 um (209.95 um of core width)
West   M4, M6  117   1.108 um (129.60 um of core height)
North  M7, M5  2     2.0 um apart at the core's centre
East           0
=====  ======  ====  ====================================

From west to east, the south edge holds the three valid bits
(``desc_ienq_vld``, ``desc_eenq_vld``, ``desc_deq_vld``) and then the three
descriptors byte by byte, bits 7:0 of ``desc_ienq``, ``desc_eenq`` and
``desc_deq`` first and bits 63:56 last. The pause vector follows from
``pfc_pause[0]`` to ``pfc_pause[127]``, then ``dec_ready``, ``dec_ienq_vld``
with ``dec_ienq``, ``dec_eenq_vld`` with ``dec_eenq``, and ``cnm_vld`` with
``cnm_rec``.

From south to north, the west edge holds ``scan_in[0]`` to ``scan_in[16]``,
``scan_en``, ``scan_mode``, ``csr_req``, ``csr_we``, ``csr_addr``,
``csr_wdata``, ``clk_csr`` (on M6), ``rst_csr_n`` (on M4), ``csr_ack``,
``csr_rdata`` and ``scan_out[0]`` to ``scan_out[16]``. Buses run from bit 0
upward.

On the north edge ``clk_core`` is placed on M7 at x = 106.128 um and
``rst_core_n`` on M5 at x = 108.156 um, about 1 um either side of the
core's centre (x = 107.136 um) on the nearest tracks.

The south order is the buffer manager's interface order and is checked bit
for bit at sign-off (407 pins in order). Place the buffer
manager's and the MACs' ends of these nets in the same order to keep the
top's routing straight.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9
only. The grid inside the block runs from the M1 and M2 rails over M5, M6
and M7 to M8 and M9, which carry nothing but the supply.

=====  ==========  ========  ==================  =======
Layer  Direction   Width     VDD to VSS spacing  Pitch
=====  ==========  ========  ==================  =======
M9     vertical    1.6 um    1.6 um              10.8 um
M8     horizontal  1.6 um    1.6 um              10.8 um
M7     vertical    0.544 um  0.544 um            10.8 um
M6     horizontal  0.288 um  0.096 um            10.8 um
=====  ==========  ========  ==================  =======

The pitch is that of a VDD and VSS pair, so each net repeats every 10.8 um.
The M9 straps, which are the pins, run north and south over the whole
height of the core. Your grid
must meet them in one of two ways: top straps on M9 that continue the
block's straps across its boundary, or straps above M9 that drop onto them
through V9. Over the block the top must not route on M8 or M9 except to
join the supply, and the abstract blocks every other use.

Power at TT on the bench workload is 68.64 mW (register files 50.0 mW,
clock 7.5 mW, leakage 1.3 mW), in signoff-26.

Static IR drop
~~~~~~~~~~~~~~

The drop is measured by the IR check of the sign-off command. It feeds each
net at the block's M9 pins and draws the power of the bench workload at TT,
with every register file counted at a fixed power and all eight active.
The specification's limits set that power to 1.4 mW a register file and
allow at most 2.5% of the supply on each rail. Note that the power figure of
signoff-20 gives the eight register files 50.0 mW together (6.25 mW each),
well above the 1.4 mW of the IR setting.

=========================  ===============  ===============  ===============
Run                        M8 and M9 pitch  VDD              VSS
=========================  ===============  ===============  ===============
signoff-20                 21.6 um          2.38% (16.7 mV)  2.16%
signoff-21                 10.8 um          1.73% (12.1 mV)  1.50% (10.5 mV)
signoff-23                 10.8 um          1.45% (10.2 mV)  1.43% (10.0 mV)
signoff-24                 10.8 um          1.30% (9.1 mV)   1.43% (10.0 mV)
signoff-26                 10.8 um          1.42% (9.95 mV)  1.54% (10.8 mV)
=========================  ===============  ===============  ===============

signoff-23 and signoff-24 have M6 and M7 at 10.8 um as well; the runs
before them had M6 at 5.4 um and M7 at 21.6 um. In signoff-13 and
signoff-21 the worst drop lay at the register file ``egr e1``. In
signoff-23 the worst VDD drop lay at a clock buffer beside the register
files and the worst VSS drop at ``ing e0``; in signoff-24 and signoff-26
both lie at ``ing e0``. signoff-26 has seven M5 strap pairs over each
register file in place of eight, which raised the drop there by about 0.1
point on each rail.
The drop of the top's own grid, from its supply to the block's M9 pins, adds
to the block's figure, so budget it on top of the block's.

Halos and keep-outs
-------------------

The register files stand in one row flush with the north core edge as four
facing pairs, the two ingress pairs west of the centre and the two egress
pairs east of it (see the specification, section Floorplan). The following
areas are kept free inside the block. You cannot change them from the top,
but they explain where the block's cells are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Rule
   * - Register file halo
     - 2 um on every side of each register file. The rows are cut 2 um clear
       of it. The register file's own M5 straps (seven pairs at 1.08 um) lie
       over it, 0.78 um clear of its edges, and no M5 strap of the core grid
       enters the halo. The core grid's M6 to M9 straps cross it.
   * - Channel of a pair
     - 24 um between the two copies of a pair. A soft blockage keeps global
       placement out of the channel's mouth, below the register files.
   * - Gaps between pairs
     - About 12 um between neighbouring pairs (three gaps). They hold no
       rows in the register files' band, so no cell stands there.
   * - Block boundary
     - The core is inset from the die edge by 2.16 um on the west, 2.17 um
       on the east, 2.97 um on the south and 2.40 um on the north, and no
       row lies outside the core.
       The top places no cell inside the die and routes nothing over it
       except the supply on M9.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. The block's constraints
bound every crossing between them to one core period and check no hold
there, and the top must not time them as related.

==============  =========  ===================  ==========  ===================
Clock           Pin        ``func``             ``shift``   Uncertainty, setup
                                                            / hold
==============  =========  ===================  ==========  ===================
``clk_core``    north, M7  1142.8 ps (875 MHz)  10 ns       35 ps / 8 ps
``clk_csr``     west, M6   5 ns (200 MHz)       10 ns       150 ps / 8 ps
==============  =========  ===================  ==========  ===================

In ``func``, either clock may run at any frequency up to the one in this
table, at any ratio to the other, for example below speed at bring-up.

The block contains its own clock trees, built with LVT buffers. Each
register file hangs on a leaf buffer of its own. The Liberty views were
written with these trees propagated, so their arcs count from the clock
pins. You balance your tree to the block's clock pins and add no latency of
your own for the block.

========================================  =====================  ==========
Figure of the ``clk_core`` tree           Value                  Run
========================================  =====================  ==========
Register clock arrival at TT              220.7 to 298.5 ps      eco-25
Register file clock pins from the mean    +2.5 to +19.9 ps       eco-25
arrival at TT
Port registers from the mean arrival at   26.8 ps (limit 57 ps)  signoff-26
SS
Worst register clock slew at TT           56.3 ps (limit 60 ps)  signoff-26
========================================  =====================  ==========

The port budgets below count from the mean clock arrival of the block's
registers. In the resolved SDC each budget refers to the clock pin of the
register nearest that mean.

Resets
~~~~~~

``rst_core_n`` (north, M5) and ``rst_csr_n`` (west, M4) are active low and
may be asserted and released asynchronously. Each is sampled by a two-flop
synchronizer in its own domain, and the registers use the synchronized
reset synchronously, because the kit's scan flip-flops have no reset pin.
A domain therefore enters and leaves reset two edges of its clock after its
pin changes, so its clock must run while the reset is asserted. Each reset
input is bounded to 1142.8 ps with no hold check. A reset of one domain
alone leaves the other running (see the interface guide, section Resets).

The register port's flush, its echo register and the four flops of their
synchronizers have no reset. In the netlist they are
``u_csr.flush$_DFF_P_``, ``u_csr.flush_seen$_DFF_P_``,
``u_csr.u_flush_sync.stage1$_DFF_P_``,
``u_csr.u_flush_sync.data_out$_DFF_P_``,
``u_csr.u_flush_return_sync.stage1$_DFF_P_`` and
``u_csr.u_flush_return_sync.data_out$_DFF_P_``. In a four-state simulation
of the netlist they stay unknown through reset, and so do ``csr_ack`` and
``csr_rdata``, unless each of the six is given a value at time zero. Any
value is correct, because whatever the loop holds at power-up settles
within the power-up rule.

``dec_ready``
~~~~~~~~~~~~~

``dec_ready`` is a registered output on the south edge, timed with the
decisions. It is high in exactly the cycles in which the block accepts
descriptors. It rises one cycle after the core leaves reset and falls only
in a core reset. The block never applies backpressure, so ``dec_ready`` is
no flow control. You must route it to the buffer manager, which must send
descriptors only while it is high. A descriptor sent while it is low is
ignored and gets no decision. A core reset drops every descriptor in
flight, so when ``dec_ready`` falls the buffer manager must take every
descriptor still waiting for its decision as never received.

Port budgets
------------

The budgets are the specification's. An input budget is the time the top
may take from the clock to the block's pin, and an output budget the time
the top needs from the block's pin to its capturing register. In ``shift``
the functional ports keep their functional budgets. In sign-off every input
was driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

=================================  =========  ===========  ==============
Ports                              Clock      Max (func)   Min
=================================  =========  ===========  ==============
``desc_*`` (inputs)                clk_core   460 ps       0 ps
``dec_*``, with ``dec_ready``      clk_core   510 ps       0 ps
``cnm_vld``, ``cnm_rec``           clk_core   570 ps       0 ps
``pfc_pause``                      clk_core   620 ps       0 ps
``csr_*`` (inputs and outputs)     clk_csr    2500 ps      0 ps
``scan_in``, ``scan_out`` 0 to 15  clk_core   40% of the   0 ps
                                              period
``scan_in[16]``, ``scan_out[16]``  clk_csr    40% of the   0 ps
                                              period
``rst_core_n``, ``rst_csr_n``      async      1142.8 ps    no hold check
=================================  =========  ===========  ==============

``scan_en`` and ``scan_mode`` are held constant in both sign-off modes, so
no timing view carries a path from them (see Scan).

Scan
----

Scan is full. The flow swaps every flip-flop for its scan twin and stitches
17 chains, 16 on ``clk_core`` (``scan_in[0]`` to ``[15]``) and chain 16 on
``clk_csr``. The chains are ordered by clock leaf after the clock tree, and
the final order is the set's ``afc_engine_scan_chains.txt``. The scan
shift check of signoff-26 flushed all 17 chains of the final netlist.

==========  ===========  =============  =============================
Mode        ``scan_en``  ``scan_mode``  Clocks
==========  ===========  =============  =============================
Functional  0            0              875 MHz core, 200 MHz csr
Shift       1            1              both at 100 MHz
==========  ===========  =============  =============================

While ``scan_mode`` is 1 the register files' read and write enables are
held off. The clock gates take their test enable from ``scan_en``, so every
scan flip-flop is clocked during shift. These two modes are the only ones
timed at sign-off.

Inverting chains
~~~~~~~~~~~~~~~~

The kit's scan flip-flops have only an inverted output, and each one feeds
its QN to the next flip-flop's scan input. Every flip-flop therefore
inverts the stream once. For a chain of N flip-flops, with positions counted
from 0 at ``scan_in``:

* To load a value into the flip-flop at position p, shift it in inverted p
  times, that is complemented when p is odd.
* A value held in position p reaches ``scan_out`` inverted N - p times.
* A bit shifted straight through reaches ``scan_out`` inverted N times, so
  a chain of odd length returns the complement.

Take N and each flip-flop's position from the chain order file of the same
build, and generate the tester patterns with these inversions.

Settling of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches every scan flip-flop through a large buffer tree, so it
must change only while both clocks are stopped. No edge of ``clk_core`` or
``clk_csr`` may come within 4.571 ns (four core periods) after a change of
``scan_en``. The flow times ``scan_en`` as a four-cycle multicycle path on
that basis, and the scan shift check flags any clock edge inside the
window. The timing views and the resolved SDC hold ``scan_en`` constant, so
no timing analysis at the top will see this rule. The tester's sequence
must keep it. The proof that the split drop-counter increment matches the
unit before it also holds only while ``scan_en`` changes with the clocks
stopped.

Cell list at the top
--------------------

The block was built with the approved cell list. It keeps every master of
the kit's cell LEFs, physical-only cells included, except those with a
drive below x1, AOI and OAI cells of more than six inputs, and SLVT flops,
latches and clock gates. ``DFFHQx4`` is barred as well, because it has no
scan twin. ``dont_use.txt`` lists every excluded master, and ``removed.tsv``
gives the reasons for each.

You must apply ``dont_use.txt`` as a dont-use list to every cell that you
add near the block's boundary or into the block, above all the buffers on
its ports. To rebuild the lists from your own copy of the kit, run the
command in ``cell_list_command.txt`` in the folder of ``make_cell_list.py``,
with its ``--platform`` path changed to your copy.

Register file timing
--------------------

The kit's ``fakeregfile_128x64`` has one Liberty view, at the typical
corner. It stands in at every corner, and the block's constraints derate
its cell delays by 10% (0.90 early, 1.10 late). Every arc into and out of
the register files at SS and FF is therefore an estimate, and so are the
setup and hold figures of paths through them. Every port of the block is
registered, so the port arcs of the Liberty views do not pass through a
register file.

Results
-------

============================  =====================================  ==========
Figure                        Value                                  Run
============================  =====================================  ==========
Setup at SS, func             +0.9 ps (TT +292.9, FF +394.8)         signoff-26
Setup at SS, shift            +731.0 ps                              signoff-26
Hold, both modes              +17.8 ps SS, +9.1 ps TT, +5.0 ps FF    signoff-26
Clock slew at TT              56.3 ps, 0 of 15,888 clock pins over   signoff-26
Port registers at SS          26.8 ps from the mean (limit 57.1)     signoff-26
Static IR drop                1.42% VDD (9.95 mV), 1.54% VSS         signoff-26
Power at TT                   68.64 mW                               signoff-26
Routing, LVS                  0 violations, 0 shorts, 0 opens        signoff-26
Cells                         90,594 final, 76,607 synthesized       signoff-26
Four-state reset              pass, 60,545 checks in each of two     signoff-26
                              runs
============================  =====================================  ==========

Open items
----------

The following open items of the block bear on the top.

* Setup at SS is +0.9 ps (signoff-26), on the drop counters' increment
  into ``u_stats.g_space[0].g_entry[91]``, and hold at FF is +5.0 ps, on a
  scan hop between drop-counter entries. Both are internal to the block.
  Any later edit of the block needs the ECO again.
* The global route still overflows (185 after its first pass, route-22),
  although the detailed route ends clean. Sign-off does not judge it as a
  failure.
* The block holds about 58% more cells than the planned 48,000, mostly
  the 8,192 drop-counter flip-flops and their selection.
* The bench does not reach drop-counter saturation, which takes 2^32
  drops. Saturation is proved on the statistics unit alone, which leaves
  out the read path beyond the unit and the sources of the drops.
* A rebuild takes hours. ``make signoff`` from a clean checkout took
  6 h 02 min (signoff-21), 2 h 05 min of it in the ECO. signoff-24 took
  2 h 47 min from the detailed route on, 56 min of it in the ECO, after a
  clock tree and global route of about 50 minutes. signoff-26 took 3 h 26 min
  from the detailed route on, 88 min of it in the ECO, after synthesis,
  placement, clock tree and global route of 1 h 26 min.
