KOKANEE-VPU integration notes
=============================

KOKANEE-VPU is delivered as one hardened block, ``kokanee_vpu``, of
489.726 x 238.410 um in ASAP7, with its four lanes and its vector memory
hardened inside it. Each cluster places it once, with the four cores on its
south side, the cluster L2 to its north and the cluster mesh link passing
through it from west to east. These notes state what the cluster must
provide and what it can rely on. The ports and registers are specified in
KOKANEE-VPU interface, and the design itself in KOKANEE-VPU specification.

The block comes in two revisions. Revision A is the design at RTL freeze,
and revision B adds one change in the lanes and one in the vector memory
(section Revisions). Both have the same pins, outline and supply grid, so
everything below holds for both unless a revision is named.

Figures in these notes name the run that measured them. They come from
clean-g, which laid out the top again on the partitions of clean-e and
clean-f, and in which every level of both revisions passed its sign-off
and release runs. What it has not confirmed is listed in section Open
items.

What the cluster can rely on
----------------------------

Every port is registered inside the block. Each output comes from a flop,
except the ready and valid outputs, which come from a flop and the internal
reset flop through one gate, so that they are 0 while the logic behind them
is in reset. Each input reaches its flops through buffers and at most a few
gates. The mesh link goes straight from its pins to the flops of its stages
and back out. No transfer is lost to a reset of ours, and the mesh link has
no reset inside the block, so it keeps its two-cycle delay through any
reset of ours.

The port budgets that the cluster must meet outside our pins are given in
KOKANEE-VPU specification, section Timing budgets. They assume a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output, and they
count from the mean clock arrival at our registers (section Clocks).

Pins and layers
---------------

The origin is the block's south-west corner. The signal pins sit on the die
edge, on M5 along the south and north edges and on M6 along the west and
east edges. An M5 pin is 0.024 um wide and 0.084 um deep, ``vclk`` is
0.288 um deep, and a mesh pin is 0.288 um deep and 0.032 um wide. The spans
below are the pins' centres, read from the final database of clean-g. The
exact positions are in the block's LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - span (um)
   * - south
     - core 0 ports, under lane 0
     - 164
     - x 68.7 to 84.4
   * - south
     - core 1 ports, under lane 1
     - 164
     - x 130.7 to 179.8
   * - south
     - ``scan_in[7:0]``, ``vrst_n``, ``scan_en``, at the vector memory's
       west end
     - 10
     - x 191.8 to 192.7
   * - south
     - ``vclk``, at the centre
     - 1
     - x 245.05
   * - south
     - ``scan_out[7:0]``, at the vector memory's east end
     - 8
     - x 297.6 to 298.3
   * - south
     - core 2 ports, under lane 2
     - 164
     - x 310.2 to 325.8
   * - south
     - core 3 ports, under lane 3
     - 164
     - x 405.7 to 421.4
   * - north
     - L2 ports, over the vector memory
     - 309
     - x 233.8 to 265.7
   * - north
     - ring ports, ``ring_clk`` and ``ring_rst_n``
     - 38
     - x 269.5 to 283.9
   * - west
     - ``mesh_in_ctrl[31:0]``, then ``mesh_in_data[255:0]``
     - 288
     - y 50.4 to 66.6, then 67.1 to 200.0
   * - east
     - ``mesh_out_ctrl[31:0]``, then ``mesh_out_data[255:0]``
     - 288
     - the same tracks as the west pins
   * - over the block
     - ``VDD`` and ``VSS``
     - 92 each
     - M7 straps, section Power

Each mesh bit's west and east pins share one M6 track, so a bit crosses the
block in a straight line. The block routes on M1 to M7 and its abstract
blocks those layers over its core. The cluster may route on M8
and M9 over the block and must not route on M7 or below there.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, and is always
on. Both are pins on M7 straps that run north to south over the core, from
y = 0.531 to 237.879 um. The straps come in pairs, VSS to the west and VDD
to the east, each strap 0.288 um wide with 0.072 um between them, and the
pairs are 5.4 um apart. Over each partition one pair lies on each pair of
the partition's own M5 supply pins, and two pairs cross each channel
between partitions.

.. list-table::
   :header-rows: 1

   * - under the straps
     - pairs
     - from the first VSS strap's west edge to the last VDD strap's east
       edge (um)
   * - lane 0
     - 16
     - 1.476 to 83.124
   * - channel
     - 2
     - 87.345 to 93.393
   * - lane 1
     - 16
     - 96.948 to 178.596
   * - channel
     - 2
     - 182.817 to 188.865
   * - vector memory
     - 20
     - 192.420 to 295.668
   * - channel
     - 2
     - 301.212 to 307.260
   * - lane 2
     - 16
     - 310.788 to 392.436
   * - channel
     - 2
     - 396.657 to 402.705
   * - lane 3
     - 16
     - 406.260 to 487.908

