==================================================
Kinross-PSW design review
==================================================

The plan of the switching core was reviewed against the requirements before
any design work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock
and power plans, and the design's own hazards. Eleven findings (R1 to R11)
came from the first review. The changed plan was reviewed again and six more
cases (C1 to C6) were found. One risk was noted without a finding (P1).
Later work added the four counterexamples of the Murphi models (M1 to M4),
the faults found in the RTL, its bench and its interface (F1 to F5), and a
timing finding of the routed top that changed the RTL (T1).

Every finding is listed below with its failing case, its severity, the fix now
in ``doc/spec.rst``, and the run that shows the fix. A row is closed only
where that run has passed. Bench results are those of the RTL at commit
b1414ac, or at 347be03 where that commit is named (``doc/spec.rst``, section
15.2). Those results are of the RTL, and the final netlists of both levels
pass the bench in sign-off's ``gatesim`` check (S10, S11).

===  ==============================================  ========  ============================================  ========================================  ======
ID   Failing case                                    Severity  Fix, or the reason for none                   Test or run                               Status
===  ==============================================  ========  ============================================  ========================================  ======
R1   A CfgRd0 from the host to the upstream bridge   high      Configuration requests to the bridges go in   bench ``routing`` passed at b1414ac:      closed
     has no bus destination and no slot for its                the source's slot to ``top_cfg``, which       in-band enumeration of all four bridges,
     completion, so enumeration stops. No request              answers in a held slot of the same source. A  MRd outside every window
     that needs a UR completion can be answered                non-posted request without a route gets a UR
     either.                                                   completion built at its source.
R2   A TLP for a port in reset, or without a route,  high      Such TLPs are discarded at their source with  bench ``malformed`` passed at b1414ac:    closed
     is never granted. It holds its queue and                  their credits released. Non-posted ones get   port 3 held in reset while traffic to it
     credits, so a write to port 3 with port 3 in              UR, and broadcasts leave out ports in reset.  and to the others, and broadcasts, go on
     reset stops every posted TLP from port 0, and
     the completions and broadcasts behind it.
R3   With one line per header credit, a 64-bit       high      Each region holds 2H + D lines. The longest   bench ``ordering_credits`` passed at      closed
     128-byte write with digest (37 DW, 10 lines)              TLP is 10 lines, which the egress FIFO also   b1414ac: longest TLPs with the
     took 10 lines against 9 reserved, so two such             holds.                                        destination blocked until the regions
     writes within the credits overran the region.                                                           are full
R4   TC7 on VC0 at the upstream link and on VC1 at   high      ``top_route`` returns the egress VC from the  bench ``ordering_credits`` passed at      closed
     link 1: writes took port 1's VC0 credits,                 destination's TC/VC map, and credits are      347be03: different TC/VC maps on two
     overflowed the endpoint's VC1 buffer, and VC0             checked and taken for that VC.                links, credits counted per egress VC.
     traffic to port 1 stopped.                                                                              The broadcast VC is F2, closed at
                                                                                                             65cd557
R5   Ports 2 and 3 send 5-line writes to port 0 and  high      The first source refused at a destination     bench ``ordering_credits`` passed at      closed
     port 1 sends a 9-line write. The shorter TLPs             reserves it, for room or for that class's     b1414ac: mixed sizes converging on one
     always find room first, and the 9-line write              credits, until its TLP starts.                port, every waiting source served within
     was granted once in 200,000 cycles of a cycle                                                           10 TLPs from the others. Not
     model.                                                                                                  model-checked
R6   One TLP per source from the heads of ordered    medium    None. It is a stated limitation of the        bench ``workload`` passed at 347be03 at   closed
     queues limits mixed peer-to-peer traffic with             specification. Fanout traffic has one source  499.3 MB/s (goal 490), ``mixed``
     destinations spread evenly to about 390 MB/s              per downstream egress and loses nothing, and  measured 362.7 MB/s, which the
     per port in a cycle model.                                the sustained workload is a permutation.      specification states
R7   A 24 ns ``pN_rst_n`` pulse released the PCLK    high      A port reset is a handshake, and the PCLK     bench ``port_reset`` passed at b1414ac:   closed
     side before the core side had cleared its                 side stays in reset until the core side       one-cycle and long resets of each port
     ends. The PCLK side then counted 23 stale                 reports its ends cleared.                     in mid-traffic, access in the first
     lines as freed and released credits that the                                                            cycle after
     region did not have.
