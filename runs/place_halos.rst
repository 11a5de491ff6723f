Macro halos at placement (runs A and B)
=======================================

Run A was the first placement of the full design (RTL at commit 3c60105, 112 MSHR entries). The
macros were placed by ``flow/macro_place.tcl`` and fixed, and the flow's macro placer then only
added soft placement blockages around them. It drew these from the platform's ``MACRO_PLACE_HALO``
of 10 um, so the 15 um north strip kept only 5 um for the response registers and the 10 um band
under the data row was empty. The picture showed both strips black, and the worst paths ran
from the drain engine into the data macros, whose address and enable logic had been pushed away.

Run B set ``MACRO_PLACE_HALO = 2 2``, so the soft blockages match the 2 um at which the rows are
cut. Nothing else changed.

===========================  ===========  ===========
Figure                       Run A        Run B
===========================  ===========  ===========
WNS (ps)                     -1,255.0     -847.6
TNS (ps)                     -11,087,814  -10,801,804
Worst endpoint               data macro   u_lookup.retry_q
Global-route overflow        not run      843 tracks
===========================  ===========  ===========

Both runs missed by far because synthesis had missed the clock by 1.1 ns on the drain engine's
priority pick (``synthesis_size.rst``) and built the rest loosely. The halo change is judged by the
placement it gave, not by the slack. Run B's tightest global-route area was the north strip under
the request pins, at 109% of what detailed routing can fill.
