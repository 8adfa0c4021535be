KOKANEE-VPU interface
=====================

This is what can be seen at the ports of ``kokanee_vpu`` and of its two
hardened partitions, ``vpu_lane`` and ``vpu_vmem``, and in the registers
reached over the configuration ring. A testbench can be written from it
alone. Every transfer is on the rising edge of its clock. Every port of a
partition is registered on its own side.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``vclk``
     - in
     - 900 MHz (1.111 ns) core clock, 100 MHz in the ``shift`` mode
   * - ``vrst_n``
     - in
     - vclk reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``ring_clk``
     - in
     - 100 MHz ring clock, asynchronous to vclk
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously, released through a
       two-flop synchronizer

The released vclk reset passes through two more register stages before it
reaches the top's logic and each partition's ``vrst_n``, so every vclk flop
leaves reset in the same cycle. Inside a partition ``vrst_n`` is a
synchronous reset. We call the output of the last stage the internal vclk
reset. It is asserted at the second vclk edge after ``vrst_n`` falls and
released at the fourth vclk edge after ``vrst_n`` rises.

A vclk reset alone does the following.

* Every instruction accepted before it is dropped, and no result is
  returned for it. Results that were waiting in a result queue are dropped
  too.
* The lanes, the vector memory queues and the DMA channels are cleared.
  The contents of the register file SRAMs and of the vector memory SRAMs
  are not cleared.
* Each thread's vtype becomes vill and its vl 0, so a vector instruction
  other than vset* is dropped and sets the thread's illegal bit until the
  thread runs a vset*.
* The vclk registers of the ring map return to their reset values. A ring
  access to a vclk register while the internal vclk reset is asserted reads
  0 and drops its write, and the ring keeps working.
* ``coreN_in_ready`` and ``l2_rsp_ready`` are 0 in every cycle in which the
  internal vclk reset is asserted, and no ``l2_req_valid`` or
  ``coreN_out_valid`` is driven. ``coreN_in_ready`` is 1 from the first
  cycle after the internal vclk reset.
* A four-phase ring handshake that is in progress when the reset starts is
  completed once and is never performed after the release, even if its
  request is still high when the reset ends. If the vclk side had not yet
  performed the access, it is dropped and a read returns 0. If it had, the
  access took effect before the reset and a read returns its value, since
  the read data is held while the acknowledge is high, also during the
  reset. A DMA command may have moved some of its beats before the reset
  cleared the channel.
* The mesh pass-through is not reset and keeps its two-cycle delay.

A ring reset alone clears only the ring node of this block: its flit
buffers and its side of the handshake. The vclk registers keep their
values. ``ring_in_ready`` is 0 while the synchronized ring reset is
asserted, and ``ring_out_valid`` is 0.

Core ports
----------

There is one set of ports per core, for N = 0 to 3. Core N runs thread N.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``coreN_in_valid``
     - in
     - an instruction is offered
   * - ``coreN_in_ready``
     - out
     - the instruction is accepted when valid and ready are both 1; driven
       from a flop
   * - ``coreN_in_instr[31:0]``
     - in
     - the 32-bit vector instruction
   * - ``coreN_in_scalar[63:0]``
     - in
     - bits 31:0 carry x[rs1], or the FP32 value of f[rs1]; bits 63:32 carry
       x[rs2] for vsetvl and for strided accesses, and are ignored for every
       other instruction
   * - ``coreN_out_valid``
     - out
     - a result is offered, and valid is held, with ``coreN_out_result``,
       until the result is taken
   * - ``coreN_out_ready``
     - in
     - the result is taken when valid and ready are both 1
   * - ``coreN_out_result[63:0]``
     - out
     - the result

The core saturates an application vector length above 2^32-1 to 2^32-1
before it sends a vset*. The core must not send a vector instruction to
this block whose result it does not expect.

Results
~~~~~~~

