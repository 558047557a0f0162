Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, with only the requirements and the plan in hand. Each finding below
comes with the case that fails, and the plan or the specification now
carries the fix. A second review of the plan added the cases S1 to S5. The
changes that those cases made to the architecture (deferred commit, queue
pages and shares) were reviewed in the same way, as C1 to C3.

The last column names the test or run that covers the finding. Bench runs
are named as ``level:run`` (the plusargs ``+test=run`` of that level's
bench).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four pairs send 64-byte first copies up at line rate. With one queue
       access in 8 cycles for interlink-out, each frame holds ``up_tx`` four
       times its length and about two thirds of the frames are dropped.
     - serious
     - Queue port scheduled by priority; an interlink-out frame is offered
       only when complete and then streams at one word a cycle;
       interlink-in takes the slots left and may pause ``up_rx_tready`` for
       one frame time.
     - ``lre_top:workload`` (all pairs, both uplink directions,
       ``line_rate_pct``)
   * - R2
     - A host's frame sent through pair 0 in HSR comes back round the ring
       on both ports, misses in the table and goes up again.
     - serious
     - Interlink frames insert their source and sequence number when they
       take their number.
     - ``lre_slice:returning`` (both returning copies discarded), ``lre_slice:models`` (case P2)
   * - R3
     - Tag words on A and B in one cycle: the other port's lookup first, a
       slot off by one and a busy queue port give 10 or 11 cycles.
     - serious
     - Head read-ahead into the transmit unit; lookups rank first; worst
       case 8.
     - ``lre_slice:simultaneous`` and ``lre_slice:workload``
       (``passthrough_cycles`` 8)
   * - R4
     - A 1.65 x 1.03 mm slice is over the area estimate, and a 200 um band
       over 784 um strips does not fit.
     - serious
     - First outline 1.55 x 0.97 mm, band of at most 150 um, ``WAYS`` set
       at the first synthesis, outline fixed at RTL freeze.
     - first synthesis and placement records in ``runs/``
   * - R5
     - ``hresetn`` alone leaves the configuration crossing to chance, and a
       reset in the cycles of a transfer can load a half-written address.
     - serious
     - Four-phase handshake with holding registers that have no
       asynchronous reset; full transfer after every core reset; the core
       keeps its configuration through ``hresetn`` alone.
     - ``lre_top:resets``
   * - R6
     - The first lookup after reset reads an unwritten bucket; equal ranks
       keep picking one way; a reset during a write corrupts a word.
     - serious
     - Clear of all 256 buckets before any request, ports not ready;
       SRAM enables gated by a synchronously asserted reset; SRAM inputs
       from registers without asynchronous reset.
     - four-state reset check (``tests/``), ``lre_slice:reset`` from a
       random start
   * - R7
     - An abort on the tag word raises lookup and retract together; the
       retract overtakes the lookup and the good copy is lost.
     - serious
     - Superseded by C1: a lookup only reads, and a bad frame never
       writes. The end of a frame is handled after its lookup's verdict.
     - protocol and pipeline models (``make model``), ``lre_slice:abort``,
       ``lre_slice:errors``
   * - R8
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` is lost
       behind a reset synchronizer.
     - serious
     - ``hresetn`` is used directly, its release timed.
     - ``lre_top:registers`` (write and read-back in the first cycle)
   * - R9
     - The queue macro is 191.34 um on its short side and its clock to
       output is 6.4 to 6.6 ns.
     - minor
     - Figures corrected; read data registered at the pin face.
     - placed slow-corner timing of the queue read path
   * - R10
     - No single point of the middle channel is within 450 um of every
       read-data pin.
     - minor
     - Per-way compare and sequence difference stay in each pair's
       channel; budget 720 um to the middle.
     - placed slow-corner timing of the bucket update
   * - R11
     - The SRAMs' fast view is characterized at -55 C.
     - minor
     - Stated; the -55 C view serves as the fast corner's.
     - fast-corner hold at sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An HSR frame with one flipped bit in its sequence number (100 read
       as 1125) moves the source's newest to 1125 at the tag, and the
       retract after the bad FCS clears only that bit, so 993 good frames
       lie behind the window. A corrupted source address evicts a valid
       way for good.
     - serious
     - HSR lookups only read. A good frame commits after it ends; a bad
       frame leaves the table unchanged (C1).
     - ``lre_slice:prp`` (a bad copy never enters the table),
       ``lre_slice:errors``, reference-model test of the case, protocol model
   * - S2
     - Sequence numbers taken at interlink-in, before the class queues:
       40 high-class frames overtake a low-class one, which then lies
       outside its peers' window.
     - serious
     - One scheduler picks the next interlink frame by class; the frame
       takes its number and inserts at that pick; both ports send in pick
       order.
     - ``lre_slice:models`` (two classes in HSR and PRP, numbers in send order)
   * - S3
     - Two 1,528-byte PRP copies and an interlink frame overflow the
       4,096-byte queue, and both copies are lost with both LANs healthy.
     - serious
     - Page shares per input (C2); in PRP the interlink frame goes
       cut-through from 48 words and can never take the receive ports'
       space.
     - ``lre_slice:modes``, case ``s3`` (two 1,528-byte copies starting together
       with a 1,522-byte interlink frame at five offsets, no drop, one copy
       delivered byte for byte) and ``lre_top:directed`` (12 + 12 + 6 pages
       on every pair, twice)
   * - S4
     - After ``rst_n`` the pair reuses sequence numbers that its peers
       still hold as seen, and both copies of its next frames are
       discarded everywhere.
     - serious
     - Interlink-in accepts no frame for the reboot interval after every
       core reset (500 ms by default, programmable).
     - ``lre_slice:reboot``
   * - S5
     - After ``rst_n`` in traffic the waiting word is accepted before the
       committed configuration has crossed back, so a frame starts in the
       default mode.
     - serious
     - Every stream port stays not ready until the clear and the transfers
       of all four pairs have finished.
     - ``lre_top:resets``

Review of the changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With deferred commits, copy B's lookup can fall between copy A's
       good end and A's commit write, when neither the record nor the table
       shows A.
     - serious
     - The record stays open until the commit's write; a lookup that reads
       before that write takes the write register by forwarding. The
       pipeline model checks every interleaving at one bucket.
     - pipeline model (``make model``), ``lre_slice:models`` (cases P1,
       P3, M1 to M7)
   * - C2
     - The shares add up to more than the 32 pages, 44 in HSR (16 + 16 +
       12) and 38 in PRP (16 + 16 + 6), so a receive frame can find no page.
     - minor
     - Such a frame is lost: no commit, so its other copy is
       accepted; a cut-through copy ends with ``tuser`` set.
     - ``lre_slice:prp``, ``lre_slice:errors`` and ``lre_slice:modes``, case ``shares``
   * - C3
     - A frame that ends on its tag word reports its lookup and its end in
       one cycle.
     - serious
     - The engine handles a port's end after that port's verdict.
     - ``lre_slice:abort``, ``lre_slice:models`` (case M1)


Review of the area plan
-----------------------

The area plan for release 1.1 (specification, Area plan for release 1.1)
was reviewed in the same way, with the clock-gating trial's layouts in hand
(inferred gates on the release 1.0 outline, run record r16). The review came
before any change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A top's region of 0.82 mm2 leaves about 232 um for the spine and both
       strips. Release 1.0's top at 260 um already needs 113% of Metal3 where
       the channel meets the spine, and r06 overflowed at 190 um.
     - serious
     - The spine stays at 260 um. A trial at 220 um overflowed 37,834 tracks
       in global routing. The strips go from 20 to 16 um, the least that
       leaves a row clear of the slices' halo.
     - r16 (top global route at 220 um), floorplan check of every top
   * - A2
     - The equivalence check of the routed slice with inferred gates ends
       with no answer after 1,175 s: no register pairs without a reset.
     - serious
     - The job reads the gates as enables and starts from ``rst_n`` held low
       for four cycles, the specification's minimum. The slice then proves
       in about two minutes.
     - ``make equivalence`` in CI and its swapped-gate bad case
   * - A3
     - The layout lever cannot give 22,000 um2 a slice. Shared tie cells save
       at most about 6,200 um2, the scan enable tree already has the
       library's fanout limit of eight, and the setup repair after placement
       is small.
     - serious
     - The plan states the lever from its parts and the measured trials
       (r16), and the planned slice and core are derived again.
     - r16 (area by cause at each stage)
   * - A4
     - The gating saving of 50,000 um2 is the placed one. Routed, the trial
       slice saved 39,376 um2, since each gate's registers get a subtree
       (601 more tree buffers).
     - minor
     - The plan uses routed figures.
     - r16 (routed area by class)
   * - A5
     - The floorplan step moved each inferred gate's test enable to
       ``test_mode`` and left its tie cell behind: 1,149 tie cells a slice
       and 339 at the top drove nothing.
     - minor
     - The floorplan step removes a tie cell and its net once no pin is left
       on them.
     - r16 (tie cells by stage)
   * - A6
     - With the test enable on ``test_mode``, capture runs with every gate
       open, so a gate enable stuck at 0 passes every scan pattern.
     - minor
     - None. The architecture makes ``test_mode`` the gates' test enable, and
       the specification (Scan and clock gating) now states that scan
       patterns do not observe the enables.
     - none
   * - A7
     - The first synthesis view of the top timed ``rst_n`` as an input and
       kept the 2.0 ns limit to the slices' ``rst_n`` pins, which the slice
       view's own setup check there (about 3.3 ns) cannot meet. The path
       missed by up to 6.0 ns, and synthesis judged the whole clock missed.
     - minor
     - The synthesis view times ``rst_n`` from the clock edge with no
       exception, so only the slice pins' own setup check applies.
     - top synthesis summary in r16
   * - A8
     - The specification said that every clock gate is an ``lre_clock_gate``
       cell, and the netlists hold gates behind no wrapper.
     - minor
     - Scan and clock gating states which gates the RTL instantiates and
       which synthesis infers. The wrapper rule holds for every cell that
       the RTL instantiates.
     - specification, Scan and clock gating
   * - A9
     - The plan cited run record r15 before it was committed.
     - minor
     - r15 is committed with the breakdown by cause.
     - ``runs/runs.rst`` row r15

Release 1.2 findings
--------------------

Release 1.2 made no change to the architecture. Its proofs of release 1.1's
RTL against release 1.0, its tests for the surviving mutants, the spare
cells and the ECO stage left the findings below. The RTL is release 1.1's.
One directed case, written after release 1.2's sign-off run, showed a fault
at the slice's ports that release 1.0 already had (E9). It is mended with the
faults below (Findings after release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The parser of release 1.1 (step 13 of r17) differs from release 1.0
       at its ports: a one-word frame taken while the queue's write port is
       not ready leaves other length and trailer fields in the dropped
       frame's end record.
     - minor
     - None. The queue reads those fields only for a frame that it keeps,
       so no port of the slice can show them.
     - r21 (job rx_parser), slice case ``one_word_runts``
   * - E2
     - The queue of release 1.1 (step 17) gives a transmit reader
       ``rd_hsr`` of the last interlink pick for a ring frame, where release
       1.0 gave the frame's own mode; with no reader valid ``rd_class`` is 0
       where release 1.0 had it unknown.
     - minor
     - None. ``lre_tx`` reads the mode of interlink frames alone.
     - r21 (job queue), slice cases ``queued_mode`` and ``ring_after_pick``
   * - E3
     - The proofs of interlink-out (steps 5, 6, 16, 18), the engine (step
       4) and the whole slice gave no answer in their budgets, and the
       transmit units differ alone only where their own assertion fires.
     - minor
     - Directed cases stand in for each step that no proof settled.
     - r21, slice cases ``cut_stalls``, ``interlink_sizes``,
       ``prp_back_to_back``, ``prp_trailers``, ``lost_cut_through`` and the
       engine's unit bench
   * - E4
     - Six slice mutants survive (1, 4, 90, 98, 102, 109). Four change no
       output in any run; 90 and 102 move only cycles that the
       specification leaves free. No proof was decided.
     - minor
     - None in the design. Each stays listed with its reading.
     - r23, ``make prove-survivors``
   * - E5
     - Run r18 read slice survivor 110 as needing a one-word runt behind a
       waiting last word. Such a case did not catch it: the mutant changes
       only the trailer flag of the end record.
     - minor
     - The reading was corrected, and case ``mode_switch`` catches it.
     - r23
   * - E6
     - Neither level had spare cells, so a fault found after the masks are
       made needed new base layers.
     - serious
     - Spare groups within 150 um of every cell at both levels, and an ECO
       stage that wires them on metal and via layers alone.
     - r24, r25 (the revision drill, signed off with base layers frozen)
   * - E7
     - The slice's equivalence job ran without the control rule, because
       the proof from the RTL did not reach past the first repair.
     - minor
     - Two steps, RTL to placed netlist and placed to final netlist, both
       under the rule.
     - r22, ``make equivalence-lre_slice``
   * - E8
     - The sign-off command rejects spares taken into use under the frozen
       table's ``except``, since a metal-only change keeps their cells and
       places.
     - minor
     - The drill's table lists no exception, and names its spares in a
       comment.
     - r25
   * - E9
     - Two one-word runts on port A while the queue port is full, then a
       good ring frame without VLAN tag: paced by the receive credit, the
       frame starts cut-through on transmit B and is aborted after 12 bytes
       in 8 of 16 rounds, though the specification (Receive) forwards paced
       frames like any other. Release 1.0's RTL does the same.
     - serious
     - The runts spend the port's credit, so word 1 is written after the
       tag word, and a fast start needed only word 0. A fast start now also
       needs the head read of word 1 granted two cycles before the verdict
       (specification, Frame queue); otherwise the frame starts as usual.
     - slice case ``one_word_runts`` (run ``errors``), r21, r29

Findings after release 1.2
--------------------------

Directed cases on release 1.2's RTL showed six faults in legal traffic, and
three of the flow's checks were weaker than the documents said. The RTL, the
constraints and the checks were mended in one new layout (r29, signed off in
r30). Each case below fails on release 1.2's RTL and passes on the mended
one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - HSR, both transmit units forward line-rate copies while il_up
       streams, then start a waiting interlink frame: one unit ends it with
       ``tuser`` after 104 of 107 bytes. A pass-through frame is cut the same
       way, and il_up drops ``il_up_tvalid`` before ``tlast`` when head reads
       and banked receive credits take its slots. A transmit read was urgent
       only with an empty buffer, and head reads ranked above every budget.
     - serious
     - The SRAM port is granted by least slack: head reads, credited receive
       writes, transmit reads and interlink-out reads each carry a deadline
       (specification, Frame queue, SRAM port schedule). A receive port holds
       one credit instead of two.
     - slice cases ``interlink_behind_forwards``,
       ``cut_through_behind_interlink``, ``il_up_behind_fast_writes``,
       ``random_port_load`` (run ``xcheck``); top case
       ``il_up_behind_fast_writes``
   * - F2
     - Both ring ports with back-to-back 1528-byte frames at line rate: 10
       of 40 frames lost for want of share, since the second port's frame
       waits 382 cycles for the uplink while the next one grows.
     - serious
     - Receive shares derived for both ports at once, a PRP interlink-down
       share of 6 (specification, Frame queue). G1 sizes the receive shares
       again.
     - slice case ``maximum_frames_both_ports`` (run ``modes``)
   * - F3
     - A paced ring frame behind two runts starts fast and is aborted after
       12 bytes (E9).
     - serious
     - As E9.
     - slice case ``one_word_runts``
   * - F4
     - A pending copy that ends long before its first copy, with 3 to 8 new
       frames behind it: the engine port's two-entry end queue and the
       queue's decision list overflow, an assertion fires, and frames are
       never forwarded or delivered.
     - serious
     - Lists of waiting lookups, frame ends and decisions sized to a bound
       that pacing holds: the queue takes no word from a port with two
       lookups lacking a verdict or four undecided frames (specification,
       Operations). Past a class queue's four waiting frames the frames
       behind are dropped and counted, as for any burst into a busy output.
     - slice and top case ``frames_behind_pending_copy``
   * - F5
     - A PRP frame pushed at 48 words whose last word opens a page leaves a
       stale done flag, so the next interlink frame is picked at its first
       word (PRP: aborted after 36 bytes; after a switch to HSR: sent with
       the previous frame's LSDU size).
     - serious
     - Only the allocation of a frame's first page marks an untracked frame
       done.
     - slice cases ``prp_interlink_gap``, ``lsdu_after_mode_switch`` (run
       ``returning``)
   * - F6
     - A SEQ load in the ``clk`` cycle of a ``seq_take`` is lost: the
       registered take adds 1 to the loaded value.
     - minor
     - A take that meets a load adds nothing.
     - top case ``seq_load_at_take``
   * - F7
     - The 2.0 ns bound on the top's ``rst_n`` wire to the slices was
       outranked by the 8.0 ns bound from the port; naming both ends keeps
       the slice view's setup time in the bound (-2.9 ns).
     - minor
     - The 8.0 ns bound stands alone; the wire's share is listed in
       ``signoff/pending`` (constraints document, Crossings and resets).
     - r29
   * - F8
     - The cell list check passed a drive-1 buffer on a flop's clock, and
       the floorplan check never tested a routed wire's layers.
     - minor
     - The list check traces every clock net from its root and fails a
       buffer or inverter outside the clock-tree list; the floorplan check
       reads each wire's shapes. Both have new bad cases.
     - ``make check-cell-list-cases``, ``make check-floorplan-cases``

Findings on main after run r30
------------------------------

Two faults in legal traffic remained in the frame queue after r30. Both are
mended in the RTL and laid out again at both levels (r31). Each case fails
on the RTL of r30 and passes on main.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - HSR, both ring ports at line rate with 1528-, 264- and 990-byte
       frames: B's 990-byte frame is refused its second page at B's share
       of 16, transmit A ends its forward after 132 bytes with ``tuser``,
       and it is not delivered. The shares were derived for back-to-back
       maximum frames only, while a shorter frame behind a maximum frame
       keeps its pages until the uplink has sent both maximum frames.
     - serious
     - Receive shares derived from the longest wait of a port's frame at
       the uplink with any mix of lengths (specification, Frame queue).
     - slice cases ``short_frames_after_maximum`` and ``shares`` (run
       ``modes``)
   * - G2
     - After a switch from HSR to PRP, A's new HSR frame X waits behind a
       pending copy and a PRP copy Y waits behind X. The queue gives Y's
       verdict to X, so X is delivered but never forwarded; with the
       verdicts the other way round a duplicate is forwarded.
     - serious
     - A port's HSR and PRP lookups share one list in the order in which
       the engine answers them (specification, Operations).
     - slice case ``verdicts_across_mode_change`` (run ``table``)

Findings on main after run r31
------------------------------

Three faults in legal traffic remained in the frame queue after r31. All
three are mended in the RTL and laid out again at both levels (r32). Each
case fails on the RTL of r31 and passes on main.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - HSR, both ring ports at line rate with a maximum frame and then
       eleven short frames of one class: while the uplink sends the two
       maximum frames, more than four short frames complete, and 8 of the
       24 are dropped at the uplink's class queue of four frames.
     - serious
     - Interlink-out's class queues are lists linked through each frame's
       first page, so they hold every frame that has pages. The receive
       shares are derived again without drops there (specification, Frame
       queue and Output queues).
     - slice cases ``short_frames_behind_maximum`` and ``shares`` (run
       ``modes``); probe runs r32
   * - H2
     - PRP, back-to-back maximum frames on both ring ports and a 1040-byte
       interlink frame at line rate: the uplink sends the two ring frames
       in a row, interlink-down writes get no slot through both bursts, and
       the cut-through interlink frame ends with ``tuser`` on both ports.
     - serious
     - While a PRP interlink frame is sent cut-through, interlink-out starts
       a frame only when the transmit units have the words for its burst in
       hand or interlink-in is not behind (specification, Output queues).
     - slice case ``interlink_behind_two_bursts`` (run ``modes``)
   * - H3
     - A new HSR frame on A with the pair switched to PRP between its first
       word and its first queue write: its first word is not read ahead,
       and transmit B starts it 17 cycles after the tag word.
     - serious
     - The read-ahead follows the frame's own mode, which the parser samples
       at the first word and passes on with each queue word (specification,
       Output queues).
     - slice case ``pass_through_at_mode_switch`` (run ``modes``)

The hold of H2 lets the uplink's frames wait longer, and in PRP the pool
can then run out behind maximum frames followed by 129-byte frames on both
ports. That loss is finding I1 below.

Findings on main after run r32
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - I1
     - PRP, a maximum frame and then 129-byte frames back to back on both
       ring ports, B 8 cycles behind A, and a 1254-byte interlink frame at
       line rate sent cut-through: interlink-out waits about 190 cycles
       after A's maximum frame for interlink-in to catch up (H2), the ring
       ports keep their frames, all 32 pages are in use, and one of B's
       129-byte frames is lost (``evt_drop``). Random rounds of such
       traffic lose frames too.
     - serious
     - The two transmit units read a word of an interlink frame with one
       read when they ask for it together, as they do in PRP once they
       start a frame together. A burst of interlink-out then leaves
       interlink-in its slot, and the uplink waits only for units that
       read each on its own (specification, Frame queue and Output
       queues). Units out of step after a switch from HSR still make it
       wait; listed in the integration notes' open items.
     - slice case ``pool_beside_cut_through`` (run ``modes``): fails on
       the RTL of r32 (3 of 9 rounds drop a ring frame), passes on main
