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
route-8's databases. The build machine runs about 1.7 times slower
than route-8's (placement 35 minutes against 19, clock trees 27 against
12, the first detailed route 2 h 49 min at 14 threads against 1 h 20
min at 12), so the run did not reach 10_final within the session that
started it: section 4 says where it stood when this record was
written.

1 Route-8's stages rebuilt
==========================

Every stage up to 8_final repeated route-8's figures (runs/route_8.rst,
sections 1 to 3): the same box and utilization (45.6%), the same SLACK
lines from placement (-202.5 ps, TNS -5,044.5 ps at SS) to the repair
at global routing (-89.4 ps, TNS -470.7 ps at SS; hold +17.9 ps at SS,
+9.8 ps at FF), the same detailed-routing passes (28,323, 3,124, 2,188,
64, 2, 2 and 0 markers) at 14 threads where route-8 ran 12, with a
peak of 32.1 GB, and the same extracted timing::

   SLACK after detailed route         slow setup WNS    -77.8  TNS     -228.9  hold WNS    -21.8  TNS      -34.6
   SLACK after detailed route         fast setup WNS    -21.3  TNS      -35.3  hold WNS    -13.6  TNS     -260.3

Stage times on this machine: synthesis 10 minutes, floorplan to scan
swap 3, placement 35, clock trees 27, 6_3_fix 12, global routing and
its repair 26, detailed routing with extraction 2 h 49 min, fill and
GDS 3 (6_3_fix 16:04, 8_final 19:22).

2 Which bits are long, and why
==============================

Route-8's 10_final was lost with its build machine, and its routed ECO
was not run again here (section 4). Its 8_final, rebuilt above, is the
database that the routed ECO starts from, and route-8's 10_final kept
the same worst bit (rd_out[111] of factor bank 3, 4.419 there).
scripts/check_bus_length.tcl with the per-bit list, on that 8_final::

   ODB=build/flow/8_final.odb BUS_LIMIT=3.724 BUS_BITS=1 openroad -exit -no_init -threads 1 scripts/check_bus_length.tcl

ended (7 seconds; the same on 7_route.odb)::

   FAIL bus_length: 1 of 8 buses over the limit, worst ratio 4.516 at factors.bank\[3\].macro.macro rd_out[111] (limit 3.72), 8 buses in 8_final.odb

.. list-table:: Worst ratio per bus, route-8's 8_final (rebuilt)
   :header-rows: 1

   * - Bank
     - Worst ratio
     - Bit
     - Bits over 1.3
   * - channel bank 0
     - 1.254
     - 11
     - 0
   * - channel bank 1
     - 1.163
     - 7
     - 0
   * - channel bank 2
     - 1.670
     - 2
     - 2
   * - channel bank 3
     - 1.062
     - 11
     - 0
   * - factor bank 0
     - 2.010
     - 122
     - 15
   * - factor bank 1
     - 2.103
     - 120
     - 21
   * - factor bank 2
     - 3.291
     - 113
     - 14
   * - factor bank 3
     - 4.516
     - 111
     - 14

With the default limit of 1.3 the same run finds 5 of 8 buses over, as
route-8's 10_final did. Of the 66 bits over 1.3, 56 end at a load
behind factor bank 3: east of its back edge (x = 130.276 um) and above
the factor row's floor (y = 119.376 um), 4 to 36 um up. Eight end at
loads just below the factor row and two are channel bank 2's short
bits, as on eco-7 (runs/eco_7.rst). The nine bits over 3.0 all end at
read-multiplexer inputs (AO21 A2) at x = 133.7 to 135.5 um, y = 139.7 to
155.4 um, level with their pins; the worst::

   BIT factors.bank\[3\].macro.macro rd_out[111] ratio 4.516 path 98.1 um distance 21.7 um pin 113.568 151.404 load _120974_/A2 at 134.433 150.543

