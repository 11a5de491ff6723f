Setup repair at placement (runs E to K)
=======================================

With the RTL at commit f9d6752 synthesis missed 833 ps by only 83 ps, and the placed design of run
E missed by 293 ps. The worst path ran from ``u_drain.first_valid_q`` into the write data of the
data macros: 320 ps of logic and then 35 repair buffers in a row (about 600 ps) on a select that
reaches all 16 macros. Timing-driven global placement leaves such chains behind, and the flow's
placement step has no setup repair of its own. Run F only moved to the outline sized for the
92-entry netlist (``floorplan_outline.rst``).

Run G added ``flow/place_repair.tcl`` after detailed placement: setup repair on placement
parasitics, then legalization. It reached -43.9 ps, but the step had not barred the platform's
dont-use cells, because the list is not kept in the database, so the repair had used the small
``xp`` cells. Run G2 barred them again and lost 27 ps. Run H let the repair spend area for time
(``set_opt_config -area_per_period 10``), since 13,900 um2 of the core was still free. Run I
then freed the ``xp`` cells deliberately, for all layout steps, after checking that global routing
stayed as uncrowded as before (326 tracks of overflow against 843 in run B).

In run I one family was left: ``u_mshr.entry_q`` to ``u_sector_state.state_q``, 2,355 endpoints,
about 500 ps of logic in 23 gates, 200 ps of buffers and 85 ps of wire over 190 um, because the
placer had packed the sector state flops into the east band while the MSHR entries lie across the
south. Run J fenced those flops into an inclusive region in the middle of the core. Only the flops
carry the module's name, so their logic stayed behind and paths grew five to seven times longer
than their end-to-end distance. Run J failed at -638 ps and the region was removed. Run K instead
raised the placement density from 0.60 to 0.70, which shortens every cluster, and met the target.

====  ============================================  ========  ===========  ======
Run   Change                                        WNS (ps)  TNS (ps)     SLVT
====  ============================================  ========  ===========  ======
E     none (old outline, 61.7%)                     -292.6    -608,411     14.6%
F     outline for 92 entries (63.0%)                -351.1    -583,186     13.1%
G     setup repair, xp cells used by mistake        -43.9     -39,908      19.9%
G2    setup repair, xp cells barred                 -71.2     -111,506     17.3%
H     and area_per_period 10                        -61.1     -87,006      18.9%
I     and xp cells freed                            -49.9     -37,973      21.7%
J     and a region for the sector state             -638.0    -4,124,814   21.1%
K     I with placement density 0.70                 -31.4     -9,156       22.1%
====  ============================================  ========  ===========  ======

Repair log of run K's step::

  [INFO RSZ-9933] Room was not short (13548 um^2 free, 92.0 % of the cells) ... At this slack 1 %
  of the period is worth 8.0 % of area.

The remaining failures of run K were the drain's walk registers and the sector state, both logic
deep, and were reported to the RTL writer with their depth and delay. Hold was not repaired, since
no clock tree exists yet.
