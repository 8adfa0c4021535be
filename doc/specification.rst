KOKANEE-VPU specification
=========================

KOKANEE-VPU is the vector unit that the four cores of a server cluster
share. Each core sends it RISC-V vector instructions, each with one 64-bit
scalar operand, and gets 64-bit results back. Four lanes hold the register
file and the arithmetic, a 16 KB vector memory with a DMA path to the
cluster L2 serves the vector loads and stores, and the top decodes the
instructions, broadcasts them to the lanes and carries the cluster mesh link
across our outline. It runs on vclk at 900 MHz in ASAP7 and is signed off at
the SS corner (0.63 V, 100 C), with hold also at FF.

What is seen at the ports and in the ring registers is specified in
KOKANEE-VPU interface. This document explains how the design is built, how
it is laid out and how its budgets were derived. Figures marked as
estimates are replaced by measured ones as the flow reaches them.

Levels and instances
--------------------

The design has three levels. The lanes and the vector memory are hardened
partitions placed inside the top.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - SRAMs
   * - top
     - ``kokanee_vpu``
     - 1
     - core ports, decode, broadcast, result queues, DMA control, ring
       node and registers, mesh pass-through
     - none
   * - lane
     - ``vpu_lane``
     - ``u_lane0`` to ``u_lane3``
     - issue table, operand collectors, FP32 FMA, INT32 ALU, address
       generation, register file
     - 8 x ``fakeram7_256x32``
   * - vector memory
     - ``vpu_vmem``
     - ``u_vmem``
     - lane request queues, crossbar and bank arbiters, DMA engine, L2 port
     - 8 x ``fakeram_256x64``

The issue-table depth ``ISSUE_ENTRIES`` in ``vpu_pkg`` is the one sizing
parameter. It is planned at 16, and any value from 8 to 24 is acceptable.
After the first synthesis it is set to the value whose placed lane comes
nearest the planned 23,000 cells. If no value in that range lands within
15%, the planned size in section Size is corrected, and no logic is added
or removed to reach it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - what it clocks
   * - ``vclk``
     - 1.111 ns (900 MHz)
     - every flop and SRAM except the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - the ring node in the top's north strip, asynchronous to vclk

The clock uncertainty is 33 ps for setup and 8 ps for hold in every mode,
and every path carries a 5% on-chip variation derate, early and late. There
are two modes. In ``func`` both clocks run at their own periods and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1, both clocks run at 10 ns
and both resets are held inactive.

The two clock domains meet only between the ring node and the register
block. Each register access crosses as a four-phase handshake through
``vpu_sync`` synchronizers in both directions, and the address and data are
held stable while the request is high, so only the request and the
acknowledge are synchronized. The configuration registers that vclk logic
reads are themselves vclk flops.

Resets
------

``vrst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop ``vpu_reset_sync`` in the
top, whose flops are not scanned. The released vclk reset then passes
through two more register stages before it reaches the top's own logic.
The partitions' ``vrst_n`` pins take it after the first of them, and each
partition registers it once at its pin, so every vclk flop leaves reset in
the same cycle and the reset's fan-out inside a partition has a whole
cycle. Inside the partitions the reset is synchronous, because no ASAP7
scan flop has an asynchronous reset. Only control state is reset (valids,
counters, pointers and state machines). Wide data registers and the SRAMs
are not.

A vclk reset alone drops every instruction that was accepted before it and
returns no result for them. It clears the lanes, the vector memory queues,
the DMA channels, the per-thread state (vtype becomes vill, vl becomes 0)
and the vclk configuration registers. The ring node keeps running. A ring
access that reaches the register block during the reset is acknowledged
without being performed and reads 0. A read performed before the reset keeps
its data until the ring node has taken it, because the reset clears the
read data only while the acknowledge is low, and the data crosses to
ring_clk unsynchronized and is taken only after the synchronized
acknowledge. The register block keeps its request
synchronizer running during the reset, so a handshake that was in progress
when the reset started is completed once and never repeated after the
release. The L2 end of the channel and the cores' vector state are reset by
the same ``vrst_n``, as KOKANEE-VPU integration notes require, so no credit
or response of an earlier request can arrive after the release.

A ring reset alone clears only our ring node, its flit buffers and its side
of the handshake. The vclk registers and all vclk logic are unchanged. The
ring reset is asserted for the whole ring at once, so no node holds half a
packet when it ends.

No port accepts a transfer while the logic behind it is in reset.
``coreN_in_ready`` and ``l2_rsp_ready`` are 0 from the first cycle of the
internal vclk reset, and ``ring_in_ready`` is 0 while the ring node is in
reset. The mesh stages have no reset and are scanned instead, so our resets
never cut the mesh link. The cycle-exact timing of each reset is given in
KOKANEE-VPU interface, section Clocks and resets.

Pipeline
--------

Top
~~~

Each core port has a two-entry skid buffer, so ``coreN_in_ready`` comes
straight from a flop. Each thread has its own decoder with its vl and
vtype. A vset* is answered by the decoder itself. Every other supported
instruction is translated into the broadcast fields of ``vpu_pkg``,
including the element count of each lane and, for unit-stride and strided
accesses, the address of each lane's element 0.

A round-robin arbiter over the four threads sends one decoded instruction
per cycle to all four lanes. It sends only when every lane has an
issue-table credit and the memory ordering rule of section Ordering allows
it. The per-thread result queues return results to the cores in program
order. They are fed by the decoders (vset* answers and the zero of a
dropped move) and by lane 0, which holds element 0 of every register. An
entry is reserved when a result-producing instruction is decoded. One that
finds its thread's queue full waits in the core port's skid buffer, so a
core that holds ``coreN_out_ready`` low stalls only its own thread.

The ring node forwards flits and decodes register accesses on ring_clk.
The DMA control holds the channel registers, checks each command and passes
it to the vector memory once the ordering rule allows. The mesh
pass-through is two register stages on the 288 mesh bits.

Lane
~~~~

A lane handles every fourth element of each instruction. Its pipeline has
five steps.

1. Allocate. A broadcast instruction takes an issue-table entry, which
   holds its next and last local element index.
2. Select and grant. Each of the three units (FMA, ALU and memory) takes an
   operand-collector slot for the next element of the oldest ready entry of
   its unit. Thread priority comes from a registered round-robin pointer.
   Each bank grants one read per cycle among the collector requests unless
   it is written in that cycle, and the grant drives the SRAM address pins
   in the same cycle. This loop is the lane's critical path.
3. Read. The data arrives in the collector slot in the next cycle. A slot
   with all its operands dispatches to its unit.
4. Execute. The FMA has four stages, the ALU two for every operation
   including multiply, and the address generator one.
5. Write. FMA and ALU results, and load returns, are written into the eight
   banks.

FMA and ALU writes are reserved in a per-bank reservation table at the last
read grant of their element, so they never collide with each other, and
each unit dispatches at most one element per cycle. Load returns wait in an
8-entry load-return buffer and take a bank in a cycle with no reserved
write. A load element takes a buffer entry when its request leaves the lane
and frees it at its bank write. A full buffer therefore stalls the memory
unit, and a response, which has no ready, is never dropped.

Element e of register v of thread t sits in lane e mod 4 at local index
i = e div 4, in bank (i + v) mod 8, at row 64t + 2v + (i div 8). Rotating
the bank by the register number spreads an instruction's operands over the
banks. Operands whose register numbers are equal modulo 8 meet in one bank
for the same element, and their collector slot takes two or three cycles
to fill.

