Hand-off views
==============

``make views``, with the views targets of the commit that adds this record, wrote the hand-off views
of run Y's final layout (``build/flow/views/``) in 44 s: the GDS, the abstract LEF, the routed
netlist, its SPEF, both modes' SDC, and six timing models, one for each mode (func, shift) and
corner (slow, typ and fast, the sign-off's SS, TT and FF).

Each timing model is written in a session of its own with only its corner's libraries loaded, since
a session with several corners gives the fast model the slow clock-to-output delays and so hides hold
misses at the level above. Each is written from its mode's constraints with ``set_driving_cell``
taken out, since the model would otherwise count the port driver into every arc. The first views of
run Y had only the func mode at the slow and fast corners; the typical corner and the shift mode were
added so that the views match the integration notes.

The models' own conditions and one arc read from each (the first table entry of the rising
clock-to-output arc of ``rsp_valid``) show that each holds its own corner's delays:

===========================  ================  ==========================
Model                        Voltage, temp.    ``rsp_valid`` clock to Q
===========================  ================  ==========================
tanglang_l1t_func_slow       0.63 V, 100 C     495.3 ps
tanglang_l1t_func_typ        0.70 V, 25 C      372.4 ps
tanglang_l1t_func_fast       0.77 V, 0 C       304.1 ps
tanglang_l1t_shift_slow      0.63 V, 100 C     495.3 ps
tanglang_l1t_shift_typ       0.70 V, 25 C      372.4 ps
tanglang_l1t_shift_fast      0.77 V, 0 C       304.1 ps
===========================  ================  ==========================

Each model has 2,688 clock-to-output arcs; the shift models have two setup and two hold arcs more
than the func models (567 and 565), since func holds ``scan_en`` at 0 by case analysis.

Not done: no timing at a level above reads these models here, so they are checked only as above.
The layout tool warns that its models leave out path exceptions with ``-through`` or ``-to``, so a
model may be tighter than the block. The sign-off command does not judge the views.
