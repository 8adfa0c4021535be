KOKANEE-VPU design review
=========================

The plan of KOKANEE-VPU was reviewed before any design work, against the
requirements alone. Each finding was shown with a concrete failing case,
and the plan was fixed before the RTL was written. A serious finding would
have broken function, a target or the floorplan. A minor one was a gap or
an unstated rule. The runs named ``+test=NAME`` are runs of the top-level
testbench.

Serious findings
----------------

.. list-table::
   :header-rows: 1

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With R0 macros in the west column, every SRAM's pins faced the
       partition edge. A lane column's 300 signal pins could then be
       reached only over the macros on M5, which has 174 tracks there.
     - serious
     - MY in the west column and R0 in the east, so all pins face the logic
       band. The floorplan check tests the side of the pins.
     - floorplan check (CI), lane global route, vector memory global route
   * - R2
     - The memory unit takes one element per lane per cycle. With the
       memory-heavy kernels first chosen (shares 0.6 to 0.75) the workload
       could not exceed about 6.1 per cycle. 4-entry request queues left
       no slack on a credit loop of 4 to 6 cycles, and each store fence
       idled a thread for about 12 cycles.
     - serious
     - 8-entry request queues, counted store fences (R5), and a workload
       budgeted by unit, with every unit under 60% busy at the target.
       The kernels are coded as a programmer would (matrix multiply, FIR,
       fixed-point, sparse matrix-vector), for a unit bound of about 10
       per cycle.
     - unit shares from the reference model, ``+test=workload`` with
       ``FIGURE elem_ops_per_cycle`` at 6 or more
   * - R3
     - A vfmul.vv v4 granted in cycle c writes at c+6, and a younger
       vmv.v.i v4 granted at c+1 writes at c+5, so v4 ended with the
       product. A load followed by a write to the same register, and a
       delayed read overtaken by a younger write, failed the same way.
     - serious
     - An element issues when all its reads are granted, never overtakes
       an older read of the same element, and writes after every pending
       write to that register element. Per-thread pending-write counts and
       the reservation table decide this.
     - ``+test=hazards``
   * - R4
     - Responses have no ready and request credits return at the bank
       grant. 128 back-to-back loads beside busy FMA and ALU writes filled
       the 8-entry load-return buffer in about 35 cycles, dropped a
       response and hung the thread.
     - serious
     - A load element takes a buffer entry when its request leaves the
       lane and frees it at its bank write. A full buffer stalls the
       memory unit.
     - ``+test=hazards``
   * - R5
     - The top read ``lstat_mem_done`` as a level 3 to 4 cycles old. A
       vse32 right after a vluxei32 of the same range could write a0+4 in
       one lane before another lane's gather had read it.
     - serious
     - One completion pulse per memory instruction from each lane, and a
       per-thread count of memory instructions not yet completed in every
       lane. A store, and any memory instruction after a store, waits for
       the count to be zero.
     - ``+test=memory``
   * - R6
     - With duplicate indices the four lane queues reach a bank in any
       order, so vsoxei32 could leave an earlier element's value where the
       last element's belongs.
     - serious
     - vsoxei32 is not supported and sets the illegal bit. vsuxei32 and
       vloxei32 remain, with the order free.
     - ``+test=isa`` (vsoxei32 dropped), ``+test=memory`` (vsuxei32 with
       duplicate indices)
   * - R7
     - A vclk reset alone with 8 fills outstanding set the credit count
       back to 8 while the L2 still owed 8 credits and responses. Late
       credits took the count to 16, and stale responses matched new tags.
     - serious
     - The L2 end of the channel is reset by ``vrst_n`` as well, and the
       credits available are the configured count less those outstanding.
     - ``+test=vreset``
   * - R8
     - The mesh stages were reset and ``mesh_out_ctrl`` forced to 0, which
       cut packets on a link that is not ours.
     - serious
     - The mesh stage flops have no reset and are scanned. The output
       follows the input by two cycles through any of our resets.
     - mesh check in every run, ``+test=vreset``, ``+test=ringreset``
   * - R9
     - A vector store can take hundreds of cycles to issue under chaining
       and contention, while a drain started over the ring reads the banks
       within a few tens, so the drain could send old data.
     - serious
     - A DMA command of thread t waits until thread t has no memory
       instruction outstanding (widened by the second review, case 1).
     - ``+test=hazards`` (vfmacc, vse32 and an immediate drain)
   * - R10
     - A vmv.x.s accepted before a vclk reset lost its result, so a core
       matching results in order put the next vl in the wrong register,
       and vl fell to 0 unnoticed.
     - serious
     - Every instruction accepted before the reset is dropped with no
       result, vtype becomes vill, and the cores reset their vector state
       with ``vrst_n``.
     - ``+test=vreset``

