Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and needs
26 and 14 of them caught. Both runs below used the testbench of the commit named and the RTL at 92
MSHR entries or, for the first, at 112.

=====================  ==========  ==============  ===============  ========
Run                    Commit      All modules     Control logic    Verdict
=====================  ==========  ==============  ===============  ========
first function run     6b05666     20 of 30        17 of 20         FAIL
ci1 (fresh clone)      b7a6fa2     20 of 30        17 of 20         OPEN
mutant-check           2ed2718+    21 of 30        17 of 20         OPEN
=====================  ==========  ==============  ===============  ========

The draw hit single MSHR entries (47, 76, 78) and a single set (32), which the first directed cases
did not reach. Commit 7cbbcd0 sweeps merges and fast fills over every MSHR entry and missing sectors
over every set; each of those survivors then failed in a scratch copy of the RTL. No whole mutant
run has been made on 7cbbcd0 yet, so its score is not known.

Survivors answered by a new check, each seen to fail on a scratch copy of the RTL with the mutant:

====================================================  ===========================================
Survivor                                              Check that now fails
====================================================  ===========================================
late free lost for one MSHR entry                     MSHR_IN_USE must read 0 once quiet (directed)
merge loses sector 2 for one entry                    merge sweep over every entry (directed)
way 1 sector 0 set by any fill in one set             missing-sector sweep over every set (directed)
miss queue full at 6 instead of 8                     12 loads with miss_ready low (stalls)
APB reset released one edge early                     apb_pready low until the third pclk edge (reset_apb)
====================================================  ===========================================

Survivors that change nothing the specification fixes at the ports, so no rule can be tested. They
stay survivors, and the bars allow for some:

* ``u_apb_regs.counter_read_q`` cleared when a transfer ends: every core-side access reloads it
  before it is read.
* ``u_apb_regs.counter_read_q`` inverted, and a counter's bit 41 stuck: they show only once a counter
  passes 2^32 events, far beyond any run.
* ``u_test_clock.phase_q[1]`` and ``u_test_clock.pclk_enable_q`` stuck: they choose which flops
  advance during shift, and the RTL ties ``scan_out`` low, so only the stitched netlist's shift
  simulation can see them.
* waiter bank 0 enabled every cycle: the extra reads are never used.
* ``u_cdc.config_seen_q`` inverted: the core takes a new configuration about two cycles sooner, and
  the specification only bounds that delay from above.
* late free with ``tag_written`` stuck at 1: no effect was found at the ports. It is not proved
  equivalent, because the check's own proof did not finish in its time.

Two survivors of the last draw (a waiter-slot read decode bit, and an entry index bit of the late
vector that points beyond the 92 entries) were not analysed.