Vector memory
~~~~~~~~~~~~~

Each lane has an 8-entry request queue in the vector memory, credited to
the lane. The credit loop is 6 cycles, so eight entries keep one request
per cycle flowing with room for bank conflicts. A bank arbiter per bank
grants one access per cycle among the lane queue heads, the DMA engine and
a pending read-modify-write, and drives the SRAM pins in the same cycle.
The lane queues and the DMA engine are served in round-robin order, so a
waiting request is granted after at most four accesses led by others.

The bank is address bits 5:3, the half of the 64-bit row is bit 2 and the
row is bits 13:6. Requests for both halves of one row merge, so two reads
share one access and two writes make one full-row write. A lone 32-bit
write is a read-modify-write that holds its bank for two cycles, so nothing
else can write the row in between. Only a queue head can be granted, so
responses return to each lane in request order. Stores are answered too.

The DMA engine has four channels, one per thread. A fill sends L2 read
requests and writes each returned 128-bit beat into two banks, in one cycle
or in two. A drain reads two banks per beat and sends L2 write requests
with the data. Every request takes one L2 credit. The credits available are
the configured count (CONFIG.l2_credits) less the requests whose credit has
not come back, so software can lower the count for a shallower L2 queue.
The L2 answers every request, writes included, in any order, and a drain
is done only when every one of its writes has been answered.

With enough credits, an L2 that answers at once and no lane traffic at the
vector memory, a fill of N beats takes at most 1.6 N + 40 cycles from its
first L2 request to its last answer, and a drain at most 2.1 N + 40. The
RTL gives 1.5 N for a fill, because two beats of 128 bits are written into
the bank pairs in three cycles, and 2.0 N for a drain, which reads a bank
pair for each beat and sends it the next cycle.

Load latency
------------

A vector load reaches the lane's write port within 9 cycles of issue when
nothing contends for it. Issue is the grant in cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - 0
     - lane
     - select, with the grant of any index or store-data read
   * - 1
     - lane
     - read data into the collector slot
   * - 2
     - lane
     - address generation into the request flop at the port
   * - 3
     - top wires
     - arrival in the vector memory's request queue
   * - 4
     - vector memory
     - bank grant, SRAM address pins
   * - 5
     - vector memory
     - SRAM data through the response crossbar into the response flop
   * - 6
     - top wires
     - arrival in the lane's load-return buffer
   * - 7
     - lane
     - bank write, address and data at the SRAM pins

The load is in the register file at the end of cycle 7, which leaves one
cycle for a queue wait or a write-port wait. The buses between the lanes
and the vector memory therefore get no extra register stage, and they share
the channels and the top's metal with the mesh link.

Ordering
--------

Within a thread every instruction must behave as if executed in program
order. The lanes enforce this for registers and the top enforces it for
memory.

Register order is kept element by element. An element issues when all its
reads are granted. Element i of an instruction may be granted only after
element i of every older instruction of the thread has issued, so no read
overtakes an older read. It reads a source element only after the producer
has written it, and its own write must land after every pending write to
the same register element, whether a reserved FMA or ALU cycle or an
outstanding load. A per-thread count of pending writes per register,
together with the reservation table, decides this. Dependent instructions
chain element by element.

For memory, each lane sends the top one ``lstat_mem_done`` pulse per memory
instruction once the vector memory has answered all its elements in that
lane. A lane queues its completions per thread, so two completions in one
cycle become two pulses. The top counts, per thread, the memory
instructions broadcast and not yet completed in every lane. A store, and
any memory instruction after a store, is broadcast only when that count is
zero.

Two loads of one thread may reach a word in different lanes, and the lanes'
request queues reach a bank in any order, so the younger one could read the
word before the older one with another thread's store landing between them.
A load is therefore broadcast beside older loads of its thread only when it
is unit-stride and its words lie outside theirs. The top keeps, per thread,
one range of word addresses (bits 13:2) that covers every unit-stride load
broadcast since the thread's count was last zero. A unit-stride load whose
words do not wrap past the top of the vector memory and fall wholly below
or above that range may go at once. Any other load, strided and indexed ones
included, waits for the count to be zero, and while such a load is in flight
every later load of the thread waits too. For example, in the matrix
multiply each row of B lies above the rows loaded before it, so its load
goes at once, while each of the FIR's loads overlaps the one before it and
waits for it.

A DMA command must see every memory instruction of its thread that the
core port accepted before the DMA_CMD write, including one still in the
skid buffer or the decoder. When the write of channel t reaches the
register block, the top notes how many memory instructions of thread t it
has accepted but not yet broadcast or dropped. Those still go out, and
further memory instructions of thread t are then held at the broadcast
until the command has been passed on. The command goes to the vector memory
once the noted instructions have left the decoder and thread t has no
memory instruction outstanding in any lane. A plain count of instructions
would not do here, because loads of one thread may complete out of order in
a lane, so a later short load could stand in for an earlier long one.

Between threads, between the elements of one vsuxei32 and between a DMA
command and later vector accesses, the order is free, as KOKANEE-VPU
interface, section Ordering, states.

Throughput
----------

The target is 6 element operations per cycle over the four lanes on the
four-thread workload, with a peak of 12 (one element per cycle in each of
the FMA, the ALU and the memory unit of every lane). The target is 1.5
element operations per lane per cycle. Each unit handles one element per
cycle, so a unit that does a share s of the element operations is busy for
1.5 s of the cycles at the target, and the workload cannot run faster than
4 / s per cycle for the largest s. We budget the workload by unit. Every
unit must be less than 60% busy at the target in every lane, which leaves
40% for dependences, bank conflicts and store fences.

The workload runs one kernel per thread, with about the same number of
element operations in each thread, and each kernel is coded as a
programmer would write it. The shares below follow from the
instruction mix of each kernel's inner loop and are estimates until the
reference model measures them.

.. list-table::
   :header-rows: 1

   * - thread, kernel
     - as the workload run builds it
     - FMA
     - ALU
     - memory
   * - 0, FP32 matrix multiply, register-blocked
     - C (8 x 64) = A (8 x 14) B (14 x 64), with the rows of C in eight
       registers and the elements of A as scalars: one row of B per eight
       vfmacc.vf (vfmul.vf for the first row), then eight stores of C
     - 0.89
     - 0
     - 0.11
   * - 1, 32-tap FIR
     - 128 outputs from 160 samples in two blocks of 64, vectorized over the
       outputs with the taps as scalars: for each tap one unit-stride load
       of the samples, one element further back per tap, and one vfmacc.vf
       (vfmul.vf for the first tap), then one store per block
     - 0.50
     - 0
     - 0.50
   * - 2, INT32 fixed-point kernel
     - gain, shift, offset and clamp of 19 vectors in place, four at a time:
       the loads, then vmul.vx, vsra.vi by 8, vadd.vx, vmin.vx 32767 and
       vmax.vx -32768 on each vector, then the stores
     - 0
     - 0.71
     - 0.29
   * - 3, CSR sparse matrix-vector multiply
     - y = A x over 64 rows of 4 nonzeros in random columns, vectorized over
       the rows, as six steps with x and y swapped after each: one load and
       vsll.vi of the row offsets, then for each nonzero vluxei32 gathers of
       the value and the column index, vsll.vi of the index, a vluxei32
       gather of x and vfmacc.vv (vfmul.vv for the first), and one store of
       y per step
     - 0.20
     - 0.20
     - 0.60
   * - workload, equal work per thread
     -
     - 0.40
     - 0.23
     - 0.37

