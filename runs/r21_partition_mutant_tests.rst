========================================
r21 Bench runs for the partition mutants
========================================

S37 left the partition at SIGNOFF OPEN on its mutant score alone, 83.3% over
all modules against the 85% bar (25 of 30). Two bench runs were added to the
partition's sign-off, each from a rule of ``doc/interface.rst``, and the
mutant check was run on the tree before them (F36, a clean export of
830bbd7) and with them (F37). Neither the RTL nor the limits changed.

Survivors
=========

The survivors of F36 are listed below.

======  ==================================================================================
Mutant  Change
======  ==================================================================================
1       ``u_egress.in_valid_q`` is never reset
2       ``u_reset.core_request_q`` stuck at 1 in ``if (!core_ack_sync)``
11      ``u_config.completer_id_q`` is never reset
17      ``scan_mode`` stuck at 0 at pin S of ``u_pclk_mux.u_cell``
28      ``u_credit.core_limit_data_q[0]`` bit 0 stuck at 0
======  ==================================================================================

Mutant 17 needs a PCLK tree that differs from SCAN_CLK in scan mode. The
bench drives every ``pN_pclk`` pin with SCAN_CLK once ``scan_mode`` is 1,
so in ``switchover`` the mux picks the same clock either way. The table
operation that enters scan mode can now hold the ``pN_pclk`` pins low
instead (0fc16cb). Run ``scan_clocked`` sends traffic through every port,
enters scan mode with the pins held, and sends traffic again. The scan
interface row of ``doc/interface.rst`` puts SCAN_CLK on every tree, so the
PCLK trees must run from ``core_clk`` alone.

Mutant 28 adds one data credit at each credit snapshot while a class's limit
is odd, since each later snapshot owes the rise of the limit over an even
copy. The existing exact-limit sequences use even data limits. Run
``odd_limits`` (dc6b3ac) gives each port in turn 9 data credits in P0, C0,
P1 and C1, keeps them for 2 us, then holds its returns while a 32 DW and a
1 DW TLP of each class use the 9 credits. A second 1 DW TLP of each class
must wait for the returns (``doc/interface.rst``, section 3.2). The other
generated tables came out byte for byte as before.

Results
=======

On the mutants the two runs fail as intended. The lines come from
``mutants/runs/28.log`` and ``17.log`` of F37::

  BENCH ERROR 6636.7 ns: port 0 tx: credit overflow in class 5 (header 3 of 4, data 10 of 9)
  BENCH ERROR 14870.6 ns: port 1 tx: credit overflow in class 5 (header 3 of 4, data 10 of 9)
  BENCH ERROR 45591.3 ns: 14 expected TLPs not delivered in 40000 ns

Mutant 28 shows in class 5 (C1), not in class 0, because the mutant's
index counts the elements of the flattened array. The run holds odd limits
in every posted and completion class, so the index does not matter.

==============================  ==================  ==================
Figure, ``psw_port`` mutants    F36 (830bbd7)       F37 (dc6b3ac)
==============================  ==================  ==================
All modules                     83.3% (25 of 30)    90% (27 of 30)
Control logic                   90% (18 of 20)      90% (18 of 20)
Survivors, all modules          1, 2, 11, 17, 28    1, 2, 11
Survivors, control logic        103, 106            103, 106
Time, 2 threads                 631 s               606 s
==============================  ==================  ==================

The three survivors cannot be reached from the ports. The reasons, read from
the RTL, are given in ``doc/spec.rst``, section 15.2.

Bench runs
==========

``signoff run --only lock,design,bench`` passed at both levels on 830bbd7
(F36) and with the new runs (F38). The checks' times, with 2 threads beside
a layout run on the other cores, are listed below. Most of each is the
Verilator build, and the spread between runs comes from the machine's load.

==============================  ==================  ==================
Figure                          F36 (830bbd7)       F38
==============================  ==================  ==================
Top, bench check                68 s, 12 runs       54 s, 12 runs
Top, sum of simulations         15.7 s              15.2 s
Partition, bench check          66 s, 6 runs        51 s, 8 runs
Partition, sum of simulations   13.9 s              9.7 s
``odd_limits``                  --                  0.52 s, 35 us
``scan_clocked``                --                  0.17 s, 16 us
==============================  ==================  ==================

The top's bench is unchanged, since its twelve runs are the most it accepts.

Netlists
========

``gatesim`` was run on the two new runs alone (F39), from a scratch copy of
the partition's configuration whose bench lists only them, on the
synthesized and final netlists in ``build/psw_port``. By their file dates
these are the synthesis of the mended RTL and the final netlist of P23. All
four items passed from three random starts and from all ones, in 200 s::

  synth/test=odd_limits pass passes from seed1, seed2, seed3, ones
  synth/test=scan_clocked pass passes from seed1, seed2, seed3, ones
  final/test=odd_limits pass passes from seed1, seed2, seed3, ones
  final/test=scan_clocked pass passes from seed1, seed2, seed3, ones

Sign-off
========

S38 ran the whole sign-off of P23 with the eight runs (``signoff run
signoff/psw_port.toml -j 2 --record`` at efe50e4, 7,100 s, most of it in
``drc``)::

  PASS  coverage     3 of 3 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS psw_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of S37 (setup 0 ns, hold +0.052 ns at fast, power
41.021 mW), so ``runs/signoff.csv`` is unchanged.