These are the straps that ``flow/scripts/pdn_top.tcl`` lays, as read from
the floorplan of top-grid-a and again from the final database of clean-g.

The chip's grid feeds the block from M8, which runs east to west. Its M8
straps must cross the block and connect to every M7 strap of their net
with V7 cuts, at several heights along each strap. Our IR analysis holds
each M7 strap at the supply over its whole length, so the drop along an M7
strap between two of the chip's M8 straps falls in the chip's share, not
ours.

The static IR drop is at most 2.5% of the supply per rail, and the levels'
drops add along a path. The top takes 1.0%, counted from its M7 pins down
to the partitions' M5 pins, and each partition 1.5%, counted from its M5
pins. The analysis runs at the typical supply of 0.7 V with each partition
loaded with its measured power.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - top
     - 1.0%
     - 0.445%
     - 0.445%
     - clean-g, with each partition loaded with its measured power
   * - lane
     - 1.5%
     - 0.220%
     - 0.311%
     - clean-g
   * - vector memory
     - 1.5%
     - 0.514%
     - 0.478%
     - clean-g
   * - sum along a path
     - 2.5%
     - 0.958%
     - 0.923%
     - ``make targets`` on clean-g

The first grid dropped 2.265% on VDD and 1.597% on VSS (top-signoff-b).

.. list-table::
   :header-rows: 1

   * - level
     - power on the workload
     - run
   * - lane, each
     - 38.3 mW (38.4 mW in revision B)
     - clean-g
   * - vector memory
     - 44.2 mW
     - clean-g
   * - block
     - 208.4 mW with the partitions (208.6 mW in revision B)
     - clean-g

The SRAM figures rest on the kit's typical-only views and are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``vclk``
     - south edge, centre
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``ring_clk``
     - north edge
     - 10 ns (100 MHz), asynchronous to vclk
     - 10 ns

The port budgets count from the mean arrival of each clock at our
registers, which is the insertion delay that the cluster's tree must allow
for, so that its registers and ours are clocked together. The Liberty view
of the block carries these delays in its arcs. The uncertainty that we sign
off with is 33 ps for setup and 8 ps for hold, and the cluster's clock must
stay within it at our pins.

.. list-table:: Clock arrival from the pin at the top's own flops, on clean-g's top with its sign-off parasitics (ps)
   :header-rows: 1

   * - registers
     - SS
     - TT
     - FF
   * - top's vclk flops (3,797), mean
     - 447.4
     - 339.7
     - 279.7
   * - top's vclk flops, range
     - 407.8 to 491.5
     - 311.5 to 370.6
     - 257.5 to 313.1
   * - mesh stage 1 (288)
     - 407.8 to 434.0
     - 311.5 to 331.8
     - 257.5 to 279.2
   * - mesh stage 2 (288)
     - 410.7 to 454.7
     - 315.9 to 356.0
     - 263.0 to 301.4
   * - ring_clk flops (106), mean
     - 80.4
     - 59.7
     - 48.1

Each arrival is the middle of the early and late arrival, read in OpenSTA
with one corner loaded, the partitions' timing views of that corner and the
top's extracted parasitics of clean-g's sign-off run (``make
clock-arrivals``). The scan lockup latches are left out.

The mesh link has two register stages of 288 flops. Stage 1 takes
``mesh_in_*`` in the channel between lanes 0 and 1, and stage 2 drives
``mesh_out_*`` from the channel between lanes 2 and 3. Both are on the
top's vclk tree, and their ports are timed against the mean above with
445 ps outside.

Each partition builds its own tree from its ``vclk`` pin, and the top's
tree drives that pin early by the partition's insertion delay. The mean
arrival at a lane's flops is 297.4 ps at SS and 168.4 ps at FF from its
pin, and at the vector memory's 296.0 and 179.3 ps (``make targets`` on
clean-g). These matter only to a flat
timing run or to a replacement of one partition.

Either clock may stop while its reset is inactive. A ring access in
progress then waits until the clock runs again.

In ``shift`` both clocks must come from the same test clock, because a
lockup latch joins the ring_clk segment to the vclk chains (section Scan).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - what the cluster must do
   * - ``vrst_n``
     - vclk
     - assert it asynchronously, hold it low for at least two vclk cycles
       with vclk running, and reset the L2 end of our channel and the
       cores' vector state with it
   * - ``ring_rst_n``
     - ring_clk
     - assert it for every node of the ring and the ring controller
       together, and hold it low for at least two ring_clk cycles with
       ring_clk running

