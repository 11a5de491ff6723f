Runs
====

Each run below went from synthesis, or from the stage that changed, through detailed placement or
further, with the flow in ``flow/`` at the slow (SS) and fast (FF) corners. Slacks are the flow's
own, with the layout constraints (func, with scan_en free), the 25 ps setup uncertainty and the 5%
derate: at SS for setup and the worst of both corners for hold. Placed runs have ideal clocks and
no hold repair; routed runs (routed, eco) are read from the final report on the extracted wires,
and grt runs were stopped after global routing. Overflow is the global router's, in gcell edges
for runs Q to Y and in tracks before. DRC is the detailed router's violation count. Area is the
standard-cell area without taps and end caps.

===  =======  ====  ======  ========  ===========  =========  ========  =======  ==========  =============================
Run  RTL      MSHR  Stage   WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC      Area (um2)  Record
===  =======  ====  ======  ========  ===========  =========  ========  =======  ==========  =============================
A    3c60105  112   placed  -1,255.0  -11,087,814  -0.4       not run   not run  15,261      ``place_halos.rst``
B    3c60105  112   placed  -847.6    -10,801,804  -15.1      843       not run  15,161      ``place_halos.rst``
C    ed8b7be  112   placed  -829.0    -10,318,932  -7.6       not run   not run  15,538      ``synthesis_size.rst``
D    ed8b7be  112   placed  -1,002.8  -11,210,139  -8.2       not run   not run  15,555      ``floorplan_outline.rst``
E    f9d6752  92    placed  -292.6    -608,411     -13.4      not run   not run  14,527      ``place_repair.rst``
F    f9d6752  92    placed  -351.1    -583,186     -12.5      not run   not run  14,620      ``place_repair.rst``
G    f9d6752  92    placed  -43.9     -39,908      -0.4       not run   not run  14,547      ``place_repair.rst``
G2   f9d6752  92    placed  -71.2     -111,506     -10.0      not run   not run  14,642      ``place_repair.rst``
H    f9d6752  92    placed  -61.1     -87,006      -10.0      not run   not run  14,981      ``place_repair.rst``
I    f9d6752  92    placed  -49.9     -37,973      +2.9       326       not run  14,651      ``place_repair.rst``
J    f9d6752  92    placed  -638.0    -4,124,814   +4.4       not run   not run  15,078      ``place_repair.rst`` (failed)
K    f9d6752  92    placed  -31.4     -9,156       -0.7       326       not run  14,521      ``place_repair.rst``
L    e7b4a23  92    placed  +31.0     0            0.0        not run   not run  14,557      ``place_final.rst``
M    e7b4a23  92    placed  +28.2     0            -5.6       317       not run  14,497      ``place_final.rst``
N    b7a6fa2  92    placed  +28.7     0            +0.1       1,175     not run  15,054      ``place_final.rst``
O    b7a6fa2  92    placed  +25.1     0            +0.4       not run   not run  15,069      ``route_first.rst``
Q    012ed1f  82    routed  -11.2     -11.2        +7.0       23        0        14,826      ``route_first.rst``
R    012ed1f  82    grt     +13.4     0            +5.1       37        not run  not read    ``route_first.rst`` (failed)
S    012ed1f  82    grt     -96.1     -1,757.5     +5.2       2         not run  not read    ``route_first.rst`` (failed)
T    012ed1f  82    grt     +27.9     0            +5.6       2         not run  not read    ``route_first.rst`` (failed)
U    012ed1f  82    grt     not read  not read     not read   1         not run  not read    ``route_first.rst`` (failed)
V    012ed1f  82    grt     +20.0     0            +6.8       1         not run  not read    ``route_first.rst`` (failed)
W    012ed1f  82    grt     0.0       0            -25.2      3         not run  not read    ``route_first.rst`` (failed)
X    012ed1f  82    eco     +14.4     0            +7.0       2         0        15,144      ``route_first.rst``
Y    012ed1f  82    eco     +19.2     0            +7.8       1         0        15,234      ``route_first.rst``
Z1   012ed1f  82    eco     +0.5      0            +8.0       1         0        not read    ``closure.rst``
Z3   012ed1f  82    eco     -158.2    -5,841.2     +8.1       3         0        14,819      ``closure.rst`` (failed)
Z4   012ed1f  82    eco     -47.0     -76.8        +8.1       3         0        not read    ``closure.rst``
Z5   012ed1f  82    eco     -9.4      -9.4         +7.3       1         0        not read    ``closure.rst``
Z6   012ed1f  82    eco     -52.8     -117.5       +8.3       2         0        not read    ``closure.rst``
Z7   eaf21e6  82    eco     +5.4      0            +8.1       3         0        not read    ``closure.rst``
Z8   eaf21e6  82    eco     -13.6     -13.6        +7.6       5         0        not read    ``closure.rst`` (not kept)
Z9   eaf21e6  82    eco     -52.5     -152.5       +8.3       2         0        not read    ``closure.rst`` (failed)
Z10  eaf21e6  82    eco     +8.4      0            +8.0       1         0        15,159      ``closure.rst``
Z11  bebcc1f  82    eco     not read  not read     not read   1         0        not read    ``waiter_mend.rst`` (failed)
Z12  bebcc1f  82    eco     +11.7     0            +8.0       0         0        not read    ``waiter_mend.rst`` (failed)
Z13  bebcc1f  82    eco     +25.9     0            +8.0       0         0        15,501      ``waiter_mend.rst``
===  =======  ====  ======  ========  ===========  =========  ========  =======  ==========  =============================

Runs Z1 to Z10 are on the specification's outline at RTL freeze. From run Z7 on the netlist is that
of commit eaf21e6, which declares two arrays packed and gives the same gates with the registers
renamed. Their WNS is the flow's final report on the layout constraints, where scan_en is timed at
one core period; the negative figures of runs Z4, Z5, Z6 and Z9 are scan_en paths into the data
macros that no mode times at that period, and those of runs Z3 and Z8 the drain path into the data
macros (``closure.rst`` gives sign-off's own figures). Runs Z11 to Z13 lay out the RTL of commit
bebcc1f, which mends the waiter store; their overflow is that of the router's own table for the
full route. Run Z13 is the final database.

Run Y was the final database before them (``build/flow/results/asap7/tanglang_l1t/eco/6_final.*``), built from
the frozen RTL with its 82 MSHR entries. ``floorplan_check.rst`` records the floorplan rules check,
including the deliberate failure on a turned macro, and ``own_checks.rst`` the own checks on the
final layout.

``signoff_final.rst`` records the whole sign-off runs of run Y in both modes, and those of runs Z10
and Z13, the last of which pass in both variants, ``mutants.rst`` the
mutant runs, ``faults.rst`` the planted faults of the design review findings and ``views.rst`` the
hand-off views of runs Z7, Z10 and Z13.
