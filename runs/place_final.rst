Placed database (runs L to N)
=============================

The RTL at commit e7b4a23 registers the late-free pick, decodes the drain registers from flops and
writes the sector state one edge late. With the settings of run K and 92 MSHR entries (85,682 cells,
18,604 registers) run L met setup at placement with 31 ps to spare. Run M re-sized the outline for
this netlist, to 351.000 by 194.940 um (63.03%, 1.80 to 1).

Run N took the RTL at commit b7a6fa2, which holds more of the drain and MSHR state in registers and
sets its own default to 92 entries, so the flow now builds the RTL's value. Synthesis met the clock
by its estimate (89,520 cells, 19,112 registers), and the placed design met setup with +28.7 ps
(TNS 0) and hold with +0.1 ps, at 8.4% SLVT and 15,054 um2. The outline was not re-derived for this
netlist, so the floorplan utilization is 63.7% (43,605 um2 over 68,424 um2). At RTL freeze it should
be derived again, which on this netlist gives 43,605 / 0.63 = 69,214 um2, about 353.0 by 196.1 um.
Run N is the current placed database. Its floorplan rules check passed 33 of 33. Global routing
left 1,175 tracks of overflow on 0.9% of the die, up from 317 in run M, with the tightest area at
(217.7, 35.3) um in the MSHR band (110% of what detailed routing can fill). The extra registers of
this RTL sit there, so that band is the first place to watch when the design is routed.

The table below is for run M.

==========================  ============================
Figure                      Run M
==========================  ============================
Setup WNS, SS               +28.2 ps
Setup TNS, SS               0
Setup WNS, FF               +179.8 ps
Hold, SS                    +20.8 ps
Hold, FF                    -5.6 ps (5 endpoints)
Cells                       100,894 (RVT 72,792, LVT 17,374, SLVT 10,728)
SLVT share                  10.6%
Standard-cell area          14,497 um2 (without taps)
Utilization                 64.3% placed, 63.0% at the floorplan
Global-route overflow       317 tracks on 312 gcell edges
Tightest area               (151.6, 185.8) um, 105%, 0.5% of the die above 100%
==========================  ============================

The worst setup paths are ``u_mshr.valid_q`` to ``u_mshr.late_set_q`` (23 gates, 736 ps, +28.2 ps)
and ``u_drain.walk_id_q`` to ``u_drain.pick_id`` (21 gates, 753 ps, +30.1 ps). The tightest
global-route area lies in the north strip under the request and metadata pins, mostly on M4 and M6.

What was not checked
--------------------

Hold at the fast corner misses by up to 5.6 ps with ideal clocks, at the write data of waiter bank
0 (the macro asks 60 ps of hold), which the hold repair after the clock tree is expected to take. The scan chains are not stitched, so their checks did not run. No
routing, DRC, parasitic extraction or IR analysis was done on this database. The shift mode was
timed only by the early sign-off run (``signoff_early.rst``).