Both resets are released through synchronizers inside the block. The
internal vclk reset is asserted at the second vclk edge after ``vrst_n``
falls and released at the fourth edge after it rises. The partitions reset
synchronously, which is why vclk must run while ``vrst_n`` is low. In
``shift`` both resets must be held inactive.

A vclk reset drops every instruction that the block has accepted, and no
result is returned for any of them. Each core must therefore reset its
vector state with ``vrst_n``, expect no result for an instruction sent
before the reset and treat vtype as vill and vl as 0 afterwards. Each reset
may be asserted alone. During a vclk reset alone the ring keeps working,
and an access to a vclk register is answered with read data 0 and its
write is not performed. During a ring reset alone the vclk registers keep
their values.

The ring reset must cover the whole ring, because a node that is reset on
its own loses the flits it holds, and a packet that had passed half way
through it would be split. A ring reset clears only our ring node, so it
can cut a handshake after the vclk side has performed the access, and the
access is then not answered. After a ring reset the ring controller must
issue again every access that was not answered, except a DMA_CMD write,
because a second one would start the channel again or set its error bit.
For a DMA_CMD write it reads DMA_STATUS and writes DMA_CMD again only if
channel t is neither busy nor done, so software clears the channel's done
bit before each command. A write-1-to-clear that is issued again can clear
a bit that was set after the first was performed.

The L2 channel is reset at both ends by the same ``vrst_n``, so that no
credit or response of an earlier request arrives after the release.

.. list-table::
   :header-rows: 1

   * - end
     - reset by
     - while in reset
     - after the release
   * - block
     - the internal vclk reset
     - ``l2_req_valid`` and ``l2_rsp_ready`` are 0, and the DMA channels
       are cleared
     - the block holds CONFIG.l2_credits credits (8 after reset) and may
       send from the fourth vclk edge after ``vrst_n`` rises
   * - L2
     - ``vrst_n`` itself
     - the L2 forgets the credits and responses that it owes and ignores
       every request that arrives while ``vrst_n`` is low
     - the L2 sends no credit or response until ``vrst_n`` has been high
       for four vclk edges, and takes requests from then on

The block may send a request in the two cycles between the fall of
``vrst_n`` and the start of its internal reset, and the L2 drops it
without a credit or a response.

L2 channel
----------

The vector memory's DMA engine is the only user of the L2 port. The
request channel is credited and the response channel is valid/ready. The
cluster's L2 must keep the following contract.

* The L2 announces no credits after reset, because the block starts with
  CONFIG.l2_credits of them.
* The L2 returns one credit, ``l2_credit`` high for one cycle, for each
  request, as soon as the request's place in its queue is free. The credit
  does not wait for the response.
* The L2's request queue holds at least as many requests as
  CONFIG.l2_credits allows (8 at reset, 15 at most). Software lowers
  CONFIG.l2_credits for a shallower queue.
* The L2 answers every request, writes included, with exactly one response
  that carries the request's tag. Responses may come in any order. A
  response waits while ``l2_rsp_ready`` is 0.
* A DMA drain is reported done when the L2 has answered its last write, so
  the L2 answers a write only once any later reader of that line sees the
  new data.

No two outstanding requests have the same tag. Addresses are 16-byte lines
(``l2_req_addr[39:4]``). In revision B a drain never takes the last credit
while a fill waits (section Revisions), which changes only the order of the
block's requests, not the contract.

Configuration ring and registers
--------------------------------

Our node is one node of the cluster's configuration ring, on ``ring_clk``.
Flits are 16 bits wide with valid/ready flow control on both sides, and
every packet is a header flit and a payload flit, as KOKANEE-VPU interface,
section Configuration ring, describes. A request is for the node at which
its hops field reaches 0, so the ring controller sets it to the number of
nodes between itself and ours. The node never drops a flit. It holds
``ring_in_ready`` low while it can't store one, and it keeps
``ring_out_valid`` and its flit until ``ring_out_ready`` is 1, so the next
node may stall it. Passing a flit on takes one ring_clk cycle, and a
register access of our own holds further flits for about six ring cycles.
The ring ports have 4 ns outside on ring_clk.

