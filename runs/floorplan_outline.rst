Floorplan outline and pin plan
==============================

The core is sized so that standard cells, taps and macros fill 63% of it once the flops are swapped
for scan flops, as the sign-off utilization counts it. The areas below were measured in the
floorplan database of run M (RTL at commit e7b4a23, 92 MSHR entries).

==========================================================  ==========
Item                                                        Area (um2)
==========================================================  ==========
Standard cells as synthesized                               12,215
After the flow's floorplan sizing pass                      12,242
After the scan swap (18,593 flops, +0.0729 um2 each)        13,597
After taps and end caps (2,802 cells)                       13,707
Macros (16 data, 2 tag, 4 waiter, by their LEF)             29,418
Total                                                       43,125
==========================================================  ==========

The core area is 43,125 / 0.63 = 68,452 um2. At 1.8 to 1 that is 351.0 by 195.0 um, rounded to
whole sites (0.054 um) and rows (0.27 um): 6,500 sites by 722 rows, 351.000 by 194.940 um, which
gives 63.03% and 1.801 to 1. The die adds 2.16 um (40 sites, 8 rows) on each side for the pins, so
it is 355.320 by 199.260 um, set in ``flow/config.mk`` as ``DIE_AREA`` and ``CORE_AREA``. The
outline follows the netlist: runs A to C used an estimate, D the 112-entry netlist (353.106 by
196.290 um) and E to L the first 92-entry netlist (349.650 by 194.130 um). It must be derived again
at RTL freeze.

Data row
--------

Each column pair is 16.72 + 8.0 + 16.72 = 41.44 um wide, so the eight pairs take 331.52 um and
leave 9.7 um at each side of the data row. That is narrower than the 14 um a row needs to get a tap,
so both side strips are blocked, as are the eight 8 um channels. The data row sits 15 um under the
north edge of the core, and the tags and waiters 10 um under the data row, with 24 um of logic
between the tags and the inner waiters.

North edge pins
---------------

The north edge is 355.3 um long and holds 1,488 pins: 1,024 response data bits, 212 response
metadata bits, rsp_valid, and 251 request bits.

==================================  =====  ============  ==========  ==============
Pins                                Layer  Span (um)     Pitch (um)  Tracks per pin
==================================  =====  ============  ==========  ==============
rsp_data, 128 over each column      M5     41.44 each    0.324       6.7
Request and response metadata, 464  M7     214.4         0.462       7.2
==================================  =====  ============  ==========  ==============

The placer needs two tracks between pins, 0.096 um on M5 and 0.128 um on M7, so either layer alone
could take the whole edge (3,701 pins on M5). Each request field sits next to the response field that
echoes it (req_mask[t] beside rsp_mask[t], and so on).
