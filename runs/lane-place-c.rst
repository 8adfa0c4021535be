lane-place-c: scan-enable tree and outline without synthesis buffers
====================================================================

The lane at 16 issue-table entries, on the RTL of the working copy at the
time, was placed again with two changes to the flow: the outline leaves
synthesis buffers out of the area it sizes to, and a scan-enable tree is built
after global placement.

.. code-block:: text

   [INFO FLW-0912] Scan enable tree: 4244 loads, 194 placement buffers removed, 227 leaf, 17 branch and 3 trunk buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-b
     - lane-place-c
   * - core
     - 122.364 x 170.1 um
     - 115.722 x 170.1 um
   * - utilization
     - 43.4%
     - 46.3%
   * - setup WNS / TNS at SS
     - -20.8 / -45.0 ps
     - -44.3 / -431.5 ps
   * - hold WNS at FF
     - +10.1 ps
     - +9.7 ps
   * - select-and-grant path to the bank address pins
     - +38.8 ps
     - +34.9 ps

No scan-enable path fails any more. Every failing endpoint is in the issue
table's allocation target, and the worst path starts at ``vrst_n``:

.. code-block:: text

   777.7  777.7 ^ input external delay
    22.0  799.7 ^ vrst_n (in)
    25.5  825.2 ^ input332/Y (BUFx16f_ASAP7_75t_SL)
   ...ten gates of the allocation logic...
    37.1 1092.5 ^ u_issue/_46881_/Y (AND5x1_ASAP7_75t_SL)
               -44.3   slack (VIOLATED)

The reset enters the allocation logic ten gates deep, after the 70% budget
of a registered port. The plan has every partition input go into a flop with
at most a buffer between, so this stays open for the RTL: either the reset
only clears the flops it reaches, or the lane registers it at the pin and the
top's reset stages are counted again.
