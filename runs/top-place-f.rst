top-place-f: the top as it stands
=================================

The top on the views of ``lane-place-e`` and ``vmem-place-c``, with the
scan-enable tree, repeaters every 100 um before timing repair, and a
displacement limit of 200 um by 100 um, ran from global placement to the end of
placement on 8 threads in 9 min 6 s (flow variant ``pd``). The global
placement gate reported the 16 ``lstat_spare`` endpoints and the run went on
with ``PLACE_GATE=report``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 548.100 x 207.360 um, channels 11.988 um
   * - setup WNS / TNS at SS (WC)
     - -230.2 ps / -28,733 ps
   * - setup WNS at FF (BC)
     - -54.2 ps
   * - hold WNS at FF (BC)
     - +11.8 ps
   * - cells / cell area (own)
     - 27,972 / 3,496 um2
   * - SLVT share
     - 15.7% (limit 32%)
   * - scan flops
     - 3,755 of 3,761, the other 6 in the reset synchronizers and two
       synchronizer first stages

Only ``scan_en`` fails: 288 scan-enable pins of the second mesh stage, and the
``scan_en`` pins of lane 3 (-230.2 ps) and lane 1 (-139.0 ps). Every other path
meets timing at both corners. Repair reaches -73 ps, and detailed placement
loses the rest, because the repeaters and tree buffers that sit over the
partitions are moved to the strips, away from the wires they were put on:

.. code-block:: text

    1   44.3   22.6   51.7  660.5 v wire7264/Y (BUFx16f_ASAP7_75t_SL)
    2   36.2   42.5  212.7  873.2 v scan_en_trunk_4/Y (BUFx16f_ASAP7_75t_SL)
              273.4   89.9  963.1 v u_lane3/scan_en (vpu_lane)

The budget is short as well. The lanes' views ask for ``scan_en`` 345 ps
before the clock edge and the vector memory's 390 ps, so the top has 233 ps
(lane) and 188 ps (vector memory) from the 500 ps at its own pin to the
partitions' pins, 200 to 250 um away at the platform's average wire RC. The
partitions were budgeted on 150 ps for that tree. Both stay open: the tree's
trunk needs a route through the strips and channels instead of over the
partitions, and the split of ``scan_en``'s cycle between the levels needs a
second look with the partitions' measured 345 ps and 390 ps.

Figures are with ideal clocks, placement parasitics at the platform's average
wire RC, and the partitions' placed-stage views, so they are estimates.
``make check-floorplan-kokanee_vpu`` passed. The picture is
``kokanee_vpu_placed.png``; the small clusters at the partitions' north and
south edges are the displaced repeaters.
