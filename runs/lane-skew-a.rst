lane-skew-a: the clock ECO on the lane, against its register skew
=================================================================

The lane's register skew is 31.9 ps at SS against the 30 ps target
(clean-a, ``make targets``). This run tried the top's clock ECO
(``flow/scripts/eco_clock.tcl``) on the lane, in a side variant ``skewa`` of
clean-a's build, and measured the result with ``scripts/targets.tcl`` on the
flow's own extraction. It changed nothing that is committed.

Cause, read from the sinks
--------------------------

Every vclk sink of clean-a's final lane, with its arrival at SS (the middle
of early and late, as ``make targets`` takes it) and its leaf buffer, was
listed with OpenSTA on the sign-off run's database and parasitics. The
spread is not a few stray sinks but two gated branches at the ends of a
broad distribution:

.. code-block:: text

   arrival (ps)  280  282  284  286  288  290  292  294  296  298  300  302  304  306  308  310  312
   sinks          36   47  113  142  121  265  525  314  288  262  291  278  155  117   51    9    1

- Earliest, 280.4 to 281.7 ps: the 39 response data registers
  ``mrsp_data_q[*]`` at the north edge, on the four leaves of the gated
  ``response_clk`` branch (leaf outputs 280.4 to 281.3 ps).
- Latest, 309.0 to 312.5 ps: issue-table entries behind the entry clock
  gates ``g_entry[3]`` and ``g_entry[5]``, whose leaves arrive at 303.7 to
  307.3 ps and reach registers up to 25 um away.

The mean of the flops is 296.1 ps; the earliest sink is 15.5 ps before it,
the latest 16.4 ps after it.

The attempt
-----------

The clock ECO moves every register later than the mean by more than
``ECO_CLOCK_LATE_PS`` to a leaf below the same clock gate whose output
arrival plus a wire rate per micron brings it within that bound. With 13 ps,
a reach of 70 um and the top's rate of 0.1 ps/um, it moved 23 registers of
``u_issue`` (estimated to land at +9 to +14 ps), and the timing ECO after it
added one hold cell. The run went through the final stage with 0 router
markers.

.. code-block:: text

   Clock ECO: 23 registers moved, 0 buffers removed, 10 nets to route again.
   Clock ECO: 0 router markers.
   ECO repaired: WC setup 19.3 ps, hold 13.3 ps; BC setup 172.8 ps, hold 6.5 ps
   ECO: 1 cells added, 0 resized or moved, 2 nets to route again.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-a
     - skewa
   * - arrival at SS, earliest to latest
     - 280.6 to 312.5 ps
     - 280.1 to 320.3 ps
   * - register skew at SS
     - 31.9 ps
     - 40.1 ps
   * - register skew at FF
     - 23.3 ps
     - 30.3 ps
   * - sinks later than 309 ps at SS
     - 25
     - 56
   * - setup at SS, hold at FF (flow's final report)
     - +19.3 ps, +6.4 ps
     - +19.3 ps, +6.5 ps

The skew grew. The two target leaves took on more load, and their outputs
came 3 ps later (304.3 to 307.4 ps and 304.5 to 306.6 ps), and the routed
wires to the moved registers, 30 to 40 um of them, added 11 to 13 ps where
the estimate allowed 3 to 4. The ECO's estimate holds for a leaf that gains
one register nearby, as at the top, not for one that gains ten far away.

The attempt is not taken into the flow. What remains plausible, and was not
tried: delaying the gated ``response_clk`` branch by a few picoseconds at
its gate, which lifts the earliest 39 sinks toward the mean, together with
a tree whose entry-gate branches are built with smaller leaf clusters, so
that the latest entries are not 25 um from their leaf. Either changes the
lane's tree, and so the lane's views and the top's flow after it.