The registers are listed in KOKANEE-VPU interface, section Register map.
All of them sit on vclk. Integration needs the following from them.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - for integration
   * - 0x000
     - ID
     - reads 0x4B56 in both revisions
   * - 0x001
     - STATUS
     - sticky illegal-instruction bits per thread and DMA error bits per
       channel, cleared by writing 1, and in revision B the credit stall
       in bit 8
   * - 0x002
     - DMA_STATUS
     - done and busy bits of the four DMA channels
   * - 0x003
     - CONFIG
     - ``l2_credits`` in bits 3:0, 8 after reset, which must not exceed the
       depth of the L2's request queue, and in revision B the credit
       stall's clear in bit 4
   * - 0x004
     - LANE_STATUS
     - spare bits of the lanes, no function in either revision
   * - 0x010 + 8t to 0x015 + 8t
     - DMA channel t
     - L2 and vector memory addresses, length, and the command that starts
       a fill or a drain

Software can tell the revisions apart without a DMA command running. After
a write of CONFIG bit 4 as 1, STATUS bit 8 reads 1 in revision A, which
returns CONFIG bits 7:4 in STATUS bits 11:8, and 0 in revision B. No
register shows ECO 1.

Mesh link
---------

The cluster mesh link's 256 data and 32 control bits enter on the west edge
and leave on the east edge, exactly two vclk cycles later. The two register
stages are inside our outline, stage 1 in the channel between lanes 0 and
1 and stage 2 in the channel between lanes 2 and 3, as the mesh budget
assumes. Each side has 445 ps outside our pins. The stage flops are ours,
and they are scanned and signed off with the block.

The stages have no reset, so for two cycles after power-up ``mesh_out_*``
carries whatever the stages hold. The mesh must hold its control bits idle
at ``mesh_in_ctrl`` for at least two cycles after its own reset before the
far end trusts ``mesh_out_ctrl``. During scan shift the stages carry scan
data, so the far end must ignore the link from the first shift edge until
two cycles after the last (section Scan).

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``
for k = 0 to 7, all on the south edge. Chain k runs through the top's own
segment and then through chain k of lane 0, lane 1, the vector memory,
lane 2 and lane 3. Chain 7 ends with the top's 103 ring_clk flops, after
lane 3 and behind a lockup latch (a ``DLLx1`` on vclk), so both clocks must
run in phase during shift. Shift runs at 100 MHz with ``scan_en`` at 1 and
both resets inactive, and the scan ports have 4 ns outside in ``shift``.
``scan_en`` must be 0 in ``func``. It drives the test enable of every
clock gate, so it also opens every gated clock while it is 1.

``scan_en`` is registered at the pin and again inside each partition, and
every scan flop and clock gate sees it exactly two vclk cycles after the
pin, because one 900 MHz cycle is too short to carry it across the die. The
tester therefore applies its usual waveform two vclk cycles early. It
raises ``scan_en`` two cycles ahead of the first shift edge and lowers it
two cycles ahead of the capture edge, so the last two shift edges follow
its fall. The clock must run in those cycles, because the enable moves only
with vclk. The mesh stages shift with the chains, so ``mesh_out_*`` carries
scan data from the first shift edge until two cycles after the last.

Every ASAP7 scan flop has only an inverted output, so a chain of odd length
inverts the scan data as a whole and a chain of even length does not. Our
scan shift simulation (``make scan-shift``) finds each chain's length and
inversion on the stitched netlists and shifts random data through all of
them. On the final netlists of clean-g it found these chains, 19,764 flops
in all in revision A, with no mismatch.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - top, lanes, vector memory
     - as a whole
   * - 0 to 4
     - 2,472
     - 487, 376 each, 481
     - not inverting
   * - 5
     - 2,471
     - 487, 376 each, 480
     - inverting
   * - 6
     - 2,467
     - 487, 375 each, 480
     - inverting
   * - 7
     - 2,466
     - 486 (103 on ring_clk), 375 each, 480
     - not inverting

The chains are stitched by placement, so a new layout of the top can change
their lengths. Revision B adds ECO 1's 12 flops to chain 2 of each lane, so
its chain 2 has 2,520 flops (19,812 in all, clean-g).
The test program takes the lengths from the scan shift report of the
layout and revision that it tests.

Revisions
---------

Both revisions keep the top's netlist, pins, floorplan and routing. The
changed partitions keep their pins, outlines and clock trees, and the top
is signed off again with their views and GDS.

.. list-table::
   :header-rows: 1

   * - part
     - revision A
     - revision B
   * - lanes
     - the frozen RTL
     - ECO 1, under which a thread whose ready element group has lost
       bank arbitration 8 cycles running wins the next grant, with 12
       more flops in each lane
   * - vector memory
     - the frozen RTL, in which drains and fills share every L2 credit in
       round-robin order
     - ECO 2, under which a drain never takes the last L2 credit while a
       fill waits, and STATUS bit 8 is a sticky credit-stall bit that
       CONFIG bit 4 clears, with no new flop
   * - top
     - the frozen RTL
     - the same netlist and layout, with revision B's partitions merged
       into its GDS

