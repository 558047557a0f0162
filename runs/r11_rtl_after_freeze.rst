r11: three weaknesses of the frozen RTL, each shown failing and fixed
=====================================================================

Three open items of the frozen RTL (commit 8ff80d7) were turned into bench
cases first (commit 92df087), run on the frozen RTL, and then fixed at their
cause (commit abb4b06). The specification's RTL freeze section lists the
four changes with their reasons.

Bench cases on the frozen RTL
-----------------------------

Each case was run on the frozen RTL with ``signoff run ... --only
design,bench``. The design check passed at both levels, and every other run
of both benches passed.

==========================  ===============================  ==============================================
weakness                    case                             on the frozen RTL
==========================  ===============================  ==============================================
insert order                slice ``+cases=insert``          8 of 8 rounds deliver the returning copy of
                                                             the interlink frame (sequence 65530) and
                                                             abort a frame on transmit A
insert order                assertion in ``lre_q_pick``      fails in the runs ``models`` and
                                                             ``returning``, from the pins of the
                                                             transmit units
transfer after ``rst_n``    top ``+test=uncommitted``        pair 0 runs the uncommitted mode and node
                                                             address: "behaves as 'plain2 plain2 vlan2
                                                             prp', expected 'none strip3 vlan0 hsr'"
receive rate                slice ``+cases=rate``            25 gaps in ``il_up_tvalid`` inside a frame;
                                                             in PRP 179 frames lost and 173 drops
                                                             counted; in HSR a corrupted uplink frame
                                                             of 511 bytes
==========================  ===============================  ==============================================

The sign-off design check rejects a bench that reaches inside the design,
so the insert case works from the pins. The first word of each interlink
frame on one transmit port is sent straight back into the other port's
receive, where the copy must be discarded. The order is also checked in
every run by an immediate assertion in the interlink scheduler: no transmit
unit may start an HSR pick while its insert is still on its way to the
table. Put into the frozen scheduler, that assertion failed as listed.

Causes
------

Insert order. The scheduler raised ``ready`` in its capture state, before it
had read the frame's source address for the insert, so both transmit units
could start the frame several cycles before the engine wrote the insert.
Now the engine sends ``ins_written`` in the cycle after the insert's write
slot, and an HSR pick is offered only then.

Transfer after ``rst_n``. The holding register loaded the live registers for
every transfer. A ``COMMIT`` now copies the named pairs' registers into a
committed set, ``hresetn`` resets that set, and every transfer carries it.
Only a transfer that a ``COMMIT`` asked for carries a sequence set. The top
grows by the four committed sets (408 flops).

Receive rate, gaps. Receive writes always ranked as ring streams, above
interlink-out at the queue port. At one word a cycle a receive port wants a
queue write every two cycles, so interlink-out's buffer of eight words ran
dry. Each receive port now earns one word of credit in 8 cycles (line rate)
and holds at most 2; words above that come last, the parser's buffer fills
and ``rx_tready`` paces the port.

Receive rate, lost frames. A receive frame that got no page for its first
word still sent its delivery decision to the page table, with whatever page
number was free at its end. In a trace at cycle 17150 page 1 was allocated to
a new frame in the same cycle as "decide owner 1, deliver 0", and the stale
decision freed the new frame's page. The page was reused while still being
written, so the frame went up corrupted or was lost with no count. That
decision is now kept from the page table.

After the fix
-------------

=================================  ========================  ========================
item                               frozen RTL                abb4b06
=================================  ========================  ========================
slice bench items                  13 of 15 pass             15 of 15 pass, 193 s
top bench items                    10 of 11 pass             11 of 11 pass, 171 s
four-state reset check             slice, top pass           slice, top pass
slice cells at synthesis           40,689                    40,123
top cells at synthesis             16,210                    16,636
=================================  ========================  ========================

Bench runs and the reset check were run with ``--only design,bench`` and
``tests/check_reset_x.sh`` on commit abb4b06; synthesis at 4 threads. In a
sweep of throw-away probes (both receive ports at one word a cycle, the
uplink held for 0 to 800 cycles, HSR and PRP) no frame was corrupted, and in
PRP the missing uplink frames equalled the ``evt_drop`` count. Mutants,
gate-level simulation and equivalence of the new RTL are part of the whole
sign-off runs in r12. A transmit MAC that takes words faster than line rate
could still take queue slots from interlink-out; that case is outside the
specification, which asks the transmit MAC for line rate.
