============================================
r24 Gated reset registers from random starts
============================================

S39 failed gatesim because registers with an asynchronous reset kept their
random start values. Such a register only sees its reset in an event-driven
simulation on a falling edge of the reset or on a clock edge while the reset
is low. A reset that is low from time zero has no falling edge, and a
register behind a closed clock gate gets no clock edge, so it leaves reset
with its start value (record r23: ``u_port3.u_credit.consumed_hdr_q`` at
210, so port 3 was owed 62 headers and never served). The resets inside the
partitions come from synchronisers, whose output has no falling edge either
when its own start value is 0.

Fix
===

Commit 4930d04 changes the RTL, the bench and the top's synthesis:

* The six partition register gates in front of reset registers take
  ``test_enable || !rst_n`` of their domain as test enable
  (``port_credit`` ``u_limit_gate`` and ``u_consumed_gate`` on PCLK and
  ``u_limit_gate`` on the core clock, ``port_handoff`` ``u_source_gate`` and
  ``u_target_gate``, ``port_desc_queue`` ``u_route_gate``).
* The top's 107 inferred gates are built as ``psw_top_register_gate``
  (``flow/psw_top/register_gate.v``), whose test enable is
  ``scan_en | !top_rst_n``. Synthesis maps it to one ``sg13g2_nand2b_1``.
  The top floorplan connected every gate's test enable to ``scan_en`` again,
  which would have undone this, so it now only checks that each gate has
  one.
* The bench drives every reset high at time zero and low 1 ps later, and
  ``checks_on`` is declared 0, so no port monitor judges the design in that
  picosecond.
* The clock root's select in force took ``core_rst_n`` straight, and the
  crossings check failed it as a reset synchroniser whose first stage feeds
  three flops. It now has its own REFCLK reset synchroniser
  (``u_clock_root.u_ref_reset_sync``). The mux's crossing entry names the
  enables as ``u_clock_root.u_sync_*.stage2_q_reg``, because the CORE_PLL
  enable drives its gate's ``GATE`` pin unbuffered in T44, where the mode's
  case analysis holds its whole net constant, so it matched no crossing.

Gate-level runs
===============

The runs below are scratch Verilator builds outside the project, with
``--x-initial unique --x-assign unique``: the top's synthesized netlist
with cell models from the typical Liberty, the partitions and the bench as
RTL, started with ``+verilator+rand+reset+2`` and a seed, or with
``+verilator+rand+reset+1`` (all ones).

The results are listed below.

==================================  ===============  ==============  ==========
Run and tests                       Top synthesis    Starts          Passed
==================================  ===============  ==============  ==========
F46, all 12 bench tests             4930d04          seeds 1 to 3,   48 of 48
                                                     all ones
F46, workload, ordering_credits,    4930d04          seeds 4 to 40   111 of 111
gen1
F47, workload, ordering_credits,    gates on         seeds 4 to 40   89 of 111
gen1                                ``scan_en``
==================================  ===============  ==============  ==========

F47 differs from F46 only in the top's synthesis script, taken from the
commit before 4930d04, so its 107 gates open on ``scan_en`` alone. Its 22
failures come from eight seeds (8, 12, 14, 17, 18, 22, 34 and 35), for
example::

  gen1.seed12        BENCH ERROR 3390.4 ns: port 3: class 3 released more credits than sent (header 1 of 0, data 8 of 0)
  workload.seed34    BENCH ERROR 2316.7 ns: port 0 tx: unexpected TLP of 35 DW, header 40000020 100001ff 81000300 3000075a

The partition netlists and the final top netlist were not simulated in
these runs. Sign-off's gatesim check on both levels waits for their new
layouts.

Mutants
=======

The new RTL moves the top's mutant draw. ``make mutants`` on 4930d04 (F48)
caught 25 of 30 over all modules (83.3% against the 85% bar) and 15 of 20
in control logic. Survivor 4 holds ``!snapshot_loaded`` at 0 in
``u_port3.u_credit`` for class 5 (completions on VC1), so the first snapshot
after a core reset owes the whole data limit counter instead of the limit
less the consumed count. The mutated netlist's six copies of that condition
showed which class it was.

``core_reset``'s case with credits partly used across a core reset covered
only posted writes at ports 0 and 1, with both limits binding. It now
covers every class of both VCs at all four ports (``model/gen_cases.py``,
5ca130c). The header limits bind at ports 0 and 2 and the data limits at
ports 1 and 3. Completions and reads are sent before the writes, since a
write that waits for its credits holds back every later read and
completion from its source. The first version (0b413ee), which sent them
after the writes, still let the mutant survive. With the new case, the
mutant's own repeat command fails::

  BENCH ERROR 52338.4 ns: port 3 tx: credit overflow in class 5 (header 3 of 8, data 12 of 8)

The unmutated bench passes at both levels (``lock``, ``design`` and
``bench``).

Trial placement
===============

A scratch build of the top on this RTL with P23's views (``make
BUILD_DIR=... grt-psw_top``, stopped in global routing once P25's views
were written) placed at -0.649 ns (TNS -35.0 ns) and read -0.757 ns (TNS
-78.7 ns) after the clock tree, against T44's -1.580 and -1.089 ns. The
nand2b that opens the top's gates in reset drove the test enables of the
107 gates and their 40 cluster copies through the placer's buffers; those
paths were not read on their own.