R8   A core reset alone in mid-TLP loses the tail    high      The open TLP is ended with ``tx_abort`` and   bench ``core_reset`` passed at b1414ac:   closed
     still in core registers, so the tx stream must            ``tx_eop``, and the egress clears its PCLK    core reset alone with egress TLPs open,
     end the TLP short or with stale data. A Gray              end from the synchronised core reset, not     every TLP out complete or aborted
     pointer cleared while read can decode wrongly.            from the write pointer.
R9   A core reset alone cleared the credits          high      Limits and consumed counts live in the PCLK   bench ``core_reset`` passed at b1414ac:   closed
     consumed on each link while the link partners             domain, reset only by ``pN_rst_n``, and are   core reset with credits partly used, the
     kept theirs. With 3 posted headers free at                loaded into the core when its reset ends.     link-partner model flagging any overflow
     port 1 the scheduler then saw 60, and the                 Ingress credits of discarded TLPs are
     fourth write overflowed the partner.                      released as usual.
R10  The credit-gating path had 1.0 ns for           high      The fix under test takes the partitions and   Top placement at slow in ``gen2``         closed
     overhead. Scan flop setup (0.34), uncertainty             the spine off the path. The credit counters   (``doc/spec.rst``, section 13.4). T02
     (0.22), skew (0.30), data derate (0.29) and               sit in ``top_sched`` (fdcfe79), and it        (f19c523): gating -5.23 ns. T05
     derate on 4 ns of unshared clock (0.40) add to            evaluates from the next source's heads        (3df87ea): gating +0.067 ns. Flat timing
     1.55 ns, which left 30 ps, so the path failed             registered next to it (222 flops, 3df87ea),   of T12 without its ECO stage (S11):
     at 0.6 ns skew or with ordinary repeaters.                so the path runs from registers in one local  -1.557 ns at ``u_sched.grant_dest[1]``.
                                                               tree to the grant registers with 1.71 ns of   Flat timing of T14 with the balanced
                                                               margin, and the spine wires end at flops      core clock (S12): -0.734 ns at
                                                               (``doc/spec.rst``, section 13.4).             ``u_sched.grant_dest[2]`` in ``gen2``,
                                                                                                             +1.912 ns in ``gen1``. Flat timing of
                                                                                                             T31 with the parasitics of S15 and S17:
                                                                                                             +0.079 ns at ``u_sched.grant_dest[2]``
                                                                                                             in ``gen2`` at slow (record r15)
R11  At 1,680 by 780 um the partition reads 59%      medium    Utilization counts cells after scan           P05 (d0e7afb) placed the partition at     closed
     after scan replacement, which adds about 12%              replacement and the SRAMs. The core is sized  55.9% in 1,774.08 by 888.30 um. The
     of cell area after the core was sized.                    at 56% and an aspect ratio of 2               floorplan check (``make
                                                               (``doc/spec.rst``, section 13.9).             check-floorplan``, 56 +/- 1%) passed on
                                                                                                             it in CI at 43985e4. The rebuilt
                                                                                                             partition of P09 reads 55.8% in
                                                                                                             ``check-outline`` on T12's placed top
                                                                                                             and in CI (F17)
C1   A one-cycle ``pN_rst_n`` pulse while a TLP to   high      The core side clears only when the scheduler  bench ``port_reset`` passed at b1414ac:   closed
     port N is still on the bus. The core side                 reports ``grant_idle``, which waits until     short resets of a port while TLPs to it
     clears the egress FIFO, and the TLP's last                the last line to or from the port left the    are in the bus pipeline
     lines then arrive from the bus pipeline and               bus 8 cycles earlier. Lines that arrive
     are sent as the start of a TLP once the port              while the port is not up are discarded.
     is up.
C2   A head reserves room or credits at a            high      A reservation ends when the head that made    bench ``port_reset`` passed at b1414ac:   closed
     destination and is then discarded (DROP or                it is discarded, and every reservation by or  a reserving port reset, then its
     UR), or its port is reset. The reservation is             on a port ends when the port is not up.       destination, other sources served
     never released, and the destination refuses                                                             afterwards. ``psw_protocol`` passes
     every other source for ever.
C3   A non-posted TLP that lacks NP credits at a     high      Credit reservations are kept per class and    bench ``ordering_credits`` passed at      closed
     destination reserves its room. Posted TLPs and            block only their class. A room reservation    b1414ac: NP credits withheld at one port
     completions to that destination then wait for             is made only when the credits are covered,    while posted TLPs and completions to it
     NP credits, which may only return after those             and is dropped when the candidate lacks       go on. ``psw_protocol`` passes
     completions, so traffic can stop.                         credits.
