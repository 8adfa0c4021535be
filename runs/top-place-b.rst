top-place-b: the scan-enable tree at the top, first try
=======================================================

The top on the views of ``lane-place-e`` and ``vmem-place-c`` (flow variant
``pd``), with the scan-enable tree:

.. code-block:: text

   [INFO FLW-0907] Outline: partitions 500.148 um wide, channels 11.988 um, core 548.100 x 207.360 um.
   [INFO FLW-0912] Scan enable tree: 3800 loads, 98 placement buffers removed, 199 leaf, 22 branch and 4 trunk buffers.

Setup came out at -381.0 ps (TNS -70,022 ps). All 288 failing scan-enable
pins were in the second mesh stage, reached through a leaf buffer with 267 ps
of slew at its loads:

.. code-block:: text

   24   41.8  105.9  142.1 1291.1 v scan_en_leaf_141/Y (BUFx4f_ASAP7_75t_L)
                266.9   83.9 1375.0 v u_mesh_stage2/out_ctrl[4]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The leaf buffers of the mesh stages were placed among their loads inside the
fences but did not belong to them, so legalization moved them out of the
channel. A tree buffer whose loads all sit in one fence now joins that fence.
The gate still reports 16 unconstrained endpoints, the registers of the
lanes' ``lstat_spare``, which the lanes tie to 0 (the vector memory's spare
status now comes from flops). The run used ``PLACE_GATE=report``.
