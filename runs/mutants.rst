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

Draw after the packed arrays
----------------------------

Declaring the MSHR file (``u_mshr.entry_q``) and the sector state (``u_sector_state.state_q``) as packed
arrays left the netlist unchanged but moved the draw. The mutant check of the test command then failed
its first bar, while the control bar still passed::

  all modules     25 of 30 caught, at least 26 needed
  control logic   18 of 20 caught, at least 14 needed

Seven mutants survived. Only one of them changes what a port rule of the Tanglang-L1T interface fixes
in a run of bench length, and it now has a directed case.

=======  =================================================================  ===============================
Mutant   Change                                                             Outcome
=======  =================================================================  ===============================
29       ``u_mshr.match_q[45]`` set instead of cleared when entry 45 frees  caught by the stalls run
         while C is stalled
4        ``u_apb_regs.counter_read_q`` cleared when a transfer ends         no rule can see it
28       ``u_apb_regs.counter_read_q`` inverted when a transfer ends        no rule can see it
22       bit 17 of ``u_counters.high_plus_q`` inverted                      no short run reaches it
7        ``u_test_clock.phase_q[1]`` stuck at 0                             shift only
103      ``u_test_clock.pclk_enable_q`` stuck at 0                          shift only
104      waiter bank 0 enabled in every cycle                               no rule can see it
=======  =================================================================  ===============================

Mutant 29 is the loop's constant for entry 45 alone, so it shows only when that entry frees while a
stall holds a load in C. The load then finds the freed entry as a late hit and reads the entry's way
instead of its own. No run had caught it because an entry almost never frees while a stall holds a
load in C. The withheld cycles that make room for a tag write or a first waiter leave C or the D slot
empty at that moment. On a scratch copy of the RTL with the fault on every entry, the directed run's fill
bursts under hits did stall such a load once, but the freed entry was the lowest free one and the stall
lasted another cycle. The entry was therefore written as the next allocation and named the load's own
way.

The stalls run now ends with a sweep of 75 steps. In each step one one-sector miss in half 1 and six
whole-line misses take consecutive entries, the whole-line ones in way 2 of sets whose ways 0 and 1
hold hot lines. Their fills arrive one a cycle under hits to half 0, so reads replay and first waiters
stall the hits at their deadline. The one-sector entry frees first and stays the next allocation, so
an entry that frees during a stall keeps its fields. Each step holds one more entry with a slow fill,
so the frees move up through the file from entry 3 to entry 77. The hit held in C must return its own
line's data under the data rule (Tanglang-L1T interface, Ordering and data). On the mutant it returns
the data of way 2::

  $ sh build/signoff/function/mutants/runs/29.log.cmd
  [42013000] BENCH ERROR cycle 50016 hit beside a fill burst dest=07b79 kind=1 line=00007008e set=14
             sectors=1111 mask=407781f0 accepted@50007: sector 0 data b12c2775... matches no fill of the line
  BENCH FAIL 4 errors

On the scratch copy with the fault on every entry, the sweep reads a wrong way through each of
entries 3 to 77. Entries 0 to 2 and 78 to 81 are not reached by this case. The sweep keeps its hits out
of ``stalls_hit_latency_max``, because no latency bound holds at one fill a cycle, and reports its own
maximum of 9 cycles.

The other survivors change nothing that a short run can see at the ports:

* Mutants 4 and 28 change ``counter_read_q`` only at the end of a transfer. The register is read only
  while a core-side access waits, and every such access loads it again when it starts, so both are
  equivalent to the RTL.
* Mutant 22 sets bit 41 of a counter at the first carry out of the low 24 bits. COUNTERi_HI then reads
  0x0200 instead of 0, but only after 2^24 counted events (about 14 ms of core time). That takes about
  15 minutes of simulation, against 40 s for all runs together, and no register presets a counter.
* Mutants 7 and 103 keep the group 3 gate on ``pclk`` closed in shift. In functional operation the gate
  is held open through its test pin. In the RTL ``scan_out`` is tied low, and both resets must follow
  shift (Tanglang-L1T interface, Test ports), so only the shift simulation of the stitched netlist can
  see them.
* Mutant 104 adds reads of waiter bank 0 in idle cycles. A payload is taken only at the edge after its
  own read, so the extra reads are never used.

The sign-off bench check (``--only lock,design,bench``) passes with all ten runs. The stalls run now
takes 50 us of simulated time instead of 37 us, and the ten runs took 11.5 s together. The mutant check
alone (``--only mutants``) then passes both bars in 447 s, with the same draw::

  PASS  mutants      2 of 2 items passed, 447 s
  all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its proof again settled none of the six survivors above, so they still count against the bars.

======================  ============  ================
Survivor                Before        After
======================  ============  ================
29, entry 45 match      survived      caught (stalls)
4, 28, 22, 7, 103, 104  survived      survived
all modules             25 of 30      26 of 30
control logic           18 of 20      18 of 20
======================  ============  ================

Not run: the gate-level bench (gatesim) and the coverage check with the new case, and the whole
function sign-off.

The waiter store mend
---------------------

The mend of commit ``bebcc1f`` keeps the draw, since the mutants are drawn from the RTL's logic and
the same 30 and 20 came up, but it turned one caught mutant into a survivor. Mutant 9 keeps
``u_drain.next_bank`` on the issuing first waiter's bank in the cycle in which it issues, in place of
the bank of the walk's next response. Before the mend C then excluded the wrong bank, a waiter write
met the walk's read, and the assertion of one access a cycle caught it. After the mend the bank is
only a preference, and the mutant costs the walk one D edge, which no bound of the bench saw. The
mutant check with the test command's time-outs on commit ``368b622`` then failed the all-modules bar::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  note: survivor 9 (all): rtl/l1t_drain.sv:230: '!first_issue' stuck at 1, in the logic of u_drain.next_bank

By the specification a waiter write never takes a D edge from the drain while another bank has a free
slot. The directed case ``case_first_waiter_beside_walk`` drains a 64-waiter list in bank 0 with no
hits, serves a second entry's first waiter between two of its responses and appends merges to a third
entry at every edge around it, in three rounds one cycle apart. The walk's responses around the first
waiter must be 2 cycles apart and back to back after it; on a scratch copy with the mutation they are
3 cycles apart in each round. With the case (commit ``bbcab8b``) the same check passes::

  all pass 86.667 % (at least 85), 26 of 30 caught
  control pass 90 % (at least 70), 18 of 20 caught

The survivors are the six of the table above (4, 28, 22, 7, 103 and 104).
