Partition outlines from the first synthesis
===========================================

The partition row is 170.1 um of core (630 rows), set by four 42 um banks
stacked in each column. The flow sizes each partition's width so that cells,
taps and macros fill the utilization target, and adds two rows of margin all
round for the partition's supply ring. The top's outline follows from the
partitions' abstracts, four channels of 11.988 um (222 sites, the widest on the
site grid under 12 um), a 24.03 um south strip and a 12 um north strip.

First synthesis, ``ISSUE_ENTRIES`` = 16, scan flops swapped in:

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - flops
     - cell area (um2)
     - macros (um2)
     - target
     - core (um)
     - plan (um)
   * - lane
     - 52,924
     - 4,233
     - 6,636
     - 2,809
     - 46%
     - 122.4 x 170.1
     - 69 x 170
   * - vector memory
     - 20,878
     - 3,836
     - 3,130
     - 5,618
     - 44%
     - 118.6 x 170.1
     - 103 x 170
   * - top (own cells)
     - 16,437
     - 3,759
     -
     - 61,230 (partitions)
     -
     - 661.4 x 207.4
     - 441 x 206

The cell counts are Yosys's, buffers included. The lane is 2.3 times the
planned 23,000 cells. Its issue table alone (``vpu_lane_issue``) is 24,699
cells, the ALU 7,206 and the FMA 6,670. The vector memory is 10% over its
19,000 and the top's own logic 49% over its 11,000. With four lanes of 123 um
the top is 3.2:1 instead of about 2:1.

After the first placement (runs ``lane-place-b`` and ``vmem-place-a``) the
lane held 6,224 um2 of cells, taps included, for 43.4% of its core, and the
vector memory 3,228 um2 for 43.8%. The lane came out low because the flow
removes the 7,229 synthesis buffers before timing-driven placement and repair
adds back only part of them. The outline script now leaves synthesis buffers
out of the area it sizes to. On this netlist that is 5,886 um2 of cells
without 421 um2 of buffers, for a lane core about 113 um wide. The next
placement of each partition shows where that lands.

Eight issue-table entries
-------------------------

With ``ISSUE_ENTRIES`` at 8 and the RTL as committed, the outlines of runs
``lane-place-e``, ``vmem-place-c`` and ``top-place-b`` are:

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - cell area sized (um2)
     - core (um)
     - placed utilization
   * - lane
     - 39,858
     - 4,475 (buffers left out)
     - 94.554 x 170.1
     - 46.0%
   * - vector memory
     - 20,899
     - 2,973 (buffers left out)
     - 116.532 x 170.1
     - 44.6%
   * - top
     -
     -
     - 548.100 x 207.36
     -

The top is 2.6:1 with lanes of 95.634 um and a vector memory of 117.612 um
(dies, margins included), against the plan's 441 x 206 um.

