===========================================
r28 Clean make signoff at 4f567b4 (P27, T48)
===========================================

The machine was new and its build folder empty. ``make gds-psw_top``
started from that empty build at 866d21c (13 threads); 4f567b4 was
committed while the partition was being placed, and its changes from
866d21c (the top's pin order file, ``mk/handoff.mk`` and the README) are
inputs of no flow stage. ``make signoff THREADS=13`` followed on the same
build at 4f567b4 and ran no flow stage again. The whole run, synthesis to the last project check,
took 21:35 to 01:12 UTC.

Pin order
=========

At 866d21c ``make signoff`` stopped in ``make handoff``:
``constraints/psw_top.pins`` still gave release 1.0's top (die 7,623.36 by
1,413.72 um), while the top built from the committed floorplan is 7,389.60
by 1,383.48 um. Only the two floorplan scripts place pins. 4f567b4 holds
the file that ``scripts/pin_order.py`` wrote from this build's top
floorplan database (595 pins); the one written from the partition's
floorplan equalled the committed ``constraints/psw_port.pins``. In the
``make signoff`` below, ``make handoff`` wrote both files again from the
final databases and found each equal to the committed one.

The hand-off's pin check was run once more on the final databases with
``PIN_DIR`` naming a folder that held 866d21c's ``psw_top.pins`` and the
committed ``psw_port.pins``: it printed that ``psw_top.pins`` differs,
showed the first differing lines and failed (make exit 2). ``make
handoff`` was then run again with the committed files and passed.

Layouts
=======

Both levels differ from the layouts of the same inputs on the previous
machine (P26, T47), so they are named P27 and T48. WNS, TNS and hold are
``gen2`` at slow in ns, from the flow's reports.

================================  =======================  ==================
Stage                             P27                      P26
================================  =======================  ==================
Final setup, hold slow / fast     0 / +0.076 / +0.009      0 / +0.062 / +0.002
SRAM output buffers (first ECO)   21                       20
================================  =======================  ==================

================================  =======================  ==================
Stage                             T48                      T47
================================  =======================  ==================
Placement                         -0.775 / -46.0           -0.474 / -33.9
Clock tree                        -0.504 / -19.6           -0.805 / -55.0
Global route                      -0.136 / -0.587          -0.511 / -25.1
ECO input, extracted              -0.199 / -1.518          -0.144 / -0.617
ECO, weak gates buffered          9                        9
Reroute global route overflow     0                        0
Detailed reroute                  0 after 14 iterations    0 after 11
Sizing rounds (input, routed)     -0.281, +0.022, +0.023,  -0.463, -0.229,
                                  +0.055                   -0.182, -0.071
fix5, fix6                        nothing to change        two slew buffers
Shift ECO                         -0.089 at               +0.336 after
                                  ``u_port0/scan_in[1]``,
                                  wire buffers thinned
Final                             +0.055 / 0, hold +0.194  -0.071 / -0.071,
                                  slow, +0.033 fast        hold +0.055 fast
================================  =======================  ==================

The picture of T48's final layout is ``runs/t48_psw_top_final.png``.

make signoff
============

The last lines of ``make signoff THREADS=13``::

  make signoff: handoff            pass
  make signoff: signoff-psw_port   pass
  make signoff: signoff-psw_top    pass
  make signoff: gate-checks        pass
  make signoff: grant-latency      pass
  make signoff: flat-timing        pass
  make signoff: clock-tree-check   FAIL
  make signoff: ir-sum             pass
  make signoff: check-outline      pass
  make signoff: check-floorplan    pass

make exited with 2 because ``clock-tree-check`` failed.

S44, ``signoff run signoff/psw_port.toml -j 13 --record`` on P27:
``SIGNOFF PASS psw_port: 29 passed``; setup 0 ns (``scan_in[1]`` to
``scan_lockup_1``, at its bound), hold +0.008811 ns at fast (same path),
shift setup +2.300 ns; gatesim 16 of 16, mutants 90% and 90%, IR 0.109%
(VSS), power 41.403 mW, DRC, LVS. It wrote 18 figures to
``runs/signoff.csv``.

S45, ``signoff run signoff/psw_top.toml -j 13 --record`` on T48 with S44's
partition run: ``SIGNOFF PASS psw_top: 30 passed``; setup +0.054748 ns
(``gen2`` slow, ``u_port3/head_vc[2]`` to
``u_sched.source_class_select_q[20]``), ``scan_out[7]`` output setup
+0.248 ns, ``gen1`` +2.172 ns, ``shift`` +0.834 ns; hold +0.033485 ns at
fast (``u_sched.return_hdr_q[2]`` to ``u_cfg.subordinate_q[7]``);
crossings 10 of 10, gatesim 24 of 24, mutants 86.7% and 75%, IR 0.195%
(VDD), clock slew 65.5 ps at typical, power 232.66 mW, DRC, LVS,
``levels``. It wrote 20 figures to ``runs/signoff.csv``.

The project's own checks, with the flow's parasitics where they time:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Scan flush             2 partition chains and 8 top chains shift, pass
Four-state reset       19 partition and 88 top outputs known, pass
Switch-over            18 passed: shortest phase 3.636 ns, both gate enables
                       high 0 times; reversal sweep from both clocks, 0 trials
                       failed
Grant latency          7 cycles on every line of the 12 bench runs, pass
Flat timing            pass: ``gen2`` slow +0.327 ns setup, +0.166 ns hold,
                       fast hold +0.040 ns; ``gen1`` slow +2.198 ns;
                       ``shift`` slow +0.639 ns; credit gating +0.617 ns
                       (``gen2`` slow, ``u_sched.grant_dest[0]``)
Core clock tree        FAIL: skew 0.728 ns in ``gen2`` and ``gen1`` (limit
                       0.6 ns); insertion 4.957 ns ``gen2``, 4.890 ns
                       ``gen1`` (limit 5.1 ns); latest
                       ``u_port1/u_egress.storage_q[1071]``, earliest
                       ``u_bus.first_b_q[6]``
PCLK trees             pass: insertion 2.015 ns, skew 0.233 ns at most
IR sum                 0.30% (partition 0.11%, top 0.19%), limit 3%, pass
Outline                pass: channels 39.84 um, utilization 55.8%
Floorplan              9 passed on the placed partition, pin order among them
=====================  ==========================================================

``make clock-tree-check`` was run once more outside ``make signoff`` with
S44's and S45's slow parasitics (``PORT_SPEF_slow`` and ``TOP_SPEF_slow``
naming ``build/signoff/LEVEL/parasitics/slow_1p08V_125C.spef``, output in a
folder outside the build): skew 0.719 ns in both modes, insertion 5.042 ns
(``gen2``) and 4.970 ns (``gen1``), the same latest and earliest sinks. It
failed as well.

What is open
============

The core clock skew across both levels, 0.728 ns (flow parasitics) and
0.719 ns (sign-off's), is over its 0.6 ns limit, so ``make signoff``
fails at ``clock-tree-check``; every other step passed. The latest sink
lies in ``u_port1`` and the earliest is a first merge register of the
top's bus. No change to the clock tree was made in this work, and
``signoff run --release`` was not run.
