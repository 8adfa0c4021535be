top-place-e: tree buffers off the partitions, displacement limited
==================================================================

Tree buffers now start at the nearest partition edge, and detailed placement
may move cells 65 um across and 30 um up or down. Repair ended as before at
-73.3 ps (TNS -134 ps), and detailed placement then failed:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 1203 sites horizontally, +/- 111 rows vertically.
   [INFO DPL-0035]  wire9635
   ...
   [ERROR DPL-0036] Detailed placement failed.

The cells it could not place are repeaters that ``repair_design
-max_wire_length 100`` put along long top-level nets over the partitions.
Over lanes 0 and 3 the nearest free rows are in the strips, more than 30 um
away, because the mesh fences keep every other cell out of the first and last
channels. The limit is now 200 um by 100 um (``top-place-f``).
