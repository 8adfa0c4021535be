top-place-a: first placement of the top on the placed partitions
================================================================

The top's RTL was synthesized with the partitions as black boxes and placed
on the abstracts and one-corner timing views of ``lane-place-b`` and
``vmem-place-a``. The row is lane 0, lane 1, the vector memory, lane 2 and
lane 3, with four channels of 11.988 um:

.. code-block:: text

   [INFO FLW-0901] Scan swap: 3759 flops, 0 with an output inverter, 2 synchronizer first stages kept.
   [INFO FLW-0907] Outline: partitions 613.494 um wide, channels 11.988 um, core 661.446 x 207.360 um.
   [INFO FLW-0908] Mesh fence u_mesh_stage1: 576 cells between u_lane0 and u_lane1.
   [INFO FLW-0908] Mesh fence u_mesh_stage2: 576 cells between u_lane2 and u_lane3.

The global placement gate failed on the first attempt:

.. code-block:: text

   CHECK FAIL timing: Warning: There are 28 unconstrained endpoints. {u_ring_regs/lstat_spare_q[0]$_DFF_P_/D} ...
   [ERROR FLW-0905] Global placement check: 1 failures.

Besides the eight scan outputs, which the gate excuses until the chains are
stitched, these are the 16 bits of the lanes' ``lstat_spare`` and the 4 of the
vector memory's ``vstat_spare``. Both were tied to 0 in the RTL, so the partitions' views have no arc to these outputs and the
ring registers that capture them are unconstrained at the top. The plan has
every partition output come from a flop. The miss stays open for the RTL. The
run then went on with ``PLACE_GATE=report`` to get the figures below.

The tool had two other problems with the top, both fixed in the flow before
this run. Global placement keeps every cell outside a fence out of it, so the
mesh stages' port buffers ended up over lane 1 and lane 2, and detailed
placement then failed on 499 cells (DPL-0036). The port buffers now join their
stage's fence after global placement. Repair buffers on the 260 um mesh wires
between the stages land over partitions, so detailed placement may move cells
up to 1,200 sites and 300 rows to reach a channel.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS (WC)
     - -252.1 ps / -29,236 ps
   * - setup WNS at FF (BC)
     - -107.7 ps
   * - hold WNS at FF (BC)
     - +9.9 ps
   * - cells / cell area (own)
     - 26,071 / 3,053 um2
   * - SLVT share
     - 15.3% (limit 32%)
   * - scan flops
     - 3,759 of 3,765, the other 6 in the reset synchronizers and two
       synchronizer first stages
   * - channels
     - 11.988 um each (limit 12 um)

Every failing endpoint is on ``scan_en``: 196 scan-enable pins and the
``scan_en`` pins of lanes 0, 2 and 3 (-30.1, -19.9 and -16.8 ps). All other
paths meet timing. The worst was a mesh stage flop, reached through a chain of
repair buffers 1,225 ps after the clock against 973 ps required. ``scan_en``
has 500 ps outside and must reach 3,759 scan flops, the clock gates and the
partitions across 661 um within the cycle.

The flow now builds a scan-enable tree after global placement: the buffers
that placement put on the net come out, leaf buffers take at most 24 loads in
a 12 um bin, branch buffers up to 16 leaves in a 60 um bin and trunk buffers
up to 8 branches in a 200 um bin. On this placement, before any timing
repair, that brought the worst scan-enable path from -301.6 ps (with
repair_design alone at a fanout limit of 16) to -6.9 ps. The next runs of all
three levels use it.

Figures are with ideal clocks, placement parasitics at the platform's average
wire RC, and the partitions' placed-stage views, so they are estimates.
``make check-floorplan-kokanee_vpu`` passed. The picture is
``kokanee_vpu_placed.png``.