A result is returned for every vset* (the new vl, zero-extended), for every
``vmv.x.s`` (element 0 of vs2, sign-extended from 32 to 64 bits) and for
every ``vfmv.f.s`` (element 0 of vs2 in bits 31:0 with bits 63:32 all ones).
Element 0 is returned even when vl is 0. A ``vmv.x.s`` or ``vfmv.f.s`` that
is dropped (illegal, or under vill) returns 0. No other instruction returns
a result. Results of a thread come back in program order. A result-queue
entry is reserved when such an instruction is decoded. One that finds its
thread's queue full waits in the core port's buffer, so holding
``coreN_out_ready`` low stalls only thread N.

Instructions
~~~~~~~~~~~~

SEW is 32 and LMUL 1, so VLMAX is 64. The supported instructions are the
unmasked (vm = 1) forms below. Operand names follow the RISC-V vector
specification, version 1.0.

.. list-table::
   :header-rows: 1

   * - group
     - instructions
     - forms
   * - configuration
     - vsetvli, vsetivli, vsetvl
     -
   * - integer
     - vadd, vand, vor, vxor, vsll, vsrl, vsra
     - .vv .vx .vi
   * - integer
     - vsub, vmin, vminu, vmax, vmaxu
     - .vv .vx
   * - integer
     - vrsub
     - .vx .vi
   * - integer
     - vmul, vmulh, vmulhu, vmulhsu, vmacc, vnmsac
     - .vv .vx
   * - integer
     - vmv.v.v, vmv.v.x, vmv.v.i
     -
   * - FP32
     - vfadd, vfsub, vfmul, vfmacc, vfnmacc, vfmsac, vfnmsac, vfmin, vfmax,
       vfsgnj, vfsgnjn, vfsgnjx
     - .vv .vf
   * - FP32
     - vfrsub
     - .vf
   * - FP32
     - vfmv.v.f
     -
   * - move to core
     - vmv.x.s, vfmv.f.s
     -
   * - memory
     - vle32.v, vse32.v, vlse32.v, vsse32.v, vluxei32.v, vloxei32.v,
       vsuxei32.v
     -

A vtype with SEW other than 32, LMUL other than 1 or any reserved bit set
makes vill, and the vset* then gives vl 0. vta and vma are accepted and
have no effect, because masks are not supported and no tail is written.
A vset* with an application vector length (AVL) sets vl to the smaller of
AVL and VLMAX. vsetvli and vsetvl with rs1 = x0 and rd not x0 set vl to
VLMAX. With rs1 =
x0 and rd = x0 they keep vl, and vl is then reported as the result.

Every other encoding, vsoxei32.v (ordered indexed store) included, masked
forms, segment and whole-register accesses, fault-only-first loads and
element widths other than 32, is dropped and sets the thread's sticky
illegal bit. So does every vector instruction other than vset* while the
thread's vtype is vill.

A dropped ``vmv.x.s`` or ``vfmv.f.s`` encoding, a masked one included,
returns 0. Other dropped encodings return nothing, so a core must not send
an instruction that writes a scalar register other than vset*, vmv.x.s and
vfmv.f.s (vcpop.m or vfirst.m, for example).

FP32 arithmetic rounds to nearest even, keeps subnormal inputs and results,
and raises no flags. Every NaN result other than from the sign-injection
instructions and vfmv.v.f is the canonical NaN (0x7FC00000). vfmin and
vfmax return the other operand when one is a NaN, and treat -0 as less than
+0. vfmacc and its relatives round once.

Elements at or above vl are not written (tail undisturbed). vl 0 writes
nothing.

Register file
~~~~~~~~~~~~~

Each thread has 32 vector registers of 64 elements. Element e of register v
of thread t is held in lane e mod 4 at local index i = e div 4, in bank
(i + v) mod 8, at row 64t + 2v + (i div 8). Register contents are not
cleared by any reset.

Lane register banks
~~~~~~~~~~~~~~~~~~~

Each of a lane's eight register banks takes one access per cycle. Writes
come first: FMA and ALU results, whose bank cycle is reserved at the last
read grant of their element, and load returns, which take a bank only in a
cycle that no FMA or ALU write has reserved. A bank that is written in a
cycle grants no read in it.

