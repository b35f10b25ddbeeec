..
   ------------------------------------------------------------------
   route_8.rst : the mended RTL laid out and signed off
   ------------------------------------------------------------------

=======
Route-8
=======

Route-8 lays out the RTL of commit 0b8a182 (status rounds whenever the
status handshake is idle, on top of route-7's mends) with the bench of
78dd70a and the flow of commit 2f1e9ff, in the box frozen at RTL freeze
(327.024 x 204.660 um). It started from an empty build folder on
2026-12-28 with ``make THREADS=10 finish``; the stages from global
routing on ran at 12 threads.

1 Outline
=========

The floorplan log reads::

   FLOORPLAN derived box 325.87 x 203.67 um, used 327.024 x 204.660 um
   FLOORPLAN L area 50196.5 um2, utilization 45.6%

2 Hold at global routing
========================

Route-7's global routing read hold -148.4 ps at FF (TNS -9,980.7 ps, 727
endpoints), and its hold repair ran for 3 h 15 min without ending. A
global route of route-7's 6_3_fix with the same settings (4 threads,
4 minutes) gave the same figures and showed the cause. The worst path
captures at a write-data register of factor bank 1, whose clock leaf
buffer hangs on clknet_5_14__leaf_core_clk. That net also carries the
clock pins of factor banks 2 and 3, which lie at the north end of their
pin channel (83.58 um up the macro, 1.3 um below the die's edge). The
router took the net along the strip above bank 3 on M2 and down the
channel on M3, and the leaf buffer behind it read 152.7 ps of wire
delay::

   8   77.33   11.54   21.27  260.45 ^ clkbuf_5_14__f_core_clk/Y (BUFx12_ASAP7_75t_L)
   3    7.94   20.66  152.70  413.15 ^ clkbuf_leaf_90_core_clk/Y (BUFx12_ASAP7_75t_L)

Clock nets as a whole had 6,750 um of M2 and 10,078 um of M3 in their
guides, against 15,978 um of M4, although the clock layers are set to
M4 to M7. Raising the clock layers to M5 made the global route run for
over half an hour, and it was stopped. A trial on the same 6_3_fix with
a BUFx4 inserted beside each SRAM clock pin, legalized before global
routing, gave hold -58.9 ps at FF (TNS -562.4 ps). route.tcl does this
now (commit 2f1e9ff).

3 Timing by stage
=================

The table gives the stages' SLACK lines (ps). Up to global routing the
worst setup endpoint is a reset-to-port path.

.. list-table:: Slack by stage
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, SS / FF
   * - placement, ideal clocks
     - -202.5
     - -5,044.5
     - +10.9 / -11.5
   * - after the tree and its repair
     - -111.6
     - -242.2
     - +10.2 / +3.9
   * - 6_3_fix
     - -109.2
     - -232.1
     - +12.1 / +9.9
   * - after global route
     - -89.6
     - -12,299.7
     - -61.4 / -59.2
   * - after repair at global route
     - -89.4 (chan_ready); register paths -16.5
     - -470.7
     - +17.9 / +9.8

Detailed routing (7_route, 12 threads) left 28,323, 3,124, 2,188, 64,
2, 2 and 0 markers after its passes (route-5: 28,312 to 0), in 1 h 18
min with a peak of 31.0 GB. The flow's timing with extracted wires::

   SLACK after detailed route         slow setup WNS    -77.8  TNS     -228.9  hold WNS    -21.8  TNS      -34.6
   SLACK after detailed route         fast setup WNS    -21.3  TNS      -35.3  hold WNS    -13.6  TNS     -260.3

4 Swaps on the first route
==========================

To learn early what the routed ECO must mend, the flavour swaps were
also run on 8_final (eco_vt.tcl with VT_FROM=8_final, in a copy of the
build folder), followed by the hand-off views, the own checks and a
whole sign-off run. The session's last SLACK line after the swaps read
-1,193.5 ps at SS, the misreading first seen on eco-3. A fresh session
on the written 10_final and its SPEF read -77.8 ps (core_rst_n to
chan_ready), +3.1 ps on register paths, and hold -12.7 ps at SS and
-2.9 ps at FF on scan inputs.

Sign-off on that database failed two checks. electrical found 17 pins
over the 320 ps slew limit at SS (worst 384 ps at a scan input of factor
bank 1's write data), and slack found hold misses at FF (5 endpoints,
worst -2.9 ps) besides the reset-to-port misses. clocks found 30 register clock pins over
the 60 ps limit at TT (worst 90.8 ps at factor bank 1's wdata[41]). The
other 26 checks that judge passed, crossings among them, and record
failed on the figures that changed. The database was not used further.

5 Routed ECO
============

``make THREADS=9 eco`` repaired 8_final with its extracted wires: 998
hold buffers, 39 buffers for slew, and 16 clock leaf drivers resized,
moved or split (8 leaves split, all but two of them write-data leaves
of factor banks 0 and 1, which read 57 to 93 ps at SS). 2,882 nets
changed. The second detailed route left 28,999, 3,073, 2,192, 54, 1, 1
and 0 markers in 1 h 40 min at 9 threads (peak 29.6 GB). The flow's
timing after extraction::

   SLACK after the ECO                slow setup WNS    -80.1  TNS     -286.7  hold WNS      9.6  TNS        0.0
   SLACK after the ECO                fast setup WNS    -23.4  TNS      -39.9  hold WNS     -2.1  TNS       -2.2

6 Flavour swaps
===============

``make THREADS=9 final`` swapped 50 cells in four setup rounds (worst
register path -24.1 to +3.9 ps at SS), none for clock skew, 4 for hold
and 1 for slew (with the flow of commit 2f1e9ff; section 8 gives the
swaps of the flow of 2ab2724). As on eco-3 and the trial above, the session's last
SLACK line misread setup (-1,273.5 ps at SS); sign-off reads the written
database afresh.

7 Sign-off
==========

``make THREADS=12 SIGNOFF_FLAGS="-j 12 --record" signoff`` on 10_final
wrote the hand-off views (check_views passes) and ran the own checks:
check_floorplan passed every item, check_slvt read 6,296 SLVT cells of
115,786 (5.44%), the scan flush shifted 779 bits through the eight
chains with none wrong, the four-state simulation passed, the feed
points equalled the committed ones, and check_bus_length failed as
listed (5 of 8 buses over, worst 4.419 at factor bank 3's rd_out[111]).
The sign-off run ended::

   SIGNOFF FAIL cholesky_precoder (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, levels, faults, record

electrical found 9 inputs over the 320 ps slew limit at FF, all on one
net of 29 OA211 and OA21 inputs behind an SLVT BUFx6f (worst 321.9 ps
at _120209_/A2). The swap step had found no faster flavour for the
driver. slack failed only output_setup, on the reset-to-port paths, in
both modes and at every corner (pending). Register paths passed with
+3.9 ps of setup at SS and +4.2 ps of hold at FF; clock-pin slew was at
most 45.0 ps at TT and port skew 38.5 ps, IR drop 1.29% (9.05 mV).

.. list-table:: Reset to port, route-8 10_final, sign-off (ps from the pin)
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - core_rst_n to chan_ready
     - 180.1
     - 126.3
   * - core_rst_n to sym_out_valid
     - 161.0
     - 119.3
   * - core_rst_n to sym_in_ready
     - 123.9
     - 73.3
   * - cfg_rst_n to reg_ack
     - 70.6
     - 40.4

The swap step now gives such a net's loads the next slower flavour
where their paths keep the 60 ps setup guard (commit 2ab2724).

8 Rebuild on a new build machine
================================

The build machine of sections 1 to 7 was replaced on 2026-12-29 with
every build folder. The committed flow of commit ef11921 (the flow files
of commit 2ab2724) was run from an empty build folder with the same
thread counts::

   make THREADS=10 build/flow/6_3_fix.odb   # synthesis to 6_3_fix
   make THREADS=12 finish                   # global routing to 8_final
   make THREADS=9 final                     # routed ECO and swaps

Synthesis gave the same 102,297 cells, the floorplan the same box and
utilization, and every SLACK line from placement to the repair at global
routing equalled section 3's. The stages took 4 minutes for synthesis,
1 for floorplan, grid and scan swap, 19 for placement, 12 for the clock
trees and 6 for 6_3_fix.

From there on, too, every figure repeated the first build's: global
routing and its repair (14 minutes), the detailed-routing passes
(28,323, 3,124, 2,188, 64, 2, 2, 0 markers; 1 h 20 min with extraction)
and the SLACK lines of 8_final; the routed ECO's changes, its passes
(28,999, 3,073, 2,192, 54, 1, 1, 0 markers; 1 h 40 min at 9 threads)
and its SLACK lines (section 5). The swaps were those of the first
build's 10_final as swapped again with the flow of commit 2ab2724: 50
for setup, 4 for hold and 22 for slew, 21 of them the loads of the net
behind place4907 (311.3 ps, no faster flavour for the driver) made one
flavour slower::

   VT slew 311.3 ps behind place4907/Y: no faster flavour, 21 loads one flavour slower
   VT swaps: 50 for setup, 0 for clock skew, 4 for hold, 22 for slew, 0 for clock-pin slew, 0 for port skew

8_final was written 2 h 18 min after the start, 10_final 1 h 53 min
after that. scripts/layout_picture.tcl on the new 10_final gave the
committed doc/img/routed.png byte for byte.

``make THREADS=12 SIGNOFF_FLAGS="-j 14 --record" signoff`` then wrote
the views (check_views passes), ran the own checks (check_floorplan
passes every item; SLVT 6,275 of 115,786 cells, 5.42%; scan flush 0 of
779 bits wrong; four-state passes; feed points equal; check_bus_length
fails as listed, worst 4.419 at factor bank 3's rd_out[111]) and the
whole sign-off run, in 40 minutes. It ended::

   SIGNOFF OPEN cholesky_precoder (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

electrical passes now: the worst slew is 317.0 ps at FF and 308.5 ps at
SS, both at _120209_/A2, on the net of section 7. slack fails only
output_setup, on the reset-to-port paths, in both modes and at every
corner, as listed in signoff/pending; its figures are section 7's table
to the tenth of a picosecond. Register paths pass setup with +3.9 ps at
SS (+136.3 at TT, +192.6 at FF) and hold with +21.6, +10.6 and +4.2 ps;
port skew is 38.5 ps, clock-pin slew 45.0 ps at TT, IR drop 1.18% on
VDD and 1.29% on VSS (9.05 mV), power 82.65 mW in the workload, and
drc leaves 65,489 markers in 18 rules that stock blocks break too.

9 How fast the reset-to-port paths can be
=========================================

runs/probes/reset_chain.tcl (not part of the flow) opens 6_3_fix of the
rebuild in section 8, feeds the reset input of the AND gate in front of
chan_ready and of sym_out_valid from the core_rst_n pin through a chain
of BUFx12f repeaters of its own, laid straight along an L and
legalized, and times it at SS with placement wires given the resistance
and capacitance of M5 or M7. The gates and the port buffers stay where
the flow put them. Arrival at the port, against the bound of 100 ps:

.. list-table:: Reset-to-port probe on 6_3_fix, SS, placement wires (ps)
   :header-rows: 1

   * - Repeaters every
     - Wires
     - chan_ready (164 um)
     - sym_out_valid (243 um)
   * - 60 um
     - M5
     - 142.0
     - 197.9
   * - 90 um
     - M5
     - 133.1
     - 178.0
   * - 60 um
     - M7
     - 131.9
     - 181.7
   * - 120 um
     - M7
     - 119.2
     - 155.8
   * - 160 um
     - M7
     - 119.2
     - 147.4

At the best setting the pin's own load takes 11.5 ps, each repeater 23
to 44 ps, the AND2x4 32 to 44 ps and the port buffer 20 to 23 ps. Fewer
stages were faster than shorter wires, so the gates, not the wires, set
the floor. Even on M7 neither path comes within the bound with
core_rst_n in the middle of the west edge; meeting it needs the reset
pin nearer the ports that it gates, or a bound that follows the
distance, which are interface changes. The flow's own buffering of the
same nets in the same database reads 203.9 ps to chan_ready and 209.2
ps to sym_out_valid with the flow's placement wire estimates (one BUFx12f drives
both far gates through 96.3 ps of wire); routed, they read 180.1 and
161.0 ps at sign-off (section 7).