At 6 per cycle the FMA is then 59.6% busy, the memory unit 56.1% and the
ALU 34.3%, and the unit bound is about 10.1 per cycle, set by the FMA (10.7
for the memory unit). The FMA's margin under the 60% budget is only 0.4
points, so its measured share is the one to watch. The register banks see
about 4 accesses per lane per cycle of the 8 they can serve.

The reference model counts the element operations of the four kernels as
the bench runs them (``python3 model/kernels.py``):

.. list-table::
   :header-rows: 1

   * - kernel
     - FMA
     - ALU
     - memory
     - element operations
   * - FP32 matrix multiply
     - 0.83
     - 0.00
     - 0.17
     - 8,641
   * - 32-tap FIR
     - 0.49
     - 0.00
     - 0.51
     - 8,385
   * - INT32 fixed-point kernel
     - 0.00
     - 0.71
     - 0.29
     - 8,577
   * - CSR sparse matrix-vector multiply
     - 0.19
     - 0.19
     - 0.62
     - 8,257
   * - all four
     - 0.38
     - 0.23
     - 0.40
     - 33,860

The matrix multiply's memory share is 0.17 rather than 0.11, because its
stores and the short inner dimension that the 16 KB memory allows count
too. With the four kernels at once the memory unit is the busiest, at 59%
of the cycles at the target, and the unit bound is 10.1 element operations
per cycle.

The bench's workload run (``+test=workload``) executes the four programs
at once, as the workload case of ``model/gen_cases.py`` (seed 1) builds
them from the kernels of ``model/kernels.py``. Each program sets vl to 64
with a vsetvli and ends with a load of its last stored vector and a vmv.x.s
of it, so its last result waits for its last store. Before the programs
start, channel t fills thread t's inputs from L2 (224, 40, 304 and 160
beats), all four at once. After thread t has returned its last result,
channel t drains its outputs (128, 32, 304 and 16 beats). The cores offer
an instruction in every cycle and take every result at once,
CONFIG.l2_credits is 8, and the L2 returns each credit 1 to 3 cycles and
each answer 2 to 10 cycles after its request. The run measures the rate
as ``FIGURE elem_ops_per_cycle``, the element operations of the four
programs over the cycles from the first instruction accepted to the last
result. With ``ISSUE_ENTRIES`` at 8 it gives 6.184, and 6.255 at 16
entries (``make bench`` at commit 3902f92).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - wrapper
     - power for IR drop
   * - lane register banks
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8 per lane, 32 in all
     - ``vpu_sram_256x32``
     - 1.2 mW each
   * - vector memory banks
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - ``vpu_sram_256x64``
     - 2.0 mW each

Both macros have only a typical timing view, so they carry a 10% derate.
Their setup and hold are 50 ps and their clock-to-output 218 ps, which is
240 ps with the derate. Every signal pin is on M4 at the macro's west edge
in R0, and the supply pins are M4 stripes across the macro. Each input
needs about 50 ps of hold delay at every corner, roughly five buffers, so
we expect about 1,700 hold buffers per lane and 3,000 in the vector memory
after placement (estimates). Clock gates (``ICGx1_ASAP7_75t_R`` behind
``vpu_clock_gate``) and synchronizers are used only through their wrappers
as well.

Floorplan
---------

The top is a row of five partitions between two strips of top-level rows.
Commands flow north from the core ports on the south edge, through decode
and broadcast in the south strip, into the lanes' south edges. Memory
traffic leaves the lanes' north edges and runs along the north strip to the
vector memory, which has the L2 port above it on the north edge. The mesh
link crosses the row from west to east at mid-height on M6.

::

    north strip (12 um)  ring node, lane buses, L2 pins over the vector memory
   +--------+----+--------+----+---------------+----+--------+----+--------+
   | lane 0 | ch | lane 1 | ch | vector memory | ch | lane 2 | ch | lane 3 |
   |        | s1 |        |    |               |    |        | s2 |        |
   +--------+----+--------+----+---------------+----+--------+----+--------+
    south strip (24 um)  core ports, decode, broadcast, result queues

   ch  12 um channel         s1, s2  mesh register stages 1 and 2

Partition sizes
~~~~~~~~~~~~~~~

A partition's core area is its standard cells (taps included, fill not)
plus its macros, divided by its utilization target. We count an average
cell as 0.11 um2. The partitions are 170 um tall, which is a column of four
42 um macros with 1 um of rows at each end, and their width follows from
the area.

.. list-table::
   :header-rows: 1

   * - level
     - cells x 0.11 um2
     - macros (um2)
     - sum (um2)
     - target
     - core needed (um2)
     - width at 170 um
   * - lane
     - 2,530
     - 2,809
     - 5,339
     - 46%
     - 11,606
     - 68.3 um
   * - vector memory
     - 2,090
     - 5,618
     - 7,708
     - 44%
     - 17,518
     - 103.0 um

Each partition has a column of four macros on its west edge and four on its
east edge, and a logic band between them. Taking the two columns off the
width leaves a band of 51.6 um in the lane and 69.6 um in the vector
memory, which we round up to 52 um and 70 um. The outlines are therefore
68.72 x 170 um for the lane and 103.44 x 170 um for the vector memory,
which gives 45.7% and 43.8% at the planned cell counts (estimates).

The SRAM hold buffers are not in those counts. At 0.073 um2 for a
``BUFx2`` they add 1.1 points to the lane and 1.2 points to the vector
memory, so both outlines are rechecked with the measured cell area after
the first placement. The outlines are frozen at RTL freeze.

Macros are placed MY in the west column and R0 in the east column, against
the core edge, so that their pins face the logic band. The floorplan check
tests the side that the pins face, not the orientation's name. A strip about
4 um wide along each pin face is kept at low placement density for the hold
buffers. Nothing crosses a macro column from east to west, because M1 to M4
are blocked over the macros and the partitions have no M6. In the lane the
broadcast enters at the south, the issue table and collectors sit in the
middle and the address generator and memory interface at the north. In the
vector memory the L2 interface and the lane queues sit at the north of the
band, with the crossbar and the bank arbiters below them.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - height (um)
   * - four lanes
     - 4 x 68.72 = 274.88
     - 170
   * - vector memory
     - 103.44
     - 170
   * - four channels
     - 4 x 12 = 48
     - 170
   * - rows at the west and east ends
     - 2 x 7.34 = 14.68
     - 170
   * - south strip
     - 441
     - 24
   * - north strip
     - 441
     - 12
   * - outline
     - 441
     - 206

The outline is 441 x 206 um (90,846 um2), 2.14 to 1. From west to east the
row holds lane 0, lane 1, the vector memory, lane 2 and lane 3, with a
12 um channel between neighbours. The 7.34 um at each end keeps the lanes'
macro columns off the die edge and gives the mesh pins rows of their own
for their buffers. The lanes' outlines start at x = 7.34,
88.06, 284.22 and 364.94 um, and the vector memory's at 168.78 um. The
partitions' south edges are at y = 24 um.

Outlines after the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The measured cells (section Size) change these outlines. At 170 um the flow
sized the lane's core to 94.6 um and the vector memory's to 116.5 um
(runs lane-place-e and vmem-place-c), and the top's core came out at
548.1 x 207.4 um (run top-place-b), 2.6 to 1. To keep the top about 2:1 the
partition row is now 200 um of core (741 rows). The bank columns stay
168 um tall and centred, so about 16 um of full-width rows lie south and
north of them. Those rows are wide enough for taps, and they hold the
broadcast input logic at the south edge and the memory interface at the
north edge. The utilization target is met on the final database, so the
outline script adds the cell growth measured from synthesis to the clock
tree (4% in the lane, 18% in the vector memory, most of it SRAM hold
buffers) before it sizes the width.