The reads come from the memory unit, the FMA and the ALU. Each unit holds
the lane's element of one element group at a time and asks for the banks
of the operands that it still needs. Among the reads that meet at a bank,
the read of the thread that comes first in the thread order wins. The order
starts at a pointer that moves on by one thread every cycle (0, 1, 2, 3, 0,
...), and thread 0 comes first in the first cycle after the internal vclk
reset. Between two units of one thread the memory unit comes first, then
the FMA, then the ALU. Operands a, b and c of one unit that are in one bank
are read in that order, one per cycle. A unit keeps the operands that it
has been granted and asks again for the rest in the next cycle, and its
element group issues in the cycle in which its last read is granted. An
ALU group also gives way for one cycle to an FMA write that was reserved
two cycles earlier in its destination bank. Each unit takes its next
element group from the thread that comes first in the next cycle's order
among those that have one ready, and from that thread the oldest.

An element group whose thread comes first is therefore granted every read
whose bank is not written, so no read waits more than three cycles for the
reads of other threads. For example, when thread 1's FMA and thread 2's
memory unit both ask for one bank, the FMA wins while the pointer is at
thread 3, 0 or 1, and the memory unit while it is at thread 2. A read can
wait longer only for writes and for its own thread's units.

The order decides only which group waits. Results do not depend on it,
because the register order within a thread is kept element by element. In
revision B (ECO 1) a thread that has lost 8 cycles running also takes the
pointer, as KOKANEE-VPU specification, section ECO readiness, states.

Vector memory addressing
~~~~~~~~~~~~~~~~~~~~~~~~

Vector loads and stores address the 16 KB vector memory with byte address
bits 13:2. Bits 31:14 and 1:0 of the computed address are ignored, so
addresses wrap within 16 KB. For element e the address is:

* unit stride: rs1 + 4e
* strided: rs1 + e * rs2 (rs2 from ``scalar[63:32]``, as a signed 32-bit
  stride, modulo 2^32)
* indexed: rs1 + vs2[e], the index being an unsigned 32-bit byte offset

Ordering
~~~~~~~~

Within a thread every instruction behaves as if executed in program order,
with the following exceptions.

* Between the elements of one store instruction the order of writes to one
  address is free (an unordered indexed store with repeated indices, or a
  strided store with stride 0). vloxei32 behaves as vluxei32.
* Between threads the order of accesses to one address is free, but a
  store of another thread never falls between two loads of one thread in
  that thread's order: when an older load reads the new value, every
  younger load of the thread to that address reads it too.
* A DMA command of thread t is performed after every memory instruction
  that core t's port accepted before the ring write that started the
  command has completed. This includes instructions that are still in the
  port's buffer or in decode when the write is performed. "Before" means
  in an earlier vclk cycle than the one in which the register block
  performs the write. A vector access of thread t accepted after that
  write, and every access of another thread, is unordered with the DMA
  command. Software separates them with the DMA done bits.

Vector memory banks
~~~~~~~~~~~~~~~~~~~

The vector memory bank is address bits 5:3, the half of its 64-bit row is
bit 2 and the row is bits 13:6. Each bank takes one access per cycle. The
requests that meet at a bank are the heads of the four lane request queues
and the DMA engine, and the bank grants them in round-robin order. After an
access led by one requester, the requesters after it in the order lane 0,
lane 1, lane 2, lane 3, DMA engine come first, wrapping around to lane 0.
Lane 0 comes first after reset. A waiting request is therefore granted
after at most four accesses led by other requesters.

When a lane request leads, other lane requests at their queue heads share
its access where they can. Reads of the leader's row share its read. A
write to the other half of the row that a leading write goes to joins it,
and the two make one full-row write. A read never shares an access with a
write, and nothing shares an access that the DMA engine leads. A lane write
that no other write joins is a read-modify-write, which holds the bank for
two cycles. A bank therefore takes a pair of writes to the two halves of
one row in one cycle and a lone write in two.

The arbitration order decides only which request waits. Accesses of
different threads to one address stay unordered, as section Ordering
states.

Throughput notes
~~~~~~~~~~~~~~~~