rd_out[111]'s pin stands 32.0 um up the bank's west edge, and its load
21 um east of it behind the bank; the route runs down the pin channel
to the bank's south end, east, and back up the bank's back, about 98
um, about what a route down to the south end, east and back up
measures (the north end leaves 1.28 um to the die's edge).

The placed database shows where these loads come from.
runs/probes/bus_backs.tcl counted 226 read-bus cells in the banks'
backs, the same on route-8's 6_3_fix and on its 8_final: 194 behind
factor bank 3 (97 AO21 and 97 AND2, many serving two banks) and 32
behind channel bank 0 (10 OA211, 7 AO21, 7 AND2, 6 NAND2 and 2
inverters, at y = 3 to 23 um). Factor bank 3 is the last bank of its
row, and its back, which faces the notch, is the only factor-bank back
without a soft blockage (flow/floorplan.tcl: blocking it pushed a
register into the notch), so the placer fills it with the read
multiplexers, whose outputs go east. Channel bank 0's back has a soft
blockage, which binds the global placer only; none of that bank's
bits is over 1.3 on this database (worst 1.254).

Eco-6's per-bit figures are not at hand (its database was lost with an
earlier machine); its record (runs/eco_6.rst, section 6) lists 61 bits
over 1.3 with 41 of them ending 0 to 10 um east of factor bank 3's back
edge, and the worst, rd_out[25], whose pin stands 7.2 um up the bank,
at 3.724. So both layouts have the same cause, and what grew is which
loads sit where in that strip: in route-8 the multiplexer gates of the
upper bits (rd_out[104] to [123], pins 30 to 36 um up) stand behind the
bank at their pins' height, and each such route goes round the bank's
south end and back up. Nothing in either flow keeps those gates out of
the strip, so the figure follows the placement of a changed netlist and
box (route-8 changed both). The SRAM clock buffers of commit 2f1e9ff
stand at the north end of the pin channels, 47 um above the highest
read-data pin. The repair at global routing without buffer removal
(ca79051) has no repeater to keep on these buses: in route-8's 8_final
none of the 512 factor-bank read-data nets drives a buffer or an
inverter (a query of the database by hand, not committed), so each
bank pin drives its multiplexer gates directly.

3 The mend
==========

flow/bus_loads.tcl, eco-7's move (runs/eco_7.rst), runs again in the
routed ECO (stage 9_1_eco), after its repair and clock-leaf splits:
every repeater and final load of a bank read bus whose centre lies in
a bank's back moves across the back's inner edge at the same x and is
legalized on its own, and the stage fails if one is left in a back.
That step is the last of the flow that places cells (the flavour swaps
change only masters), so it catches what the placer and every earlier
repair put there. On route-8's 6_3_fix the probe (MOVE=1, nothing
written) moved the same 226 cells and legalized them without a
failure (largest legalization move 8.4 um).

4 Where the run stood
=====================

8_final was written at 19:22, 4 h 46 min after the start. ``make
THREADS=14 final`` then ran the routed ECO's repair (9_1_eco, 14
minutes): as on route-8, 998 hold buffers, 39 buffers for slew and 16
clock leaves split or moved, with the same SLACK lines before
legalization (-77.8 ps at SS, hold +26.1 ps at SS and +10.0 ps at FF).
The bus-load move followed::

   BUS 226 repeaters and loads of bank read buses moved out of 8 bank backs
   BUS every moved cell is outside the bank backs
   ECO leaf: 242 drivers split or moved, 399 nets, 3251 nets changed in all

194 cells went to y = 119.106 um, below factor bank 3, and 32 to
y = 43.104 um, above channel bank 0, each at its own x; the
legalization of the moved cells alone moved none further than 8.5 um.
The stage changed 3,251 nets (route-8: 2,882).

The routed ECO's detailed route (9_eco) started at 19:36. Route-8's
took 1 h 40 min at 9 threads on its first machine; scaled by this
machine's ratio for the first route (2 h 39 min of routing at 14
threads against 1 h 18 min at 12), it ends about two hours later, near
the end of the session that started the run, and the flavour swaps and
the sign-off run (about an hour here) cannot follow within it. So route-9 has, when this record was
written, no routed layout with the move, no bus-length figure of its
own and no sign-off run, and the issue's test (the check at
BUS_LIMIT=3.724 passing on the new layout) is not done. Route-8's
10_final was not rebuilt either, so the check at that limit ran on its
8_final only (section 2).

5 What this run leaves
======================

- The bus-load move is in the flow and ran on route-8's 8_final, but
  its effect on the routed buses is not measured: the run must go on
  from 9_1_eco (``make THREADS=14 final``, then ``make signoff``).
- Until then the layout of record is route-8's, with its bus-length
  miss at 4.419 (signoff/pending), worse than the 3.724 listed before.
- Moving the 32 cells behind channel bank 0 takes them up to 40 um
  north (from y = 3 to 43.1 um); its timing cost is known only after
  the ECO's route. Eco-7 moved 23 there.
