top-place-c: fenced leaves, and what repair left
================================================

With the leaf buffers in their fences, setup improved to -234.0 ps (TNS
-27,467 ps). The failing endpoints were 288 scan-enable pins and the
``scan_en`` pins of lane 3 (-234.0 ps), lane 0 (-218.3 ps), the vector memory
(-100.7 ps) and lane 2 (-9.8 ps). A lane's view asks for ``scan_en`` 345.1 ps
before the clock, and the top delivered it 952 ps after, through a long
unbuffered wire:

.. code-block:: text

   1   47.3   33.8  136.3  796.5 v rebuffer7270/Y (BUFx12f_ASAP7_75t_SL)
              470.6  155.8  952.3 v u_lane0/scan_en (vpu_lane)

Replaying this run's placement in a scratch session showed the tree at +13.1
ps on every scan-enable pin right after global placement, and repair without
a wire length limit leaving long wires on it. ``repair_design
-max_wire_length 100`` before timing repair brought the worst path to -73.1 ps
(TNS -198 ps) in that session, so the top's placement repair now starts with
it (``PLACE_MAX_WIRE_LENGTH`` = 100).