These are the outlines at RTL freeze (section RTL freeze), from the runs
lane-route-f, vmem-route-h and top-route-e.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um2)
   * - lane
     - 82.458 x 200.070
     - 83.538 x 201.150
     - 16,803.7
   * - vector memory
     - 105.408 x 200.070
     - 106.488 x 201.150
     - 21,420.1
   * - top
     - 488.322 x 237.330
     - 489.726 x 238.410
     - 116,755.6

The top's row is then four lanes, the vector memory and four channels of
11.880 to 11.934 um, 488.3 um in all, and the top is 2.05 to 1. Each
partition's origin lies on a 0.432 um grid, the common multiple of the site
width and the M5 and M3 pitches, so that every partition pin is on a track of
the top. The floorplan check holds each partition within 3 points of its
utilization target.

The strips are sized by their wiring, not by their cells. The top's own
11,000 cells need about 1,210 um2, while the south strip alone has
10,584 um2. At the cut between lane 1 and the vector memory about 350 wires
run east-west in the south strip: two threads' decoded instructions on the
way to the central arbiter, the selected instruction on the way to lanes 0
and 1, lane 0's results and the lanes' completions and credits. A 24 um
strip has about 500 M4 and 375 M6 tracks, so it runs at about 40% of its
horizontal capacity before the M6 straps (estimate). The north strip
carries the memory buses of lanes 1 and 2 (93 wires each) and the ring
node. Lanes 0 and 3 reach the vector memory on M6 over lanes 1 and 2, beside
the mesh link.

Channels
~~~~~~~~

The channels are 12 um wide, the largest width allowed. The partitions have
no pins on their west and east edges, so the channels carry no pin access.
Mesh stage 1 sits in the channel between lanes 0 and 1 and stage 2 in the
channel between lanes 2 and 3. With the platform's 2 um row halo on each
side of a partition, 8 um of rows remain, which hold five ``SDFHx1`` scan
flops (1.35 um each) per row. A stage of 288 flops then takes 58 rows, about
16 um of the channel's 170 um height (estimate). The other two channels
hold the top's M5 straps and the vertical wires between the two strips.

Pins
~~~~

Pins are placed by interface and side. A pin on a north or south edge uses
a vertical layer (M3 or M5) and a pin on a west or east edge a horizontal
one (M4 or M6). M1 to M4 are blocked over the macro columns and the
partitions have no M6, so a partition's pins are placed over its logic band
only. Pin spans below assume pins two tracks apart (96 nm on M5, 72 nm on
M3, 128 nm on M6).

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - interface
     - pins
   * - south
     - ``vclk``, ``vrst_n``
     - 2
   * - south
     - broadcast (``bcast_valid``, ``bcast_op[79:0]``, ``bcast_credit``)
     - 102
   * - south
     - status (``lstat_result_*``, ``lstat_mem_done[3:0]``)
     - 39
   * - south
     - spare (``lcfg_spare``, ``lstat_spare``)
     - 8
   * - south
     - scan
     - 17
   * - north
     - memory requests (``mreq_*``)
     - 53
   * - north
     - memory responses (``mrsp_*``)
     - 40

The lane has 261 pins, 168 on the south edge and 93 on the north edge. On
M5 they take 16.1 um and 8.9 um of the 52 um band.

.. list-table:: Vector memory pins
   :header-rows: 1

   * - edge
     - interface
     - pins
   * - north
     - L2 (``l2_req_*``, ``l2_credit``, ``l2_rsp_*``)
     - 309
   * - north
     - four lanes' requests and responses, 93 each
     - 372
   * - south
     - ``vclk``, ``vrst_n``
     - 2
   * - south
     - DMA command and ``dma_done[3:0]``
     - 65
   * - south
     - configuration and status (``vcfg_*``, ``vstat_spare``)
     - 12
   * - south
     - scan
     - 17

The vector memory has 777 pins, 681 on the north edge and 96 on the south
edge. The north edge is the densest in the design. On M5 alone its pins
would take 65.4 um of the 70 um band and leave no room for the M5 straps,
so they are split between M5 (340 pins, 32.6 um) and M3 (341 pins,
24.6 um). The L2 pins sit in the middle of the band, with the pins of lanes
0 and 1 to their west and those of lanes 2 and 3 to their east.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layer
   * - south
     - ``vclk`` and ``vrst_n`` at the centre
     - 2
     - M5
   * - south
     - four core ports of 164 pins, core 0 at the west
     - 656
     - M5
   * - south
     - scan
     - 17
     - M5
   * - north
     - ``ring_clk``, ``ring_rst_n``
     - 2
     - M5
   * - north
     - L2, over the vector memory
     - 309
     - M5
   * - north
     - ring
     - 36
     - M5
   * - west
     - ``mesh_in_data``, ``mesh_in_ctrl`` at mid-height
     - 288
     - M6
   * - east
     - ``mesh_out_data``, ``mesh_out_ctrl`` at mid-height
     - 288
     - M6

The top has 1,598 signal pins. Each core's 164 pins take 15.7 um of its
quarter of the south edge, the L2 pins 29.7 um above the vector memory's
103 um, and each mesh group 36.9 um at mid-height. Supply pins are on M7.

Layers
~~~~~~

The partitions route on M1 to M5, with their supply pins on M5. The top
routes on M1 to M7 and owns M6 and M7 over the partitions.

Clock tree
----------

vclk enters at the centre of the south edge. The top's tree drives the
top's own flops in the strips and channels and the ``vclk`` pin of each
partition, and it allows for each partition's insertion delay as its timing
view gives it, so that the registers on both sides of a partition port are
clocked together. Each partition builds its own tree from its pin. The SRAM
clock pins are on the register tree, not on a tree of their own, because
the select-and-grant loop runs from flops to the SRAM address pins and the
read data leaves the SRAM 240 ps after its clock edge, so any skew between
the two would come out of the critical path.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - skew inside a partition
     - at most 30 ps
   * - registers at partition ports
     - within 30 ps of the mean
   * - slew at register clock pins, typical corner
     - at most 60 ps

Clock gates come from the RTL through ``vpu_clock_gate``, and ``scan_en``
drives the test enable of every one. ring_clk is used only in the north
strip, where it drives the ring node's small tree. In ``shift`` both clocks
run at 10 ns.

Power grid and IR drop
----------------------

The partitions have M1 and M2 followpins and M5 straps, which land on the
SRAMs' M4 supply stripes, and their supply pins are on M5. Each partition's
pins are VSS and VDD in pairs, 0.072 um apart, one pair every 5.4 um and
each pin 0.12 um wide over the partition's full height. The top has M6
straps over the whole die and M7 straps that carry its supply pins. Over
its own rows in the strips and channels it also has M5 straps, which reach
the M2 followpins there.

Static IR drop is at most 2.5% of the supply per rail, and the drops of the
levels add, so the limit is divided between them. A partition's drop
counts from its M5 pins, and the top's from its M7 pins down to the
partitions' M5 pins.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
   * - top
     - 1.0%
     - 7.0 mV
   * - lane
     - 1.5%
     - 10.5 mV
   * - vector memory
     - 1.5%
     - 10.5 mV
   * - top and one partition
     - 2.5%
     - 17.5 mV

