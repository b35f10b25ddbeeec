..
   ------------------------------------------------------------------
   route_9.rst : route-8's RTL and box laid out again with the bank
   read-bus loads moved out of the banks' backs in the routed ECO
   ------------------------------------------------------------------

=======
Route-9
=======

Route-9 lays out the RTL of commit 0b8a182 (route-8's) in the box
frozen at RTL freeze (327.024 x 204.660 um) with the flow of the commit
that adds this record: route-8's flow with flow/bus_loads.tcl sourced
by the routed ECO (stage 9_1_eco). It started from an empty build
folder on a new build machine (15 cores at 2.0 GHz, 47 GB) on
2026-12-29::

   make THREADS=10 build/flow/6_3_fix.odb   # synthesis to 6_3_fix
   make THREADS=14 finish                   # global routing to 8_final
   make THREADS=14 final                    # routed ECO and swaps
   make THREADS=14 SIGNOFF_FLAGS="-j 15 --record" signoff

Up to 8_final the flow's files are route-8's, so those stages rebuild
route-8's databases. The run is in progress; the sections below are
filled in as its stages end.
