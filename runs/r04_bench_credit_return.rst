================================================
r04 Bench link partner stopped returning credits
================================================

Run F01 passed eleven of the twelve bench runs. ``random +seed=2`` ended at
the watchdog::

  BENCH ERROR 216623.4 ns: 11 expected TLPs not delivered in 200000 ns
    pending at port 2: from port 3 serial 35 class 3 dw0 6060000f
    pending at port 2: from port 0 serial 39 class 0 dw0 4070801f

Port 2's heads were short of credits and two reservations held the others
back, as the scheduling rules require. The switch's takes at port 2 matched
the link partner's received TLPs one for one, but the partner's credit limits
had stopped rising (P0 12 of 35, Cpl0 5 of 13). The partner model kept its
pending returns in an array of queues, and Verilator 5.046 emptied an
element of that array on ``push_back`` or ``pop_front`` inside a function with
a variable index. Every receive therefore overwrote the class's pending
returns. The even seeds use short partner buffers and all showed it.

The model now keeps its returns in one flat queue. With the returns correct,
``ordering_credits`` showed that a TLP sent 11 ns after a ``TCVC_MAP`` write
was classified with the old map, since the map reaches the PCLK side through
a handshake crossing. The case tables now wait 300 ns after each map write,
and the interface states the bound. After the fix, F02 passed all twelve runs
and seeds 3 to 8 passed in a scratch run. The RTL was not changed.
