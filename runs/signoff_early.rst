Early sign-off on the placed design
===================================

The early sign-off run reads the placed DEF with ideal clocks and no parasitics, in both modes (func
and shift) and at both corners:

  signoff run signoff/tanglang_l1t.toml --early build/flow/results/asap7/tanglang_l1t/base/3_place.def

Run N (the current placed database) gave the same five passes on 66,411 timed endpoints, in 9
minutes. Run M gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 28 s
          note: only taps were judged, by the rows and by the 100894 of 100894 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 585 s
  PASS  constrained  19 of 19 items passed, 586 s
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  sdc          23 of 23 items passed, 588 s
  figures: timed_endpoints=64885 exceptions=9 excepted_endpoints=376 max_delays_ns=0.8333
  SIGNOFF PARTIAL tanglang_l1t-func (not signed off): 5 passed

Run D, on the 112-entry netlist and the earlier outline, gave the same five passes (68,027 timed
endpoints) in 14 minutes.

SIGNOFF PARTIAL is the best verdict an early run can give. It judges neither slack, nor legal
placement, nor clock latencies. The scan chains are not stitched, so inputs that drive nothing yet
(scan_in) and the delays of scan_out were not judged either.
