r21: release 1.1's changed units against release 1.0, by equivalence proofs
===========================================================================

Release 1.1 changed eight slice units in the 17 steps of r17, each meant to
keep every port cycle for cycle: ``lre_rx_parser``, ``lre_il_up``,
``lre_tx``, ``lre_dd_way``, ``lre_queue``, ``lre_q_class``, ``lre_q_pick``
and ``lre_q_writer``. Until now only the benches judged that. This run
proves each unit, from a reset, against its release 1.0 form (commit
f59d895, taken from git at run time) with the equivalence check.
``make prove-units`` runs every job and ``make prove-unit-NAME`` the jobs
that cover one unit. The settings of each job are in
``tools/unit_proofs.mk``.

The equivalence check compares an RTL reference with a netlist, not two RTL
forms. Each job therefore synthesizes the current RTL of its unit once, for
area and with every register kept, and proves that one netlist twice. The
current proof makes the flow's own claim, that every power-up of the
netlist acts as one of the current RTL. The release proof asks more: from the
reset on, the netlist and release 1.0 give the same ports for every input.
Both proofs must give a pass; no answer is a failure. The current proof of
the queue found no answer in 841 s when it asked as much as the release
proof, and passed in 5 s with the flow's claim, so that is what it asks. The SRAM wrappers are boxes in every job, compared at
their pins. No step of r17 changes what an SRAM stores (the table words and
windows and the queue's frame words keep their layout; the frame records and
the frame mode of step 17 live in registers), so no job fails for that
reason.

Where a unit's ports changed, it is proved inside the smallest level whose
ports did not. ``lre_q_pick`` gained the output ``pick_hsr`` and the
interlink-in class queue of ``lre_queue`` carries the frame mode in a sixth
page bit (``BITS`` 6, step 17), so both are proved within ``lre_queue``.
``lre_dd_way`` kept its ports, but since step 4 it reads the request straight
from the engine's request register, which the way alone can't see, so the
way is proved within ``lre_dd_engine`` (two ways, as in the slice).
``lre_q_class`` at its default of five bits and both kinds of
``lre_q_writer`` are also proved alone.

Three units take inputs from neighbours that keep rules their own ports
don't show. Alone, each differed from release 1.0 only on inputs that break
those rules (``lre_tx``: a word beyond the reader's two words of credit,
where both releases' assertion fires, ``lre_il_up``: ten words sent with
none taken, where release 1.1's fires, ``lre_rx_parser``: a word two edges
after ``rx_room`` fell). Small proof environments in
``tests/cases/unit_proofs`` now hold the unit to the rule that the slice
keeps, the same for both releases: the slice's pin registers before the
parser, the reader's credit of ``UP_BUFFER_WORDS`` before interlink-out, and
the slice's reset synchronizer before the engine, so that resets after the
first one reach the engine as in the slice. No environment was written for
the transmit units, whose reader also reads a head word ahead and keeps the
frame order; they stay alone, and the whole slice is a job of its own.

Results
-------

Each proof ran on one or two threads of CPUs 10 and 11 beside other work,
build folder ``h-eq``, RTL of commit 90f25be (release 1.1; no later commit
changes ``rtl/``). Times are wall seconds of the current and the release
proof. "Environment" names the rule that a proof environment adds.

==============  ===========================  ================  ==================  ===========  ==========================
job             level proved                 steps inside      let-offs beyond     seconds      result
                                                               the reset
==============  ===========================  ================  ==================  ===========  ==========================
q_class         ``lre_q_class``, 5 bits      17                none                2 / 2        equal
q_writer_port   ``lre_q_writer``, DOWN 0     6                 none                2 / 1        equal
q_writer_down   ``lre_q_writer``, DOWN 1     6                 none                2 / 1        equal
rx_parser_a     parser, port A               1, 2, 11, 13, 14  environment         12 / 17      differs (step 13)
rx_parser_b     parser, port B               1, 2, 11, 13, 14  environment         12 / 15      differs (step 13)
il_up           interlink-out                5, 6, 16, 18      environment         2 / 750      no answer (1)
tx_a            ``lre_tx``, port A, alone    6, 7, 8           none                15 / 105     differs, outside its
                                                                                                environment
tx_b            ``lre_tx``, port B, alone    6, 7, 8           none                10 / 38      as tx_a
engine          engine, two ways             4                 environment,        4 / 838      no answer (1)
                                                               ``test_mode`` 0