The SRAMs are counted at 1.2 mW per ``fakeram7_256x32`` and 2.0 mW per
``fakeram_256x64``, which is 9.6 mW per lane, 16 mW in the vector memory and
54.4 mW in all. The top's IR check must load each partition's supply pins
with that partition's full power, SRAMs included. By default the sign-off
tool loads a hardened block with the power in the block's own sign-off
report, but a top run made beside the partitions' runs found no report and
loaded every partition with 0 W, and its drop then read 0.78%. The top's
configuration therefore gives each partition's measured power as
``macro_mw``: 38.3 mW per lane and 42.5 mW for the vector memory
(lane-signoff-c and vmem-signoff-c, estimates from typical-only SRAM
views), about 196 mW in all.

Top grid
~~~~~~~~

The analysis feeds the grid along the whole length of every M7 pin and
solves at the typical supply of 0.7 V. It sees a partition through its
abstract, so it draws the partition's whole current at the middle of each
of its M5 pins. A pin's drop is therefore the resistance from the M7 strap
above it, down through M6, to the middle of the pin, times the pin's share
of the partition's current. The kit's figures are 0.38 ohm a square on M6
and 0.463 on M5, 8.2 ohm a cut on V6 and 11.8 on V5.

.. list-table::
   :header-rows: 1

   * - partition
     - power
     - current at 0.7 V
     - VDD pins
     - current a pin
   * - lane
     - 38.3 mW
     - 54.7 mA
     - 16
     - 3.42 mA
   * - vector memory
     - 42.5 mW
     - 60.7 mA
     - 20
     - 3.03 mA

The first grid had M7 straps 0.544 um wide every 10.8 um, on a pitch of
their own, and M6 straps 0.288 um wide every 5.4 um. A lane's pins then lay
2.4 to 3.0 um along M6 from the nearest M7 strap of their net, which is 3.1
to 4.0 ohm, and the M6 strap nearest a pin's middle crossed it 0.49 um away,
which adds 1.9 ohm of M5. With 0.74 ohm of V5 that is about 5 ohm, or 17 mV
at 3.42 mA, and the top dropped 2.27% on VDD and 1.60% on VSS at the middle
of lane 1 (top-route-e, top-signoff-b). The drop came almost entirely from
the path sideways along M6 and the stub of M5, not from the straps' number.

So the M7 straps now follow the partitions' pins. Over each partition one
pair lies on each pair of its pins, VSS ending at its pin's east edge and
VDD starting at its pin's west edge, so that V6 stands on V5 with no run of
M6 between them. Two pairs cross each channel, and all of them run the
die's full height through the strips. The M6 straps keep their 5.4 um pitch,
and one pair, VSS below and VDD above, straddles the partitions' middle row,
each strap 0.17 um from the middle of the pins of its net. Both layers use
straps 0.288 um wide, since that is the width at which the kit's via rules
give bar cuts a strap wide. Each bar counts as eight cuts, so a pin takes
two V5 bars (16 cuts) and four V6 bars (32 cuts). A 0.544 um strap would
fall back to single cuts, two to four of them at a pin.

.. list-table::
   :header-rows: 1

   * - path at one lane pin
     - resistance
   * - V6, 32 cuts
     - 0.26 ohm
   * - V5, 16 cuts
     - 0.74 ohm
   * - M5, 0.17 um of a 0.12 um pin
     - 0.66 ohm
   * - in all
     - 1.66 ohm, 5.7 mV at 3.42 mA (0.81%)

The analysis merges the nodes on an M5 shape that lie within 0.24 um of
each other, so it joins the pin's middle to the via and reads only the
first two rows. We
hold the grid to the hand figure of 0.81%, which meets the 1.0% share on
its own. The sign-off check read 0.445% on both rails, 3.12 mV at the
middle of the lanes and 2.76 mV at the vector memory, which puts the sum
along a path at 0.956% (top-grid-a, on the routed top of top-route-e with
this grid). The partitions' real current enters along the pins' whole length
over every M6 strap, which the partitions' own runs cover.

Over the top's own rows two things were added. The regular M5 straps can
fall up to 4.5 um from a channel's row end, and a strong buffer there
dropped 5.5 mV along its rails, so a pair of M5 straps goes 0.4 um in from
each row end that lies more than 2 um from one. And the partitions' grid
keeps a halo of 0.2 um, not 1 um: with 1 um the M5 straps below a
partition's edge pins stopped short of the strip's top row, whose rails
then ran up to 7 um to the next strap.

Over a partition the M7 straps take 0.65 um of every 5.4 um, about as much
as the first grid's 1.22 um of every 10.8 um, and M6 is unchanged, so the
mesh pass-through and the lane-to-memory buses keep their tracks.

Scan
----

Every flop is a scan flop except the first stage of each synchronizer, the
flops of the reset synchronizers and the scan enable's own pipeline. The
flops are swapped to ``SDFHx1`` before placement and stitched by placement
into eight chains per partition.
Every ASAP7 scan flop has only an inverted output, so the scan data is
inverted at each flop of a chain and a chain of odd length inverts as a
whole. The swap keeps each flop's function, and adds an inverter where it
replaces a flop with a true output. In the RTL every partition ties
``scan_out`` to 0, and the chains are stitched later on the database.

The chains are stitched right after global placement, before the scan
enable tree is built. In each partition the scan flops are cut by x into
eight regions of equal count, one a chain. A chain runs up one half of its
region and down the other, through bands four rows tall in a serpentine, so
that both of its ends lie near the scan pins on the south edge. A buffer
from the chain's last flop drives ``scan_out[k]`` in place of the RTL's tie
cell. The stitching traces every chain from ``scan_in[k]`` to
``scan_out[k]`` and stops the flow if a chain is broken or forks, or if a
scan flop is in no chain or in two.

Top chain k runs from ``scan_in[k]`` through the top's own segment, then
through chain k of lane 0, lane 1, the vector memory, lane 2 and lane 3, to
``scan_out[k]``. The top's segments are cut from its vclk flops in the same
way, and the mesh stage flops are among them. The ring_clk flops form a
segment of their own at the end of chain 7, between lane 3 and
``scan_out[7]``, and chain 7 takes that many fewer vclk flops, so the top's
eight segments are of equal length. Shift runs at 100 MHz with ``scan_en``
at 1.

The ring_clk segment sits behind a lockup latch, a ``DLLx1`` clocked by
vclk, which is transparent while vclk is low. A bit that lane 3's last flop
launches at a rising vclk edge passes the latch only after the falling
edge, and the first ring_clk flop takes it at the next rising edge. The
hand-over therefore holds with up to half a period of skew between the two
clocks in either direction. A ``DHLx1`` would be open while vclk is high,
so a ring_clk edge later than vclk's would take the new bit one cycle early.

``scan_en`` is pipelined through ``vpu_scan_enable``. The top registers it
once at its pin and sends that stage to the scan enable pins of the five
partitions, and each partition registers it again for its own clock gates
and scan flops. A second stage at the top feeds the top's own. Every scan
flop and clock gate therefore sees ``scan_en`` exactly two vclk cycles after
the top's pin. Without the pipeline the enable had to reach every load on
the die within the 611 ps left after its 500 ps outside, and at placement it
missed that by 230 ps. The pipeline flops have no reset and are plain flops
outside the chains, since a shift through them would change the enable in
the middle of a load.

The tester applies its usual ``scan_en`` waveform two vclk cycles early,
with the clock running. It raises ``scan_en`` two cycles ahead of the first
shift edge and lowers it two cycles ahead of the capture edge, so the last
two shift edges come after the fall at the pin. For a single capture edge
between an unload and the next load, ``scan_en`` is low at the pin for one
cycle, two cycles ahead of that edge.

