lane-eco1-b: ECO 1 on revision A's routed lane
==============================================

ECO 1 (``eco/eco1_lane_starvation.patch``) as a physical change on revision
A's routed lane database. Revision B's RTL was synthesized with revision A's
settings in variant ``eco1x``, and the functional ECO stage patched it into
``base/6_final.odb`` as variant ``revb_eco1``. The run stopped at the patched
database (``5_3_fillcell.odb``), with 4 threads:

.. code-block:: text

   make revb-designs REVB_DIR=build/revb_eco1
   make revb-synth-vpu_lane REVB_DIR=build/revb_eco1 REVB_VARIANT=revb_eco1 eco_synth_variant_vpu_lane=eco1x NUM_CORES=4
   make revb-patch-vpu_lane REVB_DIR=build/revb_eco1 REVB_VARIANT=revb_eco1 eco_synth_variant_vpu_lane=eco1x NUM_CORES=4

Cause
-----

With the stage as it was, 64 endpoints changed and the patch copied 2,128
gates and 12 flops and swept 661 cells, more than ten times the 200 cells
that the specification allows. The counters themselves were not the problem. Copying only the cones of the
12 ``lost_cycles`` next states costs 97 gates, close to the 88 that the new
logic maps to on its own (lane-eco1-a), so their taps on ``active``,
``element_thread`` and ``stage1_valid_next`` find nets in A's database.

The cost was the next pick. The override changes ``thread_first_next``, which
in revision A is not a net of its own. It is the pointer register's output,
rotated by wiring, and the next-pick logic reads it for every entry's rank.
In B every gate between the pointer and the ``pick``, ``pick_rank`` and
``slot_rank`` registers carries new values, so each of those 48 cones was
copied back to the pointer (1,383 gates for ``pick`` alone and 1,615 for
``pick_rank``, counted one group at a time). The rewiring step exists for
this case, but it moved the loads of one net at a time. The pointer
is one-hot, and every endpoint behind it reads all four bits, so moving one
bit alone set no endpoint right and the step found nothing.

Fix
---

The rewiring now also moves the outputs of a register bus of up to four bits
(``ECO_BUS_WIDTH``) as a whole. For each combination of the bus's values it
simulates which samples give B's values at every endpoint behind the bus,
and then picks, per bit, the cheapest net of B that follows an allowed
combination in every sample. Where B carries a bit only in the other
polarity, the patch adds an inverter. For ECO 1 this moves the four
``thread_first`` outputs to B's ``thread_first_next`` nets, and only the
counters' cones are copied.

The first patched database failed the scan shift simulation on chains 2 and
3 (518 and 249 mismatches). Each moved pointer output also fed a hold buffer
in front of the next flop's SI, and the rewiring had moved that buffer with
the functional loads. Loads that lead only to scan inputs now stay on the
register, and the simulation passes.