queue           ``lre_queue``                6, 9, 10, 12,     ``srst_n`` in the   5 / 23       differs (``rd_class``,
                                             15, 17            reset                            no reader valid)
slice           ``lre_slice``                all 17            scan held off,      27 / 892     no answer
                                                               free start values
==============  ===========================  ================  ==================  ===========  ==========================

(1) Current proof in the stricter form of the release proof, which passed
for these two, so the flow's weaker claim was not run again.

Release 1.1 is proved equal to release 1.0 for ``lre_q_class`` (as a
five-bit queue) and both kinds of ``lre_q_writer``. No other job passes.

Receive parser, step 13
-----------------------

Inside its environment the parser differs from release 1.0 at
``qw_length`` and ``qw_trailer``, with the same trace on both ports. The
trace was replayed in the simulator on both RTL forms (cycles from the
reset's first cycle, ``rst_n`` high from cycle 8)::

    cycle 10  one-word frame accepted (rx_keep 0, rx_last, rx_user), qw_ready low
    cycle 15  second one-word frame accepted (rx_keep 4, rx_last), first word still waiting
    cycle 16  qw_ready: the queue takes the first frame's word
    cycle 17  second frame's word at the head, qw_decision 0 (drop) in both
              qw_length  release 1.0: 001   release 1.1: 000
              qw_trailer release 1.0: 0     release 1.1: unknown

Since step 13 the parser keeps one end record, and a frame that ends while a
last word waits keeps only its decision, so the second runt is offered with
the first one's length and flags. Both are dropped, and the queue reads
``qw_length``, ``qw_good`` and ``qw_class`` of a dropped frame only into its
record and decision queue, which a dropped frame's decision never uses, so
we expect no difference at the slice's ports. That is not proved: the slice
job gives no answer, and the bench never sends two runts this close (r17).
A second run with these fields compared only for frames that are not
dropped still found a difference at ``qw_length`` in cycle 18, which a
replay from an unknown start did not show; it was not read further. The
proof stops at the first difference, so steps 1, 2, 11 and 14 are not
proved either.

Units alone, outside their environment
--------------------------------------

Alone, ``lre_tx`` differed at ``tx_tdata[17]`` in cycle 79, after the
reader had sent a third word into a full two-word buffer in cycle 10, where
both releases' own assertion (``push && count == 2 && !pop``) fires.
``lre_il_up`` alone differed at ``il_up_tdata`` from cycle 23, after ten
words sent with none taken, where release 1.1's assertion on its seven-entry
buffer fires in cycle 18. The parser alone differed at ``qw_length`` and
``qw_class`` in cycle 13, after a word two edges after ``rx_room`` fell. The
engine alone differed at ``vd_code[1]`` in cycle 816, after a two-cycle
pulse on ``rst_n`` and a separate one on ``srst_n`` late in the trace, which
the slice's reset synchronizer never gives; a replay from an unknown start
showed no difference. None of these is a fault of the design, and each job
now either has an environment or is listed as open.

Queue
-----

The release proof of ``lre_queue`` differs at ``rd_class[0]`` in cycle 9,
five cycles after the reset, while no reader is valid. In the replay,
release 1.0 drives ``rd_class`` unknown there, from read pipeline registers
without reset, and release 1.1 drives 0, because since step 10 a transmit
reader's class is the constant 0 and the field is taken one edge after the
grant. The difference stays when the registers without reset may take any
start value that serves after the reset (35 s). With the read fields
compared only while a reader is valid, the proof found a difference at
``rd_hsr`` in cycle 16, and the flow's weaker claim against release 1.0
(every power-up of the netlist acts as one of release 1.0) found the same in
cycle 22 (18 s)::

    cycle 16  a fifth decision pushed while four wait (both releases' assertion fires)
    cycle 17  txa_rd_valid, rd_first: a ring frame read by transmit A
              rd_hsr  release 1.0: 0 (the frame's mode at its first page)
                      release 1.1: unknown (the mode of the last interlink pick)

The trace breaks a rule of the parsers first, but the cause holds in any
traffic. Since step 17 a transmit reader takes ``rd_hsr`` from the
interlink pick at every start, where release 1.0 read the frame's own record,
so ``rd_hsr`` of a ring pass-through frame differs whenever the last pick's
mode does (and before the first pick). ``lre_tx`` reads ``hsr`` only for
interlink frames (tag insertion, trailer bound and capture all need
``interlink``), so we expect no difference at the slice's ports, but that is
not proved. ``rd_seq`` of a ring frame was the pick's in both releases.
Steps 6 (reader fields, ``dn_page``), 9, 10, 12, 15 and 17, with
``lre_q_pick`` and the six-bit class queue, are therefore not proved. The
current proof passed.

Engine, step 4
--------------

Behind the reset synchronizer the engine gave no answer in 838 s (5,712
compare points open, among them every output: ``vd_valid``, ``vd_code``,
``dl_valid``, ``ins_ready``, ``ins_written``, ``ready``), and none in 556 s
with free start values. Step 4 is therefore not proved. The engine bench
covers its hazard: a copy of the engine whose request register took the
waiting lookup's remainder and sequence one cycle after taking a request failed
11 checks of the unchanged bench (``make test-engine``, four ways), the
first in the directed case of two new sources back to back in one full
bucket::

    BENCH FAIL: cycle 1236: port 0 bucket 31 rem 3110000000 seq 9: verdict duplicate, expected new
    BENCH FAIL: 11 checks failed

The bench passes on the real RTL. A new case of two lookups on two buckets
in one cycle passed on both the real and the broken copy, so it was not
kept.

Interlink-out and the slice
---------------------------

Interlink-out behind its reader's credit gave no answer in 750 s (5,163
compare points open, all outputs), and none in 279 s with free start
values, so steps 5, 16 and the FCS index of step 6 are not proved.
The whole slice, where every unit has its real neighbours, gave no answer
in 892 s either, with registers without reset free to start as serves after
the reset: all 40,317 compare points stayed open, every output from
``a_rx_tready`` and ``a_tx_tdata`` on. Its current proof passed in 27 s.

What a pass leaves out
----------------------

A pass holds from a reset of four clock cycles (the specification's
shortest), with the unit's other inputs free in every later cycle, also
the reset input itself unless an environment takes it. It says nothing of
the contents of the SRAMs, only that both releases drive the same values to
their pins. Clock gates are compared as cells, both releases having the same
instances. The check reads the references' control paths as written and
looks for glitches only where its rule asks; clock-domain crossings play no
part in these units. A proof inside an environment says nothing of inputs
that the environment can't give.

What failed or was not checked
------------------------------

Proved equal: ``lre_q_class`` at five bits, and ``lre_q_writer`` of both
kinds. ``make prove-units`` fails, as it must, on every other job:

- the parser differs from release 1.0 in the end-record fields of a second
  runt (step 13, above). We read it as invisible at the slice's ports, but
  nothing proves that, and steps 1, 2, 11 and 14 lie behind it;
- no answer within the budget for interlink-out (steps 5, 6, 16, 18), the
  engine (step 4) and the whole slice;
- the transmit units (steps 6, 7, 8) have no environment, and alone they
  differ only on inputs that both releases reject by assertion;
- the queue (steps 6, 9, 10, 12, 15, 17, ``lre_q_pick``, the six-bit class
  queue) differs in read fields while no reader is valid, and in ``rd_hsr``
  of ring frames read by a transmit unit (step 17, above), which we read as
  unused there.

Each of these steps rests on the slice bench and, for step 4, on the engine
bench as above. Cases that the slice bench needs in their place, each to be
run on release 1.0 and 1.1 with the same expected result:

- step 13: two one-word frames on port A, the second as soon as
  ``a_rx_tready`` allows (about five cycles later), while the queue takes
  no word of port A (interlink-in traffic holding the write port), then a
  good frame on port A. Both runts are dropped and counted as errors, no
  word of either leaves on ``b_tx`` or ``il_up``, and the good frame leaves
  whole with its own length;
- steps 1, 2, 11, 14: two PRP frames from two sources back to back on port
  A with the take of the first one's last word held off by one to four
  cycles, then each frame's copy on port B (both discarded); PRP trailers
  of every length modulo 4, and trailers whose size is one off (with and
  without VLAN tag), which must not be taken as PRP; two sources that differ
  only in bytes 6 and 7 of the address;
- steps 6, 7, 8: interlink-in frames sent on both ports in PRP and in HSR
  mode, 60 to 67 bytes and one long frame, with and without VLAN tag, also
  with the length known only after the capture, so that the VLAN check
  comes later. Check the LSDU size, the trailer's or tag's place and the FCS
  on both ports;
- steps 5, 16, 6, 18: frames sent up with a tag or trailer cut, of every
  length modulo 4 and of 1,030 bytes and more (survivor 20 of r18), with
  ``il_up_tready`` stalls long enough to fill the seven-entry buffer and
  the head register. Check ``tkeep`` on the last word and the FCS bytes;
- steps 9, 10, 12, 15, 17: a frame lost while a transmit unit reads it cut
  through, a one-word interlink-in frame, interlink-in frames queued in
  HSR mode and picked after the mode changed to PRP, which must leave as
  HSR frames, and ring pass-through frames in HSR mode sent right after the
  reset (before any interlink pick) and after a PRP interlink frame was
  picked, which must leave unchanged with their own tag.

Not run: a proof environment for the transmit units and the queue, proofs
with more than 900 to 1,200 s of budget, and the engine at four ways. The
engine's figures come from a run outside make with the same inputs and
settings as its job, made while its environment was written.

Directed cases
--------------

Where a proof left a step open, a directed case of the slice bench now
stands in for it. Each case is named after what it does, is added with
``+cases=`` to an existing run of the slice's design description, and
judges the outputs against the specification by itself. ``make
bench-release-1.0`` (``tools/release_bench.mk``) takes ``rtl/`` of commit
f59d895 from git into the build folder and runs every slice bench run on
it in the simulator, the same bench as on the current RTL (``make
bench-current``). Two cases also check that they reach their state:
``one_word_runts`` fails unless ``a_rx_tready`` falls at a runt in some
round, and ``prp_back_to_back`` unless it falls between the two frames.

Both forms ran the same bench build options, seed 1, CPUs 10 and 11, build
folder ``h-cases``; the current RTL also ran in the sign-off's bench check.

================  ======================  ==============  ===============  ===============
step              case                    run             release 1.1      release 1.0
================  ======================  ==============  ===============  ===============
13                ``one_word_runts``      errors          fails            fails, same
                                                                           lines
1, 2, 11, 14      ``prp_back_to_back``    prp             passes           passes
1, 2, 11, 14      ``prp_trailers``        prp             passes           passes
6, 7, 8           ``interlink_sizes``     returning       passes           passes
5, 16, 6, 18      ``cut_stalls``          simultaneous    passes           passes
12                ``lost_cut_through``    errors          passes           passes
9, 10, 15         ``one_word_interlink``  returning       passes           passes
17                ``queued_mode``         abort           passes           passes
17                ``ring_after_pick``     abort           passes           passes
================  ======================  ==============  ===============  ===============

No case differs between the two releases, and every earlier case and run
still passes on both. ``one_word_runts`` fails on both with the same lines.
In 8 of its 16 rounds (those whose good frame has no VLAN tag) the good ring
frame after the two runts leaves ``b_tx`` aborted after 12 bytes, although
it ended good on A and is delivered on ``il_up``::

    ERROR cycle 39910: slice: unexpected frame on transmit B: 12 bytes src 025200000000 (aborted)
    ERROR cycle 59942: slice: frame never sent (one-word runts 0) on B with 0 frames ahead in its class queue: 64 bytes src 025224b89d23 hsr seq 0 lsdu 46 marker 7324f4bd

In that case an interlink-out burst and interlink-in writes fill the queue
port, so receive A writes only on its credit, and ``a_rx_tready`` is low at a
runt in all 16 rounds. The good frame comes at line rate behind the paced
runts, its verdict starts it fast on B, and the transmit unit then runs out
of words. The specification forwards a paced frame like any other, so we
read this as a fault that release 1.0 has as well, not a result of step 13.
It is not fixed here, and the run ``errors`` fails until it is.

Per run the bench took 0.1 to 1.8 s, 10.6 s for all twelve runs on the
current RTL (before these cases, about 5.5 s). The failing case spends
8 x 20,000 cycles waiting for the frames that never leave.

Not run: coverage, whose check needs every run to pass, and mutants. The
cases ``one_word_runts`` and ``prp_back_to_back`` show that ``a_rx_tready``
fell where they aim, but nothing at the pins shows that the take of the
last queue word waited exactly one to four cycles, or that a runt met a
waiting last word. ``one_word_interlink`` found two of the four one-word
frames left out of the queue in HSR (6 picks for 8 frames) and none in
PRP, both allowed by the specification, so it accepts either.