Our scan shift simulation (``make scan-shift``) checks the chains on each
level's stitched netlist, with cell models read from the Liberty files and
the top on its partitions' netlists. It finds each chain's length and
inversion by sending a single one through chains flushed with zeros. It then
streams random bits through all eight chains with three one-cycle captures,
which the flops must see exactly as many cycles after the pin as the
pipeline is deep, and it fails if a bit comes out wrong or if the chains do
not hold every scan flop of the netlists. ``make test-scan-shift`` cuts
chain 3 of a lane copy and expects the simulation to fail. At placement the
chains are as follows.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain length
     - inverting chains
   * - lane
     - 3,005
     - 375 to 376
     - 5 to 7
   * - vector memory
     - 3,844
     - 480 to 481
     - 0 to 3
   * - top, own flops
     - 3,755 (103 on ring_clk)
     - 469 to 470
     -
   * - top, through the partitions
     - 19,619
     - 2,449 to 2,455
     - every one but 3

Timing budgets
--------------

The RTL is pipelined for about 800 ps of logic between flops at SS, about
30 gate levels. Budgets at the top's ports count from the mean clock
arrival at the registers. Inside is the rest of the period, from which
the 33 ps uncertainty still comes off.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
   * - ``core*``
     - vclk
     - 500 ps (adjacent cores)
     - 611 ps
   * - ``l2_*``
     - vclk
     - 610 ps (across the cluster)
     - 501 ps
   * - ``mesh_*``
     - vclk
     - 445 ps
     - 666 ps
   * - ``ring_in*``, ``ring_out*``
     - ring_clk
     - 4 ns
     - 6 ns
   * - ``scan_*`` in ``func``
     - vclk
     - 500 ps
     - 611 ps
   * - every port in ``shift``
     - 10 ns
     - 4 ns
     - 6 ns

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Every partition port is registered on its own side, so a path between two
partitions is a flop, a top wire and a flop. The period is split 30% inside
the sending partition, 40% for the top wire and the clock offset between
the two partitions, and 30% inside the receiving one.

.. list-table:: Partition port to partition port
   :header-rows: 1

   * - segment
     - share
     - budget
   * - clock pin to output port, sending partition
     - 30%
     - 333 ps
   * - top wire and clock offsets
     - 40%
     - 444 ps
   * - input port to flop, receiving partition
     - 30%
     - 333 ps

Each partition's constraints therefore put 778 ps (70%) outside every port.
A path from a top flop to a partition input gets the top's 778 ps for the
flop and the wire. The vector memory's L2 ports connect straight to the
top's L2 pins, so their 778 ps outside is the top's 610 ps plus 168 ps for
the 12 um wire across the north strip.

.. list-table:: Internal paths
   :header-rows: 1

   * - path
     - budget
   * - lane select-and-grant loop, ending on SRAM address pins
     - closes with at least 50 ps of setup slack at SS, kept for ECO 1
   * - SRAM address, data and enable pins
     - 55 ps setup (50 ps and the 10% derate)
   * - SRAM read paths (lane read, vector memory read, read-modify-write
       merge)
     - start 240 ps after the clock edge
   * - SRAM inputs, hold
     - about 50 ps at every corner
   * - vclk and ring_clk crossings
     - a maximum-delay bound, no hold check

For example, a path from the select flops to an SRAM address pin has
1,111 - 33 - 55 = 1,023 ps from the clock edge, and it must arrive at least
50 ps before that, at 973 ps, clock-to-output included. A path from an SRAM
read has about 1,111 - 33 - 240 = 838 ps before the setup of its flop.

ECO readiness
-------------

Two functional changes are expected after netlist freeze. Each may add at
most 200 cells and move at most 400 in its partition, with partition pins,
clock trees and untouched netlists frozen. New flops join existing clock
leaves and scan chains, and each change is proved equivalent to its RTL and
signed off at the same targets.

ECO 1 in the lane gives the next grant to a thread whose ready element
group has lost bank arbitration 8 cycles running. The starvation counters
(4 threads x 3 bits) feed the registered thread-priority pointer, so the
override changes only the pointer's next state and adds nothing to the
select-to-SRAM path. The bank read arbiters use the same pointer, and a
reserved write on the starving thread's bank still wins, so the override
holds until that thread is granted. The select logic is placed at under 60%
local density so that about 100 gates and 12 flops fit beside it, and its
clock leaves keep room for 12 more sinks. The 50 ps of slack on the
select-and-grant loop is kept for this change.

Revision A's order at the lane banks (KOKANEE-VPU interface, section Lane
register banks) lets a read wait at most three cycles for the reads of
other threads, but it does not bound the waits for writes. When a thread's
own first cycles meet a write in the bank it needs, or an FMA write
reserved in the destination bank of its ALU group, the pointer turns on
and the thread waits for as long as the other threads keep its banks busy.
With revision A the starvation case below loses 11 cycles running in every
lane.

The rule of revision B is as follows. A thread has a ready element group in
a cycle when one of the three units holds an element group of that thread,
freshly picked or held in its collector slot. The thread loses the cycle
when it has a ready group, none of its groups issues in that cycle and
another thread comes first. Each thread has a count of lost cycles.

* A lost cycle adds one to the count, up to 7.
* A cycle in which the thread comes first and issues nothing leaves the
  count as it is, because only a write or the thread's own units can hold
  it then. A count of 7 also stays at 7 in a lost cycle.
* A cycle in which one of the thread's groups issues, or in which it has no
  ready group, clears the count.

The pointer's next state is the next thread in turn, except that a thread
whose count is 7 takes it. That thread comes first in the next cycle and
keeps the pointer while its count stays at 7, that is until one of its
groups issues or it has none left. A thread whose count reaches 7 with its seventh lost cycle
can lose one more, in the cycle in which the count reads 7, and comes first
after that, so no thread loses more than 8 cycles running. Once its count
has cleared, the pointer moves on from that thread to the next. The picks
of the units and the bank arbiters rank threads from the same pointer, so
the starving thread also gets its next groups picked first.

When two or more counts are 7 in the same cycle, the lowest-numbered of
those threads takes the pointer. The others keep their counts at 7 and take
the pointer in turn, lowest number first, as the counts before them clear.
They can therefore lose more than 8 cycles running, by as many cycles as
the threads before them hold the pointer. The reference model states the
same rule (``lane_pointer_step``, with revision A's order as
``lane_bank_winner``) and its unit tests cover both cases.

The counts are registers, and the pointer's next state is taken from them
and from the pointer alone, so the change adds no logic between a selected
element and the bank address pins. The counts' own next state uses the
cycle's issue result, which ends at registers already.

The change is the patch ``eco/eco1_lane_starvation.patch`` on
``vpu_lane_issue.sv``. ``make eco1-rtl`` applies it to a copy of ``rtl/``
in ``build/eco1``, and the frozen RTL stays as it is. The added logic
alone maps to 88 cells and 12 flops with the flow's libraries and mapping
script. Synthesis of the whole lane by the flow (``make eco1-synth``) gives
3,053 flops against 3,041 and 40,622 cells against revision A's 40,395.
The rest of that difference of 227 comes from mapping, which moves the
counts of whole modules by tens of cells. The FMA, which did not change,
came out 49 cells larger. The 200-cell limit is for the change to the
routed database, which adds only the new logic.