A unit-stride store from a multiple of 8 bytes pairs lanes 0 and 1, and
lanes 2 and 3, on the halves of its rows, so each element group needs one
cycle at each of two banks. A stride that is a multiple of 64 bytes puts
every element in one bank, in different rows, so such a load runs at one
element per cycle over all four lanes instead of up to four, and such a
store at one element every two cycles.

L2 port
-------

The L2 port is on the vector memory. The request channel is credited and
the response channel is valid/ready.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``l2_req_valid``
     - out
     - a request is sent in this cycle; it is sent only with a credit in hand
   * - ``l2_req_write``
     - out
     - 1 for a write (DMA drain), 0 for a read (DMA fill)
   * - ``l2_req_addr[39:4]``
     - out
     - 16-byte line address
   * - ``l2_req_data[127:0]``
     - out
     - write data, little-endian: byte 0 in bits 7:0, so the element at
       address bits 3:2 = 0 is in bits 31:0
   * - ``l2_req_tag[5:0]``
     - out
     - tag, returned with the response
   * - ``l2_credit``
     - in
     - one credit is returned in every cycle in which it is 1; it can be
       used from the next cycle
   * - ``l2_rsp_valid``
     - in
     - a response is offered
   * - ``l2_rsp_ready``
     - out
     - the response is taken when valid and ready are both 1
   * - ``l2_rsp_data[127:0]``
     - in
     - read data; don't care for a write response
   * - ``l2_rsp_tag[5:0]``
     - in
     - the tag of the request being answered

The L2 answers every request, read or write, with exactly one response that
carries the request's tag. Responses may come in any order. A request's
credit is returned when its place in the L2 request queue is free again,
independently of the response. The block may have as many requests
outstanding as ``CONFIG.l2_credits`` allows, 15 at most, and no two
outstanding requests have the same tag. The L2 answers a write only when
its data is visible to every later read of L2, because a drain's done bit
rests on that answer.

Revision B keeps the last L2 credit for a fill (ECO 2). A drain write
request sent in cycle t needs at least two remaining credits if a fill
waits in cycle t-1, so the drain never takes the last one. The remaining
credits of cycle t are ``CONFIG.l2_credits``, less the requests sent before
cycle t, plus the credits returned in cycle t-3 or earlier. A fill waits in
a cycle if its channel was loaded at the vclk edge that begins the cycle or
at an earlier one, and fewer of its read requests than its length have been
sent up to and including that cycle. A channel is loaded at the third vclk
edge after the one at which the register block performs the DMA_CMD write,
or later while section Ordering holds the command. Commands that are
released in one cycle reach their channels one per cycle, the
lowest-numbered channel first.
The drain that is held keeps its assembled beat and sends it once no fill
waits or two credits remain. For example, with 4 credits, 3 of them in use
and a fill waiting, only the fill's next read can be sent. Revision A lets
the two share every credit in round-robin order.

The L2 must reset its end of the channel while ``vrst_n`` is low, as the
integration notes require. It forgets the responses and credits that it
owes, ignores requests that arrive while ``vrst_n`` is low, and sends no
response or credit until ``vrst_n`` has been high for four vclk edges.

Configuration ring
------------------

The ring runs on ``ring_clk`` and carries 16-bit flits with valid/ready
flow control on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``
     - in
     - a flit is offered
   * - ``ring_in_ready``
     - out
     - the flit is accepted when valid and ready are both 1; 0 while the
       ring node is in reset
   * - ``ring_in_data[15:0]``
     - in
     - the flit
   * - ``ring_out_valid``
     - out
     - a flit is offered to the next node
   * - ``ring_out_ready``
     - in
     - the next node accepts it
   * - ``ring_out_data[15:0]``
     - out
     - the flit

Every packet is two flits, a header and then a payload. The header is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:14
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write
       acknowledge
   * - 13:10
     - hops
     - requests: nodes still to pass; responses: copied from the request (0)
   * - 9:0
     - address
     - register address

