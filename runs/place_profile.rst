..
   ------------------------------------------------------------------
   place_profile.rst : where the placement stage spends its time
   ------------------------------------------------------------------

===========================================
Placement profile (CI time, 2026-12-27)
===========================================

CI (`.ci/run`) took 2,255 s on a fresh clone of commit f709cb3, over its
20-minute aim. The dates of that run's logs give about 3.5 minutes for
`make test`, 4 for synthesis, 1.5 for floorplan, grid and scan swap,
26.7 for placement (4_scan to 5_place) and 2 for the floorplan check,
the feed points and `signoff run --early`.

The placement stage was then run alone, with the committed
flow/place.tcl (commit 15e8a61) on the 4_scan database of eco-6's build
folder, at 8 threads, in a scratch folder. A scratch wrapper outside the
repository put an execution trace on the stage's commands and wrote the
time at which each entered and left::

   foreach cmd {read_db read_sdc global_placement estimate_parasitics
                buffer_ports insert_buffer repair_design detailed_placement
                check_placement global_connect write_db report_design_area
                report_slack report_checks check_setup check_power_grid} {
     trace add execution $cmd {enter leave} mark
   }
   source flow/place.tcl

A second loop read the line count of the stage's log every 15 s.

.. list-table:: Placement stage, 8 threads
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - reading database and constraints
     - 17:05:09
     - 17:05:09
     - 0
   * - global_placement -timing_driven
     - 17:05:09
     - 17:29:39
     - 24.5
   * - estimate_parasitics, buffer_ports, scan_en buffer
     - 17:29:39
     - 17:29:53
     - 0.2
   * - repair_design
     - 17:29:53
     - 17:30:30
     - 0.6
   * - detailed_placement, checks, reports, gates
     - 17:30:30
     - 17:31:09
     - 0.7

Inside global placement, the log shows the first timing-driven round
(at Nesterov iteration 263, overflow 0.633) running repair_design
(186 buffers in 89 nets) and then the resizer's buffering pass over
94,894 pins. That pass stood at 75,200 pins at 17:18:33 and at 94,000
at 17:25:34, and its table ended shortly before 17:27:05 (removed 8,404
buffers, inserted 4,120). The second round, the rest of the Nesterov
iterations and the final placement took from then to 17:29:39.

Verdict: the first timing-driven round's buffering pass takes most of
the placement stage, and so most of CI. CI cannot reach 20 minutes
while it runs the flow's timing-driven placement on the full design.
Turning the round off, or running a different placement in CI, would
change the layout or leave the flow's own placement untested; neither
was done.