C4   Core reset while a port's egress is stalled by  high      A core handshake per port: the port stays     bench ``core_reset`` passed at b1414ac:   closed
     ``tx_ready`` = 0 with a TLP open. The core                not up after a core reset until its PCLK      core reset with one egress stalled, the
     leaves reset and grants new TLPs to the port              side has sent the abort beat and cleared its  other ports served, the stalled port up
     before its PCLK side has sent the abort and               ends.                                         only after the abort
     cleared, so new lines mix with the open TLP.
C5   A configuration request from port 0 while       high      The CFG grant takes credits and room at the   bench ``regport`` passed at b1414ac:      closed
     another source starts a TLP to egress 0.                  source's own egress and owns it from the      configuration reads from port 0 while
     ``top_cfg`` sends the completion in the held              request slot until the held slot.             ports 1 and 2 send to port 0
     slot into an egress that it does not own, and
     the lines of the two TLPs interleave.
C6   With the whole-TLP room check, a 12-line        medium    The egress FIFO has 16 lines, which keeps     bench ``workload`` passed at b1414ac:     closed
     egress FIFO has 3 lines (96 ns) left when a               one line of margin for the longest TLP        499.3 MB/s with the 16-line FIFO
     9-line write passes the check, against a 134              (``doc/spec.rst``, section 13.3).
     ns loop to the next TLP's first DW. The tx
     stream idles about 38 ns per TLP, about 440
     MB/s against the 490 MB/s goal.
P1   The clock mux needs CORE_PLL to keep toggling   high      None in the core, which cannot see a stopped  bench ``switchover`` passed at b1414ac    closed
     until ``clk_ref_active`` rises. A PLL that                clock. The requirement on the PLL is stated   with the PLL toggling. The PLL itself is
     stops its output on loss of lock before                   in ``doc/integration.rst``.                   checked at chip integration
     ``clk_sel_ref`` is raised leaves the PLL gate
     enabled and stops the core clock until a core
     reset.
M1   Port 2 holds the credit reservation of port 0   high      A candidate that another source's             ``psw_sched_pipeline`` passes with the    closed
     and port 1 holds its room reservation. Each               reservation blocks at a destination neither   fix. Directed test in
     refuses the other, and no TLP reaches port 0              makes nor ends a reservation there.           ``ordering_credits`` (5dbd767), seen to
     again (``psw_sched_pipeline``, deadlock).                                                               fail with the fault put back, passed at
                                                                                                             347be03
M2   A read from port 0 to port 1, which is in       high      Every first grant of a head, of any kind,     ``psw_protocol`` passes with the fix.     closed
     reset, is a UR and reserves port 0's                      ends every reservation that the head made,    Directed test in ``port_reset``
     completion credits. Port 1 comes up, the read             at every destination.                         (a221fb8), seen to fail with the fault
     is forwarded, and completions to port 0 are                                                             put back, passed at 347be03
     refused for ever (``psw_protocol``, deadlock).
M3   With the in-flight correction over one          high      The correction covered two evaluations.       ``psw_sched_pipeline`` passes on the new  closed
     evaluation, three 1-line TLPs to port 0 are               Since fdcfe79 the counters sit in             counters. Directed test in
     granted against 2 header credits, and the                 ``top_sched`` and include every earlier       ``ordering_credits`` (5dbd767), seen to
     partner overflows (``psw_sched_pipeline``).               take, so no correction is left.               fail with the fault put back, passed at
                                                                                                             347be03
M4   With the counters in ``top_sched``, the         high      The first increment reaches the counters      ``psw_sched_pipeline`` passes with the    closed
     partition presents the initial credits in the             only after they are cleared, and the          fix. Bench ``port_reset`` passed at
     first cycle of ``stat_up`` while the top's                partition clears its owed drains while the    347be03, where every port comes up again
     registered ``stat_up`` still holds the                    port is not up (``doc/spec.rst``, section     in mid-traffic and a lost load would
     counters at 0. Traffic to the port waits for              6.3).                                         stop traffic to it. No test holds the
     ever (``psw_sched_pipeline``, deadlock).                                                                exact cycle
F1   A forwarded non-posted request whose            high      UR and CFG completions use the VC of the      bench ``malformed`` (fbaa84b): reads at   closed
     destination is not up becomes UR, and the                 request's queue, the source map's VC at its   TC7 to port 3 in reset with different
     scheduler checks and takes the completion's               TC, in ``top_sched`` and ``port_read``        maps, each UR counted on VC0. Passed at
     credits on the VC of the destination's map.               (24f508d).                                    347be03
     The model and the specification use the
     source's map at the request's TC. Where the
     two maps differ, the link partner's credits of
     the other VC are overrun.
