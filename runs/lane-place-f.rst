lane-place-f: the select-and-grant loop off the load-return buffer
==================================================================

lane-place-e met setup at placement, but its worst path to a bank's address
pins kept only 43.9 ps of the 50 ps that the plan holds for the first later
change. Every one of the worst address paths started at the load-return
buffer's head and went through its bank decode, the load-write decision and
the bank-write vector into the grants. The RTL now keeps the head's bank
(one-hot) and its full flag in registers a cycle ahead, and takes the FMA and
ALU write banks one-hot from registers, so that the bank-write vector is two
gates deep.

The lane RTL of commit facddc8 (``ISSUE_ENTRIES`` = 8; commit 1f2ba63 differs
only in how one vector is written) went through the same flow on 3 threads
(variant ``base``, in a copy of the repository):

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-e
     - lane-place-f
   * - path to a bank address pin
     - +43.9 ps
     - +97.5 ps
   * - path to a bank enable pin
     - +100.7 ps
     - +213.6 ps
   * - setup WNS at SS (WC)
     - +6.3 ps
     - +41.3 ps
   * - hold WNS at FF (BC)
     - +10.8 ps
     - +10.3 ps
   * - cells placed / cell area
     - 37,188 / 4,587 um2
     - 36,854 / 4,554 um2
   * - utilization
     - 46.0%
     - 45.8%
   * - SLVT share
     - 27.6%
     - 28.7%

The worst address path now starts at the registered response tag and its
compare with the buffer head, not in the issue table:

.. code-block:: text

   Startpoint: mrsp_tag_q[0]$_DFF_P_
   Endpoint: g_bank[7].u_bank/u_ram
     925.52   data arrival time
    1023.00   data required time

The worst path that starts in the issue table keeps 194.6 ps. Figures are with
ideal clocks, placement parasitics and the SRAM's typical-only view with its
10% derate, so they are estimates; the clock tree and routing are still to
come, which is why the loop is held to 80 ps here.