Minor findings
--------------

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - fix or reason
     - covered by
   * - An application vector length above 2^32-1 does not fit the scalar.
     - minor
     - The core saturates it.
     - ``+test=isa``
   * - A move's result from lane 0 could find its thread's queue full
       while the core held ``out_ready`` low, and stall every thread. The
       result of a move at vl 0, or of a dropped move, was undefined.
     - minor
     - A result-queue entry is reserved at decode, and a move that finds
       its queue full waits in the core port's buffer. A move returns
       element 0 even at vl 0, and 0 when it is dropped.
     - ``+test=isa``, ``+test=limits``
   * - The top and the partitions could leave reset in different cycles,
       and a port could take a transfer during reset.
     - minor
     - Both see the same number of reset stages. Ports refuse transfers
       from the first cycle of the internal reset.
     - ``+test=vreset``, four-state reset simulation
   * - Scanning the reset synchronizers, or a two-phase handshake, would
       break the crossings.
     - minor
     - The reset synchronizers are not scanned, the handshakes are
       four-phase, and the configuration registers are vclk flops.
     - clock-domain crossing check, scan shift simulation
   * - ECO 1's override could be undone by the bank arbiters.
     - minor
     - The bank arbiters use the same thread pointer, and a reserved
       write still wins, so the pointer stays with the starving thread
       until it issues.
     - ``+test=starvation`` on revision B with the starvation probe
       (``make eco1-bench``), and on revision A, where it fails
       (``make eco1-starvation-a``)
   * - Three sources equal modulo 8 meet in one bank.
     - minor
     - The collector takes them over three read cycles.
     - ``+test=hazards``
   * - Some instruction forms were listed wrongly.
     - minor
     - vmul, vmulh*, vmacc and vnmsac are OPMVV and OPMVX, vmin and vmax
       have no .vi form, and vrsub has no .vv form.
     - ``+test=isa``
   * - DMA commands of length 0, above 1,024 beats, or to a busy channel
       were undefined, as was a beat split across two bank cycles.
     - minor
     - Such a command is dropped and sets the channel's sticky error bit. A
       beat may write its two banks in different cycles.
     - ``+test=limits``, ``+test=dma``
   * - The 9-cycle load bound did not say where it starts.
     - minor
     - It counts from the grant, and the schedule keeps one cycle in hand.
     - top timing at placement (lane-to-memory buses in one cycle)
   * - The SRAM clock-to-output and the hold buffers were not counted.
     - minor
     - 240 ps with the derate, and about 1,700 hold buffers per lane and
       3,000 in the vector memory.
     - lane and vector memory timing at SS and FF
   * - The top's own rows had no path from its M6 grid to their followpins.
     - minor
     - M5 straps over the top's rows in the strips and channels.
     - top grid check
   * - A stride that is a multiple of 64 bytes puts every element in one
       bank.
     - minor
     - None needed. The interface states the rate.
     - ``+test=memory``
   * - Holding ``scan_en`` at 0 in the flow would leave shift paths
       untimed.
     - minor
     - The flow leaves ``scan_en`` free, so that gated flops are timed and
       shift paths repaired. The shift constraints hold it at 1.
     - early check of every level (CI)

Second review
-------------

A second review of the plan found six more cases. Cases 1 and 3 to 6 have
directed tests, and each of them failed when it was run on a copy of the
RTL with that fault put back. Case 2 needed the partitions' power written
into the top's sign-off configuration.

.. list-table::
   :header-rows: 1

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Thread 0 has one load in flight, and its vse32 waits in decode
       because a store is broadcast only at a count of zero. The core then
       writes a drain of the same range over the ring. When only broadcast
       instructions were counted, the drain could go out as soon as the
       load completed, ahead of the store and of stores still in the core
       port.
     - serious
     - A DMA command waits until every memory instruction that its core
       port accepted before the DMA_CMD write has been broadcast and has
       completed in every lane, or has been dropped.
     - ``+test=dma`` (``dma_behind_stores``: a load in a busy bank, one
       store in decode and two in the port when the drain is written),
       ``make bench-windows``
   * - 2
     - The top's IR check would understate its drop if it loaded the
       partitions' supply pins with less than their full power. The SRAMs
       alone draw 32 x 1.2 + 8 x 2.0 = 54.4 mW.
     - minor
     - The case held. The sign-off tool loads a hardened block with the
       power in the block's own report, and a top run beside the
       partitions' runs found none and passed at 0.78% with the
       partitions at 0 W. The top's configuration now gives each
       partition's measured power, and the top keeps its 1.0% share,
       which its first grid misses (2.27% with the partitions loaded).
     - top IR check (top-route-e, top-signoff-a)
   * - 3
     - Lane 3 has no element of a vl=1 load B, so B completes in lane 3 at
       once, in the cycle in which the last response of the earlier load
       A arrives there. One pulse for both left the top's count at one and
       hung the thread at its next store.
     - serious
     - Each lane counts completions per thread and sends one pulse per
       cycle until the count is empty.
     - ``+test=hazards`` (``hazards_double_completion``: loads of vl 1 and
       0 stream past a load of vl 64), lane unit bench run ``completion``
       (``make unit``), ``make bench-windows``
   * - 4
     - A node busy with a register handshake could not stall the ring, so
       back-to-back writes that program a DMA channel were lost.
     - serious
     - ``ring_in_ready`` holds flits back in a two-entry buffer and is 0
       while the ring node is in reset.
     - ``+test=ring`` (``ring_back_to_back``: 24 writes at the full ring
       rate, read back and used), the ring reset check in every run
   * - 5
     - The vclk side performs a DMA_CMD write and raises its acknowledge,
       and a vclk reset starts before the ring node has seen it. The
       request is still high at the release, so the write could be
       performed again and start a second drain.
     - serious
     - During the reset the acknowledge follows the synchronized request
       and nothing is performed, so the handshake ends once.
     - ``+test=vreset`` (``vclk_reset_command``: the reset's start swept
       over the handshake), ``make bench-windows``
   * - 6
     - A drain's done bit set when its last write request left would let
       software read L2 lines that did not yet hold the data.
     - serious
     - The L2 answers every write with its tag once the data is visible,
       and done waits for the answer to every write of the drain.
     - ``+test=dma`` (``dma_rules``: answers up to 700 cycles late, in any
       order, and no unanswered write to a checked line at done)