The payload is the write data of a write request and the read data of a
read response, and 0 otherwise. A request whose hops field is 0 is for this
node. It is removed from the ring, performed, and answered with a response
of the same address, which is sent on towards the ring controller. A request
with a non-zero hops field is passed on with hops one lower. Responses are
passed on unchanged. Passed-on packets and this node's responses can
interleave, but never within a packet, and each stream keeps its order. Passing on adds one ring_clk cycle per flit. A node
that cannot store a flit holds ``ring_in_ready`` low. Each access to a
register takes a four-phase handshake with the vclk side, about six ring
cycles, during which further flits are held back. Nothing is dropped.

Register map
~~~~~~~~~~~~

All registers are 16 bits wide and sit on vclk. Addresses not listed, and
bits not listed, read 0 and ignore writes. "Reset" is the value after the internal vclk reset.
A W1C bit that is set in the cycle of its write-1-to-clear stays set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ID
     - 15:0
     - RO
     - 0x4B56
     - block identifier
   * - 0x001
     - STATUS
     - 3:0
     - W1C
     - 0
     - illegal: thread t dropped an instruction
   * -
     -
     - 7:4
     - W1C
     - 0
     - DMA error: a command of channel t was dropped (busy channel, or a
       length of 0 or above 1,024 beats)
   * -
     -
     - 11:8
     - RO
     - 0
     - revision A: ``vstat_spare`` of the vector memory, which returns
       CONFIG bits 7:4
   * -
     -
     - 11:9
     - RO
     - 0
     - revision B: ``vstat_spare[3:1]``, which returns CONFIG bits 7:5
   * -
     -
     - 8
     - RO
     - 0
     - revision B: credit stall, sticky; a drain was held for a waiting
       fill (``vstat_spare[0]``)
   * - 0x002
     - DMA_STATUS
     - 3:0
     - W1C
     - 0
     - done: the last command of channel t has completed; cleared also when
       channel t accepts a command
   * -
     -
     - 7:4
     - RO
     - 0
     - busy: channel t holds a command that has not completed
   * - 0x003
     - CONFIG
     - 3:0
     - RW
     - 8
     - l2_credits: the L2 request credits that the block may use
   * -
     -
     - 7:4
     - RW
     - 0
     - ``vcfg_spare`` of the vector memory
   * -
     -
     - 4
     - RW
     - 0
     - revision B: credit-stall clear, which empties STATUS bit 8 while it
       is 1 (``vcfg_spare[0]``)
   * -
     -
     - 11:8
     - RW
     - 0
     - ``lcfg_spare`` of every lane
   * - 0x004
     - LANE_STATUS
     - 15:0
     - RO
     - 0
     - ``lstat_spare`` of lane L in bits 4L+3:4L, which returns CONFIG bits
       11:8 until a later change uses it
   * - 0x010 + 8t
     - DMA_L2_LO
     - 15:0
     - RW
     - 0
     - channel t, L2 address bits 19:4
   * - 0x011 + 8t
     - DMA_L2_MID
     - 15:0
     - RW
     - 0
     - channel t, L2 address bits 35:20
   * - 0x012 + 8t
     - DMA_L2_HI
     - 3:0
     - RW
     - 0
     - channel t, L2 address bits 39:36
   * - 0x013 + 8t
     - DMA_VMEM
     - 9:0
     - RW
     - 0
     - channel t, vector memory address bits 13:4
   * - 0x014 + 8t
     - DMA_BEATS
     - 10:0
     - RW
     - 0
     - channel t, length in 16-byte beats, 1 to 1,024
   * - 0x015 + 8t
     - DMA_CMD
     - 0
     - WO
     -
     - a write starts channel t: 1 drains the vector memory to L2, 0 fills
       it from L2; reads 0