F2   A broadcast takes one VC for every              medium    Each destination gets the message on the VC   bench ``routing`` (its broadcast          closed
     destination, that of its lowest destination               of its own map at the message's TC. The       sequence, broadcasts at TC3 on VC0 at
     that is up at the lookup. Where the downstream            route lookup answers a broadcast with one VC  port 1 and VC1 at ports 2 and 3, then
     maps differ at the message's TC, the other                bit per port, the scheduler checks, takes     the reverse, with two posted headers a
     destinations get it on a VC that their link               and reserves credits per destination on that  VC and returns held): fails at be1d7d6
     does not use for that TC.                                 VC, and every line carries its take's VC to   (port 2 VC1 posted credits overrun),
                                                               the first merge (65cd557).                    passes at 65cd557. Murphi
                                                                                                             ``psw_sched_pipeline`` checks each
                                                                                                             line's VC against its take
F3   The PCLK count of malformed TLPs waiting to be  low       The count saturates at 63 in reporting        bench ``malformed`` (fbaa84b): four       closed
     reported is meant to stop at 62. With a TLP               cycles too (56308df).                         floods of 128 malformed TLPs on port 1,
     opened and cut by a one-beat TLP in every                                                               one per phase, ``ERR_MALFORMED`` from
     second cycle, in the phase where the cut lands                                                          120 to 128. Passed at 347be03
     on a reporting cycle, it reaches 63 and then
     wraps to 0, and ``ERR_MALFORMED`` loses 64
     counts.
F4   Under ``random +seed=2`` (random TC/VC maps     high      A fault of the bench, not the RTL. The        bench ``random +seed=2`` passed at        closed
     and short credit limits) eleven TLPs stay                 simulator miscompiled queue operations on an  b3ffaf6 and at 347be03
     queued until the 200 us watchdog.                         element of an array of queues, so the
                                                               link-partner model lost credit returns. The
                                                               returns now sit in one flat queue (b3ffaf6).
F5   The scheduler reads limit minus consumed        medium    Settled in the specification: a link          bench ``credit_bound`` (partition list):  closed
     modulo 4096 as a signed number, so 2048 or                partner must keep the PCIe bound of 127       every link partner at 127 header and
     more available data credits (128 or more                  unused header and 2047 unused data credits    2047 data credits per class, line rate
     header credits) read as no credit and the                 of a class (PCI Express Base Specification,   499.9 MB/s past the wrap of both limits,
     class stops for ever. PCIe bounds a receiver              section 2.6.1, Flow Control Rules), under     exactly 127 one-line TLPs of each class
     to 2047 and 127 outstanding credits, but its              which the signed reading is exact             with returns held; the bench stops any
     transmitter test accepts a difference of                  (``doc/interface.rst``, section 3.2). The     advertisement beyond the bound. Passed
     exactly 2048, and the design does not. At                 counters are not widened.                     at 65cd557
     c7b8eb4 a mutant survived because the bench
     never reaches 2048.
T1   At T31 the top missed setup by 0.366 ns in      high      ``cfg_vc`` loads a cycle after the CFG grant  bench passed at d4b49a8 (21 items); an    closed
     ``gen2`` at slow. ``cfg_vc`` took its enable              from the grant registers, as ``line_vc``      sby k-induction of the busy and hold
     from the end of the pick (-0.366 ns), and the             does from the take registers (42c0a3b). The   change against the previous RTL passed
     four busy flops shared one enable from the                busy and hold bits are written in every slot  and a planted fault failed; the pipeline
     pick, so synthesis gave them a clock gate                 of their source, with the pick's busy flag    model checks the ``cfg_vc`` load and
     whose clock comes 0.77 ns ahead of theirs                 built per candidate, so no gate forms         fails on a late read (414442a); a reader
     (-0.344 ns at its enable).                                (d4b49a8). ``doc/spec.rst``, sections 5.2     given the specification and the change
                                                               and 9.                                        found no fault (record r16). S30 (P15,
                                                                                                             T38) meets ``gen2`` setup at slow by
                                                                                                             0.019 ns, and its worst path
                                                                                                             (``u_route.slot_q[0]`` to
                                                                                                             ``lookup_requester_bus_q[5]``) does not
                                                                                                             pass the pick
===  ==============================================  ========  ============================================  ========================================  ======

The bench runs named above are those of ``doc/spec.rst``, section 15.2, and
the models those of section 15.1.
