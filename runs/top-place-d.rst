top-place-d: repeaters on long wires, and legalization undoing them
===================================================================

With repeaters every 100 um, repair started from 5 failing endpoints and
ended at -73.1 ps, as in the scratch session:

.. code-block:: text

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   worst slack max -73.09
   tns max -198.34

After detailed placement the design was back at -235.4 ps (TNS -27,536 ps)
with 288 scan-enable pins failing. The trunk buffer that feeds lane 3 and the
second mesh stage now took 211.7 ps on a 33 fF load, so legalization had
moved it and its repeater far from where repair left them. Two causes were
found. Tree buffers sat at the middle of their loads, which for a trunk or a
branch is often over a partition where no row is. And the detailed placement
setting ``-max_displacement {1200 300}``, meant as sites and rows, is read in
microns (``+/- 22222 sites horizontally``), so cells could go anywhere. Tree
buffers now start at the nearest partition edge when their middle falls on
one, and the top's limit is 65 um by 30 um.
