top-route-h: the clock ECO moves late registers to a nearby leaf
================================================================

The clock ECO of top-route-g joined the three late mesh stage 2 output
registers (``out_data[248]``, ``[254]`` and ``[255]``) to the net ahead of
the two repair buffers on their clock. That net is itself a long leaf,
``clknet_leaf_21_vclk_regs``, whose buffer sits about 32 um west and 28 um
north of the registers behind a repair buffer of its own, so they still came
out 60.4 ps after the mean at SS and 63.3 ps at FF against sign-off's 55.6 ps
(top-signoff-d). Their neighbours in the mesh fence, ``out_data[217]`` to
``[235]``, hang on ``clkbuf_leaf_23_vclk_regs`` 13 to 16 um away and arrive
about 35 ps after the mean.

The stage now looks for such a leaf first. A register more than 45 ps after
the mean at SS is moved to the output net of a leaf buffer within 40 um that
drives only registers, hangs below the same clock gate or port through
buffers alone, and whose output arrival plus 0.1 ps per micron to the
register lies within 45 ps of the mean at SS and at FF. Of those leaves the
latest at SS is taken, so that the register's hold and scan links move as
little as possible. Only where no leaf qualifies does the old rule apply.
The rate of 0.1 ps/um is about 1.5 times the one measured on leaf 21.

A first version took the 45 ps at any corner as the trigger and did not
check the clock gate. It listed 623 registers, some of them to be moved onto
gated leaves, and was stopped before it wrote anything. A report-only switch
(``ECO_CLOCK_REPORT_ONLY=1``) now lists the moves without routing.

The stage ran again on the shift pass's database of top-route-g
(``make do-eco-clock-kokanee_vpu NUM_CORES=8``, 01:05 to 01:45), then the
final stage (01:45 to 01:50).

.. code-block:: text

   [INFO FLW-0984] Clock ECO: u_mesh_stage2/out_data\[248\]$_DFF_P_/CLK, 86.1 ps after the mean at the slow corner, to leaf clknet_leaf_23_vclk_regs 13 um away, estimated WC +33.3, BC +42.8 ps.
   [INFO FLW-0985] Clock ECO: 607 registers up to 69.5 ps after the mean at the slow corner have no leaf in time within reach and no repair buffer ahead; left as they are.
   [INFO FLW-0982] Clock ECO: 3 registers moved, 1 buffers removed, 2 nets to route again.
   [INFO DRT-0199]   Number of violations = 194. 190. 190. 7. 0.
   func SS setup_wns_ps 15.3 ... hold_wns_ps 5.8 ... slew_pins 0 capacitance_pins 0
   func FF setup_wns_ps 154.0 ... hold_wns_ps 5.7 ...
   shift FF ... hold_wns_ps 2.0 hold_tns_ps 0.0 hold_endpoints 0

The 607 registers are the top's own, none of them at a port of the top; they
show the spread of the top's tree (165.6 ps at SS in ``make targets``), which
stays open as the top's part of issue class 8.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-g, first clock ECO
     - top-route-h
   * - the three registers after the mean, SS
     - 60.4 ps
     - 35.1 ps
   * - the three registers after the mean, FF
     - 63.3 ps
     - 44.5 ps
   * - estimate of the stage, SS and FF
     - none
     - 33.3 ps and 42.8 ps
   * - setup at SS, functional
     - +15.3 ps
     - +15.3 ps
   * - hold at FF, shift
     - +2.0 ps
     - +2.0 ps
   * - router markers
     - 0
     - 0

The arrivals after the stage were read with propagated clocks on the final
database and its parasitics (leaf 23: 480.9 ps at SS and 324.7 ps at FF
against means of 445.8 ps and 280.2 ps). Nothing else was rerouted; the
scan shift simulation through the whole hierarchy passes again on the final
netlists (19,604 scan flops, ``make scan-shift-kokanee_vpu SCAN_STAGE=6_final``).