ECO 1 awaits the cluster architects' approval of its effect on quality of
service. Until then revision A's lanes and revision B's vector memory can
be combined. The two changes lie in different partitions and change no pin
and no partition interface, and the top is the same in both, so the top's
layout takes either partition unchanged. The combination needs the top's
GDS merged with revision A's lane and revision B's vector memory, and the
top's timing and IR checked with those views. Its register behaviour is
that of revision B.

Revision B's lane is signed off (clean-g, in its sign-off run and its
release run, as in clean-a to clean-c and revb-a before): ECO 1 adds 124
cells and moves none, and the lane keeps revision A's pins, outline and
clock tree, with setup +19.1 ps at SS and hold +6.5 ps at FF. Revision B's
vector memory is signed off (clean-g, both runs, as in clean-b, clean-c and
revb-b): ECO 2 adds 35 cells and moves none, with setup +7.3 ps at SS and
hold +3.55 ps at FF. Its patch is routed after
the clock tree's non-default rules (double spacing on the roots) have been
taken off the database, since a fresh router session could not meet them
against the rails; the wires of revision A keep the spacing they were
routed with, and only the 73 rerouted nets have the LEF's spacing.
Both partitions' abstracts are the same, byte for byte, in both
revisions, which ``make revb-kokanee_vpu`` checks before it takes revision
A's top database for revision B. Revision B's top passed every check but
the frozen comparison in clean-a, which refused a start identical to the
layout. Its configuration names no frozen table, and it is signed off
(clean-g, 30 passed in its sign-off run and in its release run, setup
+4.2 ps, hold +2.0 ps, 208.6 mW). The combination above was not signed
off.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/REVISION/LEVEL/``, and ``make handoff-LEVEL`` those of one
level. ``REVISION`` (A or B, A by default) names the folder only. The
databases come from the flow variant given by ``VARIANT``, so revision A is
written by ``make handoff`` and revision B by
``make handoff REVISION=B VARIANT=revb``. Each level's views are written
from its routed database (``6_final``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the full layout, the top's with the partitions' in it, and with
       empty SRAM cells, since the kit's SRAM macros have no layout
   * - ``LEVEL.lef``
     - the abstract, with outline, pins, supply pins and every routing
       layer that the level uses blocked over it
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of the two modes
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - a timing model for each corner
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the extracted parasitics

The kit has one extraction corner, so the three SPEF files hold the same
parasitics. Each timing model is written in a session with its corner
alone, because a model written with several corners loaded took the slow
corner's clock-to-output at the fast one. The top's session of a corner
reads the partitions' views of that corner. The models are written with
propagated clocks and without driving cells at the inputs, which the
cluster's own cells provide. The cluster needs only the views of
``kokanee_vpu``. The partitions' views serve a flat timing run across the
hierarchy (``make flat-timing``) and the replacement or test of one
partition.

Open items
----------

These are the misses of our own checks, from ``signoff/pending``, and what
has not been run. Every level of both revisions gives SIGNOFF PASS in its
sign-off and release runs (clean-g).

.. list-table::
   :header-rows: 1

   * - level
     - miss
     - run
   * - lane, vector memory
     - none: register skew 25.4 ps (lane) and 27.5 ps (vector memory) at
       SS against our 30 ps target; the pending rows stay until one
       uninterrupted run ends with every check passing
     - ``make targets`` on clean-g
   * - top
     - the top's registers at the partitions' ports lie within 19.6 ps
       (SS) and 27.3 ps (FF) of the mean of its own flops, but across the
       hierarchy the registers at the partitions' ports reach 36.7 ps (SS,
       lane 0's ``lcfg_spare_q[0]``, early) and 33.3 ps (FF, the register
       block's ``lstat_spare_q[12]``, late) from the mean against 30 ps
     - ``make targets`` and ``make flat-timing`` on clean-g
   * - across the levels
     - flat timing meets setup and hold in both modes at SS and FF, and
       misses only on those port registers
     - ``make flat-timing`` on clean-g
   * - revision B
     - the combination of revision A's lanes with revision B's vector
       memory is not signed off
     - none
   * - the whole run
     - clean-g ran make at two commits, and runs killed for memory, or
       failing on a crossing entry that the new layout changed, were
       started again by hand; release 1.0 is not marked
     - clean-g

``make handoff`` wrote the views of every level of both revisions in
clean-g.