Revision B sets the credit-stall bit in STATUS bit 8 in every vclk cycle
in which a drain is held for a waiting fill: a drain beat is ready to
leave, a fill waits, and fewer than two credits remain (section L2 port).
The bit stays set until software clears it by writing CONFIG bit 4 as 1 and
then as 0. The clear takes effect at the second vclk edge after the one at
which the vclk side performs the write, and acts at every edge while CONFIG
bit 4 is 1. A drain held in the same cycle as the clear wins and sets the
bit, so no stall is lost, and the bit can read 1 while the clear is held
at 1. The internal vclk reset clears the bit, and it reads 0 from the first
cycle after the reset until a drain is held again. A read of STATUS sees
the bit one vclk cycle after it changes. In revision A, STATUS bits 11:8
return CONFIG bits 7:4 through two flops of the vector memory, and CONFIG
bit 4 clears nothing.

A write to DMA_CMD while channel t is busy, or with a length of 0 or above
1,024, is dropped and sets the channel's DMA error bit. Otherwise the
channel becomes busy and its done bit is cleared. Beat k moves the 16 bytes
at vector memory address (vmem + 16k) mod 16384 to or from L2 address l2 +
16k. A fill is done when its last beat has been written to the vector
memory. A drain is done when the L2 has answered every one of its writes, in
whatever order the answers come. The done bit of a drain rises at the third
vclk edge after the one at which its last answer is taken, and that of a
fill at the fifth after its last answer when no lane request waits at its
banks. The busy bit falls at the edge at which the done bit rises. A
DMA_CMD write that the register block performs at that edge still finds the
channel busy, so it is dropped and sets the channel's DMA error bit. A
write to a DMA address or length register while the channel is busy changes
only the next command. The DMA registers of one channel may be written in
any order.

Mesh pass-through
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``mesh_in_data[255:0]``, ``mesh_in_ctrl[31:0]``
     - in
     - cluster mesh link, west side
   * - ``mesh_out_data[255:0]``, ``mesh_out_ctrl[31:0]``
     - out
     - the same bits two vclk cycles later, east side

The two register stages have no reset, so the link is never cut by our
resets. Their flops are scan flops, and their scan enable comes through two
flops of its own that have no reset either. After power-up the link
therefore carries its input of two cycles earlier from the fourth vclk edge
on, once ``scan_en`` has been 0 for the first two.

Scan
----

``scan_en`` selects shift when 1. ``scan_in[k]`` and ``scan_out[k]`` are the
ends of chain k, k = 0 to 7. In the ``func`` mode ``scan_en`` must be 0.

``scan_en`` passes two vclk flops before it reaches the scan flops and clock
gates, so a change at the pin takes effect at the third vclk edge after it.
The tester raises ``scan_en`` at least two vclk cycles before the first shift
edge and lowers it two vclk cycles before the capture edge, so the flops still
shift at the two edges after its fall. Each partition has its
own ``scan_en`` pin with one flop behind it, fed from the top's first stage.
Chain k runs through the top's own flops, then chain k of lane 0, lane 1, the
vector memory, lane 2 and lane 3. Chain 7 ends with the ring_clk flops behind
a lockup latch. A chain may invert, since the scan flops give only QN.

Partition interfaces
--------------------

These are internal to ``kokanee_vpu`` and matter to anyone who replaces or
tests a partition on its own.

Broadcast, top to lane
~~~~~~~~~~~~~~~~~~~~~~

``bcast_valid`` carries one decoded instruction to all four lanes in the same
cycle. Each lane has its own ``bcast_op[79:0]``, because the top counts the
elements of each lane and adjusts the base address for it. The top sends an
instruction only if every lane has an issue-table credit. Each lane starts
with ``ISSUE_ENTRIES`` credits and pulses ``bcast_credit`` for one cycle for
every entry that it frees.

A lane does not know its own number. Its element i (i = 0, 1, ...) is
element 4i + L of the instruction, and the top sends the lane the number of
its elements, ceil((vl - L) / 4) or 0, and for unit-stride and strided
accesses the address of its element 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - thread
     -
   * - 3:2
     - unit
     - 0 ALU, 1 FMA, 2 memory
   * - 8:4
     - func
     - operation code of the unit (``vpu_pkg``)
   * - 13:9
     - vd
     - destination, and store data or accumulator source
   * - 18:14
     - vs1
     -
   * - 23:19
     - vs2
     -
   * - 24
     - rd_vs1
     - operand a comes from vs1; otherwise from scalar bits 31:0
   * - 25
     - rd_vs2
     - operand b (vs2, or the index of an indexed access) is read
   * - 26
     - rd_vd
     - operand c (vd, or store data) is read
   * - 27
     - wr_vd
     - the result is written to vd
   * - 28
     - to_core
     - the result of element 0 goes to ``lstat_result`` instead of vd
   * - 35:29
     - count
     - elements in this lane, 0 to 16
   * - 79:36
     - scalar
     - bits 31:0 operand a, or the base address; bits 43:32 the stride's low 12 bits

