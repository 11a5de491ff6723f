Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and needs
26 and 14 of them caught. The last runs pass both bars with the testbench of 16201c0 and the frozen
RTL at 82 MSHR entries; the whole func sign-off run on run Y left the same six survivors
(``runs/signoff_final.rst``).

=====================  ==========  ====  ==============  ===============  ========
Run                    Bench       MSHR  All modules     Control logic    Verdict
=====================  ==========  ====  ==============  ===============  ========
first function run     6b05666     112   20 of 30        17 of 20         FAIL
ci1 (fresh clone)      b7a6fa2     92    20 of 30        17 of 20         OPEN
mutant-check           2ed2718+    92    21 of 30        17 of 20         OPEN
mutants-v              d9c02df     92    24 of 30        17 of 20         OPEN
mutants-v2             bab2ed6     82    25 of 30        17 of 20         OPEN
mutants-v3             16201c0     82    27 of 30        17 of 20         pass
func sign-off, run Y   ab56e3b     82    27 of 30        17 of 20         pass
=====================  ==========  ====  ==============  ===============  ========

The check's own run of mutants-v3 ends in FAIL only because the pending row for mutants no longer
has anything under it::

  FAIL  mutants      2 of 3 items passed, 1018 s
          fail pending/*: nothing fails under the pending row tanglang_l1t:mutants: remove the row

In all three of the last runs the check could not try the survivors for equivalence or for
differences that no output uses. Its proof did not finish in 15 minutes, and its spread analysis
ended with exit -9, so every survivor below is a real survivor to the check.

Survivors and the cases that answer them
----------------------------------------

mutants-v (RTL d9c02df at 92 entries) left three survivors that change behaviour at the ports:

* ``u_waiter_store.read_vector`` with slot 48 decoded as slot 49 on the walk. Slot 48 is freed one
  read late, or one read early while another list still waits in it. The directed run now interleaves
  two waiter lists, drains one, lets merges into a third entry take the freed slots and then drains
  the other. On a scratch copy of the RTL with either decode fault a response carries another load's
  payload. mutants-v3 catches it in the random run.
* ``u_mshr.late_vector`` with ``tag_written`` stuck at 1 for entry 78. The entry frees one edge
  before its tag is written, and a load decided at that edge finds neither the entry nor the tag and
  misses again. The sweep of late frees had never made entry 78 free late. Each sweep step now leaves
  two victim tag writes pending under hits, completes the younger one-sector entry first and loads its
  line at every edge, so every entry from 1 to 81 frees late once. The line's second miss fails the
  directed run.
* ``u_mshr.late_vector`` reading entry 95 for entry 91. At 82 entries it left the draw.

mutants-v2 added one more on the RTL with the row 26 fix:

* ``u_lookup.starved_q`` never set. The block then withholds a second cycle for a starved drained
  response whose slot is already on its way. The stalls run now counts the withheld cycles of a
  twelve-waiter drain under a hit every cycle, with the line in the other half from the hits so that
  no fill replays a read. The interface allows one for the first waiter and one for each drained
  response. The fault gives 13, the RTL 12.

Survivors that change nothing the specification fixes at the ports, so no rule can be tested:

* ``u_apb_regs.counter_read_q`` cleared when a transfer ends. Every core-side access loads it again
  before it is read.
* A counter's bit 41 inverted (``u_counters.high_q``). It shows only once a counter passes 2^32
  events, far beyond any run.
* ``u_test_clock.phase_q[1]`` and ``u_test_clock.pclk_enable_q`` stuck at 0. They only choose which
  flops advance during shift, and the RTL ties ``scan_out`` low, so only the stitched netlist's shift
  simulation can see them. The sign-off command's bench rules bar a bench from reaching inside the design, so
  no bench run can watch the group clocks either.
* Waiter bank 0 enabled in every cycle. The extra reads are never used, because a payload is taken
  only at the edge after its own read.
* ``u_cdc.config_seen_q`` inverted. The core takes a new CONTROL or MSHR_LIMIT value about two cycles
  sooner, and the interface only bounds that delay from above.

Before and after
----------------

=========================================  ============  ============
Survivor                                   mutants-v     mutants-v3
=========================================  ============  ============
waiter slot 48 walk decode                 survived      caught
entry 78 freed before its tag write        survived      caught
entry 91 late vector reads entry 95        survived      not drawn
starved slot reservation never set         not drawn     caught
the six above without a port rule          survived      survived
=========================================  ============  ============

The ten bench runs took 18.4 s together in the sign-off bench check of 16201c0, against 20.5 s in
mutants-v, and the coverage check gives 99.75% of lines and of branches. Every run also passes in the
simulator with a two-state random start.
