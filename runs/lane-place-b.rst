lane-place-b: first placement of the lane
=========================================

The lane's RTL at its first complete synthesis (``ISSUE_ENTRIES`` = 16) went
through synthesis, floorplan, timing-driven global placement, repair at the
slow and fast corners and detailed placement on 8 threads in 16 min 37 s.
Scan flops were swapped in before the outline was sized, and the global
placement gate passed:

.. code-block:: text

   [INFO FLW-0901] Scan swap: 4233 flops, 0 with an output inverter, 0 synchronizer first stages kept.
   [INFO FLW-0902] Outline: cells 6636.2 um2, taps 128.6 um2, macros 2809.0 um2, core 122.364 x 170.100 um at 46%.
   [INFO FLW-0904] Pins: 93 north, 168 south, band 9.900 to 113.544 um.
   [INFO FLW-0906] Global placement check passed: 8 macros, constraints and supplies sound.

The run before it, ``lane-place-a``, gave ``scan_en`` the 70% budget of a
registered port (778 ps outside). Every one of the 4,018 failing endpoints was
a scan flop's SE pin, and repair had not closed them after 3,500 iterations:

.. code-block:: text

   3542* |  3 | 293 | 1 | 2 | 1 | +0.0% | -24.972 | -36.9 | -22952.9 | 4018 | mrsp_data_q\[11\]$_DFF_P_/SE

``scan_en`` has no register at the pin, only a buffer tree to every scan flop
and clock gate, so it now takes the top's 500 ps outside and 150 ps for the
top's own tree (650 ps). With that, 704 endpoints failed at the start of
repair and 20.8 ps remained.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS (WC)
     - -20.8 ps / -45.0 ps
   * - hold WNS at FF (BC)
     - +10.1 ps (113 hold buffers)
   * - select-and-grant path to the bank address pins
     - +38.8 ps
   * - cells / cell area
     - 49,617 / 6,224 um2
   * - utilization
     - 43.4% (target 46%)
   * - SLVT share
     - 25.8% (limit 32%)
   * - scan flops
     - 4,180 of 4,180

The five failing endpoints are all in the issue table: the allocation
target (``u_issue/alloc_target[15]`` at -20.8 ps, ``[14]`` at -15.5 ps) and
the pick registers (``u_issue/pick[30]`` at -5.8 ps, two more under 2 ps). The worst path to
a bank address pin starts at the memory unit's queue head, passes the issue
table's select logic and reaches ``g_bank[1]`` address bit 7 at 984 ps against
a required 1,023 ps (SRAM setup 55 ps). That leaves 38.8 ps, short of the 50 ps
that the plan keeps for ECO 1.

Figures are with ideal clocks and placement parasitics, and the SRAM timing is
its typical-only view with the 10% derate, so they are estimates. The bank
columns, pin faces, hold strips and scan share passed ``make
check-floorplan-vpu_lane``. The picture is ``vpu_lane_placed.png``.

Not done in this run: clock tree, routing, and chains (the scan inputs still
loop back to each flop's own output).