``make eco1-bench`` runs the ten bench runs and ``+test=starvation`` on
revision B with a probe (``tb/eco/vpu_tb_starvation.sv``) bound into every
lane. The probe counts each thread's lost cycles as above and fails a run in
which a thread loses more than 8 cycles running. In the starvation case
threads 0 to 2 send FMA multiply-adds whose sources are in bank 1 and whose
destinations, read and written, are in bank 4, and thread 3 sends ALU
multiply-adds with its sources in bank 1 and its destinations in bank 4.
The run fails unless every lane reaches 8 lost cycles at least once. On
revision B every lane reaches 8 three times and never 9, and the workload
gives 6.183 element operations per cycle, against 6.184 on revision A
(``make bench`` at commit 3902f92). ``make eco1-starvation-a``
runs the same case on revision A and passes only when the probe fails it.

ECO 2 in the vector memory stops drains while fewer than two L2 credits
remain and a fill waits, and adds a sticky credit-stall bit to the ring
status. The L2 credit counter and the fill-waiting state exist before the
change. ``vstat_spare[3:0]`` already reaches STATUS bits 11:8 and
``vcfg_spare[3:0]`` already comes from CONFIG bits 7:4, so the bit and its
clear need no new pins. ``lcfg_spare`` and ``lstat_spare`` give the lane
the same room. The structure check lists every spare port with its reason.

Revision B makes ECO 2 as a patch on a copy of the frozen RTL, and the
interface document (KOKANEE-VPU interface, sections L2 port and Register
map) gives its behaviour. A drain is held in any cycle in which its beat is
ready, a fill waits and fewer than two credits remain, and the fill's
request takes the port instead. The bit is STATUS bit 8 (``vstat_spare[0]``)
and its clear CONFIG bit 4 (``vcfg_spare[0]``). A held drain sets the bit
even in a cycle of the clear, the clear empties it at every edge while it is
1, and the vclk reset clears it. The bit reuses the flop that returned
``vcfg_spare[0]``, so the change adds no flop, and ``vstat_spare[3:1]``
still return ``vcfg_spare[3:1]``. The bench's credit run, which holds both cases (the credit reserve and the
bit over the ring), and the vector memory's unit bench test it, and each
fails on revision A.
Synthesis by the flow gives 3,846 flops in both revisions and 20,899 cells
in revision A against 20,541 in B. The added logic maps to about 20 cells on
its own, and the rest of the difference comes from mapping, which also moves
the counts of modules that did not change.

Size
----

The plan sized the design at 53,000 unique and 122,000 placed cells. The
first synthesis of each level came out well above that, so the sizing
parameter was set first and the planned size corrected afterwards. Counts
are Yosys's after synthesis and OpenROAD's after placement (scan flops,
repair and hold buffers included, taps and fill excluded).

``ISSUE_ENTRIES`` sets the lane's size. At 16 entries the lane synthesized
to 52,924 cells, of which the issue table took 24,699, and at 8 entries to
39,858, with the issue table at 11,911. The FMA and the ALU alone are about
14,000 cells, so no value from 8 to 24 brings the lane within 15% of the
planned 23,000. We chose 8, the value that comes nearest. The workload run
gives 6.184 element operations per cycle at 8 entries and 6.255 at 16, so
the smaller table costs 0.07 and still meets the target.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells per instance
     - synthesized
     - placed
     - run
     - SRAMs
   * - top, own cells
     - 1
     - 11,000
     - 16,437
     - 26,071
     - top-place-a (lanes at 16 entries)
     - 0
   * - lane
     - 4
     - 23,000
     - 39,858
     - 37,188
     - lane-place-e
     - 8 each
   * - vector memory
     - 1
     - 19,000
     - 20,899
     - 23,580
     - vmem-place-c
     - 8
   * - unique
     -
     - 53,000
     - 77,194
     - 86,839
     -
     -
   * - placed in all
     -
     - 122,000
     -
     - 198,403
     -
     - 40

The corrected plan is therefore about 87,000 unique and 198,000 placed
cells, with a lane of about 37,000. The lane is 62% over the plan's
estimate because the one-cycle select-and-grant loop needs pairwise
progress comparators between all entries and a registered pick per unit,
and because the FP32 FMA and the ALU with its 33-bit multiplier take about
7,000 cells each without full-adder cells. The top's own logic is larger
than planned mainly through its 4,453 buffers and inverters at synthesis,
most on the inverted outputs of the flops, and the scan-enable and mesh
repair buffers added in placement. The synthesized counts stay under the
specification's ceilings (46,000 per lane, 38,000 for the vector memory and
22,000 for the top), and the placed lane stays under its ceiling of 46,000.
The partition outlines follow from these counts, and the partition row is
rechecked against the top's 2:1 outline in the floorplan section.

Routed, the vector memory has 27,733 cells (vmem-route-k), against 23,580
placed: the repair after the tree adds about 4,700 hold buffers, most of
them on its registered inputs, whose registers sit up to 35 ps after the
mean clock arrival at FF. The lane has 37,548 routed cells
(lane-signoff-f).

No level may use SLVT cells for more than 32% of its cells. After
placement the lane had 27.6% (lane-place-e) and the vector memory 19.4%
(vmem-place-c).

Verification
------------

The reference model is an instruction-level model of the four threads, the
vector memory, the DMA channels, the L2 and the ring registers. It is
written from this specification and KOKANEE-VPU interface ahead of the RTL,
and it produces the expected results of every test case and the unit
shares of the workload kernels.

The self-checking top-level testbench drives all four core ports with
random stalls, an L2 model with credits that answers in any order, a ring
controller and the mesh. It checks the mesh output against the input two
cycles earlier in every cycle of every run. The lanes and the vector memory
are tested where they stand, inside the top. Each run is one plusargs
entry.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=isa``
     - every instruction class against the model, results of vset* and
       moves, illegal and vill cases
   * - ``+test=memory``
     - unit-stride, strided (negative and 64-byte-multiple strides) and
       indexed accesses, loads and stores in place, and the round-robin
       wait and the row merge at every bank
   * - ``+test=hazards``
     - register ordering, load returns against busy write ports,
       completions of short and long loads, two completions of one thread
       in one lane cycle, drains after vector stores,
       and read-after-write streams whose producer and consumer take many
       pairs of issue-table entries
   * - ``+test=workload``
     - the four kernels at once, ``FIGURE elem_ops_per_cycle``, activity
       for power
   * - ``+test=dma``
     - fills and drains of 1 to 1,024 beats, dropped commands, error, busy
       and done bits, all four channels at once on 15 L2 credits, drains
       started while their thread streams loads, a drain after decode drops
       an illegal memory instruction in the cycle in which the thread's load
       is broadcast, a fill started while an older load of its thread waits
       at the broadcast and decode drops younger illegal memory
       instructions, a drain written while its thread has a load in flight,
       a store waiting in decode and two more in the core port, and the
       rate of a lone fill and drain
   * - ``+test=vreset``
     - a vclk reset alone in mid-traffic, and an access in the first cycle
       after it ends, and a reset whose start is swept over a DMA_CMD
       handshake, with no drain after the release
   * - ``+test=ringreset``
     - a ring reset alone in mid-traffic, and an access in the first cycle
       after it ends
   * - ``+test=ring``
     - the register map, hop forwarding, back-pressure, and every DMA
       register written back to back at the full ring rate, with the stalls
       it must cause, read back and used
   * - ``+test=limits``
     - full result queues, L2 credits at 1 and 15, four threads sharing the
       ALUs fairly, a move that reads an FMA result while the FMA is
       still writing it, and the order at the lane banks for every pair of
       threads
   * - ``+test=random``
     - random instruction streams on four threads against the model