ALU operations take a from vs1 or the scalar, b from vs2 and c from vd.
vmv.v.* is ALU_MV (result a). vmv.x.s and vfmv.f.s are sent as ALU_MV with
vs1 set to the instruction's vs2, rd_vs1 and to_core set, wr_vd clear, a
count of 1 for lane 0 and 0 for the others. Immediates arrive sign-extended
in scalar bits 31:0.

Memory operations use func bit 0 for a store and bits 2:1 for the mode (0
unit stride, 1 strided, 2 indexed). Loads write vd, stores read vd as the
data, and indexed accesses read vs2 as the index. For unit-stride and
strided accesses scalar bits 31:0 hold the address of the lane's element 0
(rs1 + L x stride) and bits 43:32 the stride (4 for unit stride), so the
lane's element i is at base + 4i x stride. Only the stride's low 12 bits
are sent, because the offset 4i x stride is taken modulo the 16 KB vector
memory. For indexed accesses bits 31:0
hold rs1 for every lane, and element i is at rs1 + vs2[i].

Lane status, lane to top
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``lstat_result_valid``, ``lstat_result_thread[1:0]``, ``lstat_result_data[31:0]``
     - result of an instruction with to_core, in program order per thread;
       only lane 0 holds element 0, so only lane 0 produces them
   * - ``lstat_mem_done[3:0]``
     - bit t is 1 for exactly one cycle for each memory instruction of
       thread t that has completed in this lane: every element answered by
       the vector memory, or no element in this lane. Two completions of
       one thread are never merged into one cycle.
   * - ``bcast_credit``
     - one cycle per freed issue-table entry
   * - ``lstat_spare[3:0]``, ``lcfg_spare[3:0]``
     - spare status and configuration bits for a later change; until then
       each partition returns its spare configuration bits as its spare
       status through two flops

Memory requests, lane L and vector memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane drives ``mreq_valid``, ``mreq_write``, ``mreq_addr[13:2]``,
``mreq_data[31:0]`` and ``mreq_tag[5:0]``, which reach the vector memory as
``mreqL_*``. A request is sent only with a credit in hand. The lane starts
with 8 credits, and the vector memory pulses ``mreqL_credit`` once for each
request that leaves its queue. The response ``mrspL_valid``,
``mrspL_write``, ``mrspL_data[31:0]`` and ``mrspL_tag[5:0]`` returns to the
lane as ``mrsp_*``, with the request's tag, in request order. A store is
answered too, with ``mrsp_write`` 1. The response has no ready, so the lane
keeps room for every load it has sent. The tag is the lane's own.

DMA commands, top to vector memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dma_cmd_valid`` starts channel ``dma_cmd_thread[1:0]`` with
``dma_cmd_write`` (1 for a drain), ``dma_cmd_l2_addr[39:4]``,
``dma_cmd_vmem_addr[13:4]`` and ``dma_cmd_beats[10:0]``. The top sends a
command only to an idle channel and only with a length of 1 to 1,024.
``dma_done[t]`` is 1 for one cycle when channel t completes.
``vcfg_l2_credits[3:0]`` and ``vcfg_spare[3:0]`` come from CONFIG, and
``vstat_spare[3:0]`` goes to STATUS. In revision B, ``vcfg_spare[0]`` is
the credit-stall clear and ``vstat_spare[0]`` the credit-stall bit, which
follows the cycle of a held drain by one edge and the clear by two. Bits
3:1 still return ``vcfg_spare[3:1]`` two cycles later, and neither
revision has a new pin.