.. code-block:: text

   [INFO FLW-0971] ECO cones: 64 endpoints changed
   [INFO FLW-0971] ECO cones: loads of net2591 move to eco1x_net_1 (B's u_issue/_02651_)
   [INFO FLW-0971] ECO cones: loads of net2590 move to eco1x_net_37 (B's u_issue/_02374_)
   [INFO FLW-0971] ECO cones: loads of net2589 move to eco1x_net_52 (B's u_issue/_02381_, inverted)
   [INFO FLW-0971] ECO cones: loads of net2588 move to eco1x_net_66 (B's u_issue/_09559_, inverted)
   [INFO FLW-0971] ECO cones: bus u_issue/thread_first moves as a whole, which sets 52 endpoints right
   [INFO FLW-0971] ECO cones: the patched database gives B's values at all 3487 endpoints
   [INFO FLW-0971] ECO cones: 112 gates and 12 registers added, 0 cells swept
   [INFO FLW-0976] ECO: 124 cells added, 0 removed, 207 nets with changed pins.
   [INFO FLW-0977] ECO: 0 cells of revision A moved.
   [INFO FLW-0979] ECO: 0 router markers after the ECO.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - before (cones only)
     - after
   * - endpoints changed
     - 64
     - 64
   * - nets rewired
     - 0
     - 4 (one bus)
   * - gates added
     - 2,128
     - 112 (2 of them inverters)
   * - flops added
     - 12
     - 12 (SDFHx1, all in scan chain 2)
   * - cells added (at most 200)
     - 2,140
     - 124
   * - cells of A removed
     - 661
     - 0
   * - cells of A moved (at most 400)
     - not run
     - 0
   * - router markers
     - not run
     - 0

The patch step took 27 minutes, nearly all of them in the router. A count
of the databases by instance name agrees: 37,556 cells in A, 37,680 in the patched
database, none removed, moved or resized.

Checks
------

The stage's own simulation gives B's values at all 3,487 endpoints, from the
same random register values. With ``ECO_BUS_WIDTH=1`` the stage gives the old
figures again (2,128 gates, 661 swept).

For a proof we cut every register, clock gate and bank of both netlists into
inputs and outputs named after the register, read both onto the kit's
Liberty functions with Yosys, and had ABC's ``fraig`` prove each pair of
outputs equal. This compares B's synthesized netlist with the patched
database on every next state, clock gate enable, bank input and output port
that both have. It was a check of its own, outside the flow, and sign-off's
equivalence check was not run. As a control, the same check on revision A's
own database fails on the 52 changed endpoints that A has, and on one more.

.. list-table::
   :header-rows: 1

   * - database against B's netlist
     - outputs compared
     - proved equal
     - not proved
   * - revision A (control)
     - 3,477
     - 3,424
     - 53
   * - patched
     - 3,489
     - 3,488
     - 1

The one left in both is B's ``u_fma/stage1_tag[8]`` against A's
``u_fma/stage3_shift[6]``, which the stage pairs by simulation. ABC finds
register values for which their next states differ, so the pairing is wrong,
but it is harmless because ``stage1_tag[8]`` only feeds
``stage2_tag[8]``, ``stage3_tag[8]`` and ``out_tag[8]``, and those reach no
port, bank or clock gate.

The scan shift simulation passes on the patched database:

.. code-block:: text

   make scan-shift-vpu_lane VARIANT=revb_eco1 SCAN_STAGE=5_3_fillcell SCAN_DIR=build/scan_eco1
   SCAN chain 2: 388 flops, not inverting, 1573 bits compared, 0 mismatches
   SCAN 3018 flops in the chains, 3018 scan flops in the netlists
   SCAN PASS

We also flattened the patched lane onto the Liberty functions and ran it as
all four lanes in revision B's top-level bench. All 13 runs pass (the ten
standard runs, ``starvation``, ``credit`` and ``creditstatus``). The
starvation case takes 2,851 cycles on the patched lane and on revision B's
RTL, and 2,855 on revision A's lane in the same bench, for each of four
seeds. The workload gives 6.359 on both lanes. The starvation probe binds
inside ``vpu_lane_issue``, which a flat netlist does not have, so the longest
lost-cycle runs were not measured at gate level.

Not run
-------

Timing was not analysed on the patched database. The override adds a mux
level between the pointer and the next-pick registers, and that path is not
yet timed. The timing ECO stage, the final stage, the views and sign-off
(``signoff/vpu_lane_b.toml``, its equivalence and frozen checks included)
were not run. All 12 new flops joined chain 2, which is now 12 flops longer
than the others. The same stage on the vector memory (ECO 2) stops at its
first step on the current database, with or without this change, because A
has clock gate clones that B's netlist lacks:

.. code-block:: text

   [ERROR FLW-0970] ECO cones: endpoints of A that B lacks: enable:g_bank\[0\].u_bank/u_rmw_gate/u_icg_clone1, ...