The L2 model answers a request after a delay that each case sets, up to 700
cycles, in any order, and makes a write visible only when it answers it. At
each DMA done that a case checks, it compares the drained lines and fails if
any of them still has an unanswered write.

Three directed cases must reach a narrow window, which the ports alone
don't show. ``make bench-windows`` builds the same bench with counters
inside the top and fails if a run misses its window: a drain written while
a store waits in decode behind a load in flight (``+test=dma``), a vclk
reset that starts after the register block performed a DMA_CMD write and
before the ring node saw its acknowledge (``+test=vreset``), and two memory
completions of one thread in one cycle of lane 3 (``+test=hazards``).
``make unit`` also runs a bench of the lane alone, whose completion run
needs such double completions, and a bench of the vector memory alone.

Some cases also hold the design to a time, measured at its ports, and fail
when it takes longer. The fill and drain rates count from the first L2
request to the last L2 answer, with 15 credits and an L2 that answers at
once. The chaining cases place the FMA and the move in six pairs of
issue-table entries and compare each with the same move on a register that
no instruction writes.

The bank cases come in threes, one set for each bank, and each case is held
against the one before it. All three first load the same tables of indexed
offsets. In the first two, four indexed stores each let three lanes write
48 different rows of the bank, a read-modify-write each, while the fourth
lane writes one word there and the rest into a bank of its own. That word
comes last in the first case and first in the second. Round robin grants it
within eight cycles, so the lane finishes long before the loaded bank, and
both cases take the same time. The third case adds three indexed stores in
which the four lanes write the two halves of rows in pairs, one pair to a
bank, in each of the three pairings of the lanes. The model gives each
store's cycles at its busiest bank (16 with the merge, 64 without), and each
store may add those and 20 cycles of turnaround to the window.

The lane bank cases come in pairs, one for each ordered pair of threads,
and each is held against the reference before it. One thread sends 180
products with one element per lane, and the other 40 indexed loads with two
elements per lane, so an operand register v sits in bank v mod 8. The
products read v8 and v16, two reads of bank 0 each, and neither stream
writes bank 0. In the second case the loads take their offsets from v24,
one more read of bank 0 each, and in the reference from v28, in banks 4 and
5. The broadcast sends a thread's indexed loads one at a time, and with two
elements per lane each load takes 17 to 20 cycles, so its reads fall in
cycles that the products ask for too. A bank grants one read per cycle, to
the thread that comes first from the pointer, so a load's read costs the
products at most one cycle in a lane. The bound is therefore 12 cycles plus
one per load. A bank that granted neither of two reads that met there, as
when both the FMA and the memory unit were taken to come before the other,
would add a cycle to almost every meeting.

The grant cases hold reads that meet nothing. Thread 0 sends 120 products
with one element per lane that read bank b, and thread 3 sends 240 sums
that read bank b + 4 and keep the ALU busy. Neither stream reads or writes
the other's bank, so every product read is granted at once and the window
is the same for every bank. Each case is held against the one before it,
bank 0 first. A grant that also gave way to a unit asking for another bank
would lengthen the window at that bank alone.

The pointer cases of revision B first let thread f and thread f + 2 lose
cycles at bank 1. Thread f then floods the ALU with 64 element groups per
lane, while thread f + 3, which comes last when the pointer is at thread f,
sends three short instructions. The pointer turns again once a starving
thread has been granted, so thread f + 3 comes first in every fourth cycle
and each of its element groups waits at most six cycles for the flood. With
two ring_clk periods for the post and the mark, the bound is 36 cycles over
a reference without the flood.

.. list-table::
   :header-rows: 1

   * - check
     - cases
     - bound
     - RTL
   * - fill rate
     - ``dma_rate_16``, ``dma_rate_256``, ``dma_rate_1024``
     - 1.6 cycles per beat and 40 cycles
     - 1.5 cycles per beat at every length
   * - drain rate
     - the same
     - 2.1 cycles per beat and 40 cycles
     - 2.0 cycles per beat at every length
   * - element chaining
     - ``limits_chained_*`` against ``limits_reference_*``
     - 14 cycles more than the reference
     - 1 to 7 cycles more
   * - fairness
     - ``limits_fairness``
     - last results of the four threads within 10% of the window
     - within 3 of 3,051 cycles
   * - bank round robin
     - ``memory_bank*_wait_first`` against ``memory_bank*_wait_last``
     - 2 cycles per store more, 8 in all
     - the same time at every bank
   * - row merge
     - ``memory_bank*_merge`` against ``memory_bank*_wait_first``
     - 36 cycles per store more, 108 in all
     - 90 cycles more at every bank
   * - lane bank order
     - ``limits_order_*_bank`` against ``limits_order_*_free``
     - 12 cycles and one per load more, 52 in all
     - 0 to 39 cycles more
   * - lane bank grant
     - ``limits_grant_bank1`` to ``limits_grant_bank7``, each against the one before
     - 12 cycles more
     - the same window, 508 cycles, at every bank
   * - pointer after lost cycles (revision B)
     - ``starvation_pointer_*_flood`` against ``starvation_pointer_*_reference``
     - 36 cycles more
     - 0 to 12 cycles more

Each level is signed off with ``signoff`` on its own configuration: the
bench on RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at SS and FF with extracted parasitics, the
layout, the power grid and IR drop, DRC and LVS. Our own scripts cover the
rest.

* A scan shift simulation through every chain.
* A four-state simulation in Icarus, in which no control output is unknown
  after reset.
* Flat timing across the three levels in sta.
* The floorplan check, which holds the placed design and the flow's
  settings to this specification (utilization, keep-outs, pin sides, macro
  pin faces, routing layers, channel widths and chains).
* The SLVT share, clock skew and insertion delay of each level.

CI runs the lock, design and bench checks on every change, with mutants
once the bench passes and coverage from RTL freeze on. It also runs the
flow through global placement of the lane, the early checks of every level
and the floorplan check. ``make signoff`` rebuilds every level from a clean
checkout and runs everything.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The last changes
before it each came from a report or a review. Each partition registers
``vrst_n`` at its pin, because the lane's and the vector memory's worst
setup paths began at that pin (lane-signoff-a). The broadcast's stride field
was cut to the 12 bits that the lane reads, because bits 80 to 99 of
``bcast_op`` were unread inputs of the lane. The second review's six cases
needed tests but no RTL change (section Verification and the design review).
Any later RTL change needs a reason from a report, a review or a failing
test, and is made as an ECO on the frozen design.

Each level's outline is the one that its utilization target gives, as listed
in section Outlines after the first placement: the lane 83.538 x 201.150 um
(16,803.7 um2), the vector memory 106.488 x 201.150 um (21,420.1 um2) and the
top 489.726 x 238.410 um (116,755.6 um2). The lane's configuration holds
its core width at 82.458 um (``PARTITION_WIDTH``), so that a new synthesis of
the lane keeps its outline.

Estimates
---------

These figures are estimates and are replaced by measured values as the
flow reaches them:

* The cell counts of section Size, and with them the partition outlines,
  their utilizations and the top's outline.
* The hold-buffer counts and the utilization they add.
* The unit shares of the workload kernels and the unit bound.
* The wiring loads of the strips and the rows of the mesh stages.
* The SRAM timing and power, which rest on typical-only views and a fixed
  power per macro.
