Planted faults of the review findings
=====================================

Each finding of the design review that the RTL or the macro model fixes now has a planted fault in
``tests/faults``: a patch that brings back the finding's failing case and nothing else.
``signoff/faults.toml`` names the bench run that must fail on each, and the sign-off command's
``faults`` check applies every patch to a copy of the project and runs the bench there
(``make faults``). The design review document lists the faults and the first error of each under
Planted faults.

First run
---------

The first 22 faults covered rows 1 to 3, 7, 8, 10, 16 to 30 and ran on the bench of ``98ee8c7``
(``signoff run signoff/tanglang_l1t.toml --only faults -j 6``)::

  PASS  faults       22 of 22 items passed, 512 s

Every fault was caught, but two did not fail where the review table said they would:

* The allocation bypass fault of row 20 failed only ``reset_both``, through the assertion
  ``one_entry_per_line`` in its random traffic. ``case_merge_across_replay`` made its stalls from
  hit reads, and no hit read is in D while the first miss is, so C never stalled at the edge at
  which the second miss first decides. Its sweep also left out the two edges after the allocation.
* The faults of rows 1 (match half) and 18 end the directed run by a hang before their own cases.

Probes beside the run found parts of three fixes that no run saw alone. With only the withheld cycle
for an entry whose tag is unwritten and which has nothing left to drain taken out (row 4), every
run passed. With only the starvation counter of row 26 let past 8, the longest gap between drained
responses stayed at 15 cycles, because the slot that is followed to D still serves the response.
With only the bank exclusion of row 29 at the replay edge taken out, every run passed, because that
edge is always a stall edge.

Bench changes
-------------

Two cases were added or rewritten in ``b911a8d``, and the RTL was not changed:

* ``case_merge_across_replay`` builds a 20-waiter list in the half of a second pending entry, then
  times that entry's two fills so that a drained read replays at every edge from one before to
  three after the first miss's allocation. It reads the replay counter to make sure that each
  round stalls.
* ``stall_free_under_hits`` leaves two tag writes pending under a hit every cycle, completes both
  entries one to three cycles apart in either order with an invalidate passing C near the second
  completion, and then expects MSHR_IN_USE to read 0 and a load of another sector of each line to
  send its miss within 100 cycles. The interface already requires an entry to free once its fills
  and responses are done, and a retried load to be decided again once its cause may have cleared.
  It gives no cycle bound, so the case allows 35 cycles after the last response before the read.

The row 26 and row 29 forms change nothing at the ports, and their planted faults break the whole
fix instead.

=========================================  ===================  ==============================
Fault                                      Bench of 98ee8c7     Bench of b911a8d
=========================================  ===================  ==============================
``allocation_bypass_lost_in_stall``        ``reset_both`` only  ``directed`` and ``reset_both``
``tag_unwritten_entry_never_withheld``     every run passes     ``stalls``
Bench time (``rtl_simulation_s``)          13.4 s               14.0 s
=========================================  ===================  ==============================

Second run
----------

With five more faults for rows 4, 6, 9, 11 and 12 and the fault above, 28 in all, at the bench of
``b911a8d`` and the fault list of ``f4f885b`` (``--only faults -j 5``, beside the function checks)::

  PASS  faults       28 of 28 items passed, 802 s

The function checks on the same bench (``--only lock,design,bench,coverage,mutants -D pace=ci``)
gave the figures of the whole runs: 14 of 14 bench items, 99.75% of lines and of branches, and the
same six mutant survivors (27 of 30 and 17 of 20 caught). The gate-level check on the synthesis
and the final netlists (``--only gatesim -j 8``) passed 20 of 20 items with the new bench in 417 s. The whole sign-off runs of the final
layout were made before the faults were listed, so they report the faults check as not applicable.

Not covered
-----------

Rows 5, 13 to 15 and 31 have no planted fault. Row 5 removed a line buffer that the RTL never had,
and the others are timing, power and floorplan findings that sign-off judges. The six mutant
survivors of the mutant check are unchanged by the new cases.
