clean-d: make signoff from a clean checkout at f24039a, stopped after an out-of-memory kill
============================================================================================

clean-c had given every sign-off and release verdict, but from five make
starts at three commits, so release 1.0 waited for one uninterrupted run.
clean-d was that attempt: a fresh clone of commit f24039a in
``/work/clean``, ``build/`` linked to an empty folder under ``/var/cache``,
the lock copied in, and at 06:45 on 2026-12-24:

.. code-block:: text

   make -k -j5 signoff NUM_CORES=7

It did not give release 1.0: revision B's lane patch session was killed by
the kernel's out-of-memory killer at 09:53, and the make was stopped by hand
at 10:42, in the top's ECO stage, since with that branch failed the run
could no longer be the release run and the machine was needed for the new
scripts' trials.

Timeline
--------

.. code-block:: text

   06:45  start, both partitions' flows side by side
   07:32  lane detailed route ended (32 min); vector memory's at 08:04 (63 min)
   07:53  lane ECO stage ended; views of the lane 08:01, of the vector memory 08:16
   08:19  SIGNOFF PASS vpu_lane (29 passed), release PASS 08:19
   08:35  SIGNOFF PASS vpu_vmem (29 passed), release PASS 08:35
   08:17  the top's synthesis; global route ended 08:40
   09:25  the top's detailed route ended (44 min)
   09:25  revision B's patches released by the top's route (db0a58b); vector memory patch to 09:38
   09:38  lane patch session started under the patch lock
   09:40  the top's ECO session started (106 cells added, as in clean-c; a DRT-1231 retry)
   09:53  out-of-memory kill of the lane patch session (openroad, 16.3 GB resident)
   10:15  SIGNOFF PASS vpu_vmem_b (30 passed), release PASS 10:15
   10:42  make stopped by hand, the top's ECO session in its second router pass

The partitions' figures are clean-c's to the last digit:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; ... power_mw=38.264 ... setup_slack_ns=0.019263 hold_slack_ns=0.006445
   SIGNOFF PASS vpu_vmem: 29 passed; ... power_mw=44.169 ... setup_slack_ns=0.0074 hold_slack_ns=0.001004
   SIGNOFF PASS vpu_vmem_b: 30 passed; ... power_mw=44.17 ... setup_slack_ns=0.007346 hold_slack_ns=0.001008

The out-of-memory kill
----------------------

From the kernel's log:

.. code-block:: text

   Out of memory: Killed process 10970 (openroad.bin) total-vm:16867132kB, anon-rss:16341580kB, ... oom_score_adj:0

Beside the lane's patch session ran the top's ECO session in its router
pass (15.4 GB), revision B's vector memory sign-off and release runs, and
a side run outside the make: a global route of the top on a copy in
another build folder (``runs/top-ports-a.rst``), started with
``oom_score_adj`` 1000 and under a guard that stops the side runs when less
than 5 GB stay free; the guard stopped it at 09:54:25, after the kill. So
the kill cannot be laid on the make's own sessions alone, but the make let
two sessions of 15 GB and more run side by side: db0a58b held revision B's
patches only until the top's detailed route, not its ECO session.
Commit 13d1969 puts the top's ECO and reroute sessions and revision B's
patch and ECO sessions under one lock.

Side runs
---------

Beside the make, at nice 10 and 4 threads, ran the trials of
``runs/skew-level-a.rst`` and ``runs/top-ports-a.rst``. A first lane ECO
trial at 07:00 was stopped by hand at 07:25 when the two partitions'
detailed routes (15 GB each) ran beside it; 3 GB of memory then stood available.

What this run has shown, and what it has not
--------------------------------------------

- Revision A's partitions and revision B's vector memory came out of a
  clean checkout with clean-c's figures, and passed their sign-off and
  release runs.
- The top, revision B's lane and top, our own checks and the hand-off views
  were not reached. No figure of the top in the README comes from this run.
- Release 1.0 is not marked.
