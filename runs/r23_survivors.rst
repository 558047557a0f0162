r23: tests for the surviving mutants of release 1.1
===================================================

Release 1.1's mutant check left eight survivors at the slice (1, 4, 20, 90,
98, 102, 109 and 110, read in r18) and two at the top (10 and 18, read in
r20). Each was run again from the release's mutated netlist, and, for
quicker trials, from a scratch copy of the RTL with the mutant behind a
switch. Four now have a test written from the specification, and the slice
and top benches catch them. The other six change no output that the
specification fixes, as far as we can read them; one of those has a formal
lemma, none has a full proof, and all six stay listed.

The new slice cases go into existing runs, so the slice keeps its twelve
runs. The top gets two runs, ten in all. No case, check or assertion was
changed.

Survivors
---------

=========  ===========================================  ==================================================
survivor   mutant                                       test or reading
=========  ===========================================  ==================================================
slice 20   ``lre_il_up``: bit 10 of the total at a      Case ``long_cut``, in the run ``+test=simultaneous
           frame's start stuck at 0                     +cases=records,fast,long_cut``: delivered HSR and
                                                        PRP frames of 1,024 to 1,040 bytes, with and
                                                        without VLAN tag, so that the bytes left after the
                                                        cut lie on both sides of 1,024. The mutant ends the
                                                        frames of 1,030 to 1,034 bytes after one word.
                                                        Caught.
slice 110  ``lre_rx_parser`` A: the load of             Case ``mode_switch``, in the run ``+test=abort
           ``record_trailer`` in every cycle            +cases=ring,order,mode_switch``: a PRP frame with
                                                        trailer at one word a cycle, the mode set to HSR
                                                        right after its last word, and a plain frame right
                                                        behind it. The mutated register follows
                                                        ``frame_hsr`` of the next frame, so the PRP frame
                                                        goes up with its trailer. Caught.
top 10     ``lre_stats``: bit 9 of a drop counter's     Run ``+test=drop_count``: every pair receives 528
           increment stuck at 0                         plain frames at one word a cycle while the uplink
                                                        is held, so 522 are dropped at the full class
                                                        queue; DROP must equal the frames received less
                                                        those sent up. The mutant (pair 2's counter)
                                                        reads 10. Caught.
top 18     ``lre_dd_way``: the age saturation at 31     Run ``+test=age_limit``: AGE_PERIOD 1 and
           stuck at 0                                   FORGET_AGE 0 for 40 ticks, with two sources in one
                                                        bucket of every pair, then FORGET_AGE 31; the
                                                        copies sent three ticks later must be new. The
                                                        mutant's age has wrapped to about 8, so the copy
                                                        of the way-0 source is discarded. Caught.
slice 4    ``lre_q_pages``: ``alloc_q`` never reset     Equivalent as far as we can show. The register
                                                        loads ``alloc`` at every edge, and
                                                        ``tests/proofs/pages_alloc_in_reset.ys`` proves
                                                        that ``alloc`` is 0 in any state while the core
                                                        reset is low, so the mutant equals the design from
                                                        the first edge of every reset on. Before that edge
                                                        it can differ only in ``alloc_page_q`` and in the
                                                        owner and source of a page, which are written again
                                                        when the page is next allocated and are read only
                                                        while it is in use. That last step is read from
                                                        the RTL, not proved.
                                                        The slice's proof gave no answer in 885 s
                                                        (Proofs).
slice 1    ``lre_queue``: the compare with writer 0     The interlink-up reader, whose source is always
           stuck at 1 in ``r_source_next`` of the       none, sees receive A's writer as its source when
           interlink-up reader                          that writer works on a frame whose first page is
                                                        the reader's last one. This happens only while the
                                                        reader is idle, and its next start clears the
                                                        registers it sets. No output differed.
                                                        The slice's proof gave no answer in 1,189 s,
                                                        with two points left (Proofs).
slice 98   ``lre_tx`` B: ``tag_second`` loaded in       ``tag_second`` is read only in the cycle after an
           every cycle                                  interlink frame's length is captured. In HSR the
                                                        frame is stored whole before it is picked, so the
                                                        length is captured at the start, where both
                                                        values are 0; in PRP the register is 0 anyway.
                                                        No output differed.
                                                        The transmit unit alone differs only past its
                                                        buffer's credit; the slice's proof gave no
                                                        answer in 895 s (Proofs).
slice 109  ``lre_tx`` A: ``seq`` loaded from entry 0    The sequence bytes of a tag or trailer lie at or
           in every cycle                               before the frame's last queue word, so entry 0
                                                        holds a word of the same frame when they are
                                                        planned. Words read after the reader starts the
                                                        next frame take their number a cycle before
                                                        ``tx_seq`` changes. No output differed.
                                                        The transmit unit alone differs only past its
                                                        buffer's credit; the slice's proof was still
                                                        running at the time of writing.
slice 90   ``lre_queue``: the stage 1 term of           Transmit B's head read of word 1 can be requested
           ``head_inflight`` for transmit B stuck at 0  two cycles earlier, while the read of word 0 is in
                                                        stage 1. It reads no other word and changes only
                                                        cycles that the specification leaves free.
                                                        Not yet run in the slice.
slice 102  ``lre_queue``: ``share_two`` of the          The interlink-in writer, having taken a page, waits
           interlink-in writer stuck at 0               one more cycle before it takes the next one, which
                                                        moves ``il_dn_tready`` by a cycle. The
                                                        specification gives no cycle for that signal.
                                                        Not yet run in the slice.
=========  ===========================================  ==================================================

Survivor 110's reading in r18 asked for a one-word runt behind a waiting
last word. The mutated cell is only the load of ``record_trailer``, and
``closing_trailer`` does not change while a last word waits, so the runt
changes nothing there. A case with such runts (32 frames in each mode) was
written first and caught none of the survivors, so it was not kept. The
mode change is the input that moves ``frame_hsr`` under a waiting record.

The lemma of survivor 4 was seen to fail once on a wrong claim: with the
core reset set high instead of low, the same script finds a state in which
a page is allocated::

    SAT proof finished - model found: FAIL!
    ERROR: Called with -verify and proof did fail!

Results
-------

The function checks were run on the working tree, on cores 13 and 14::

    signoff run signoff/lre_slice.toml --only design,bench,mutants -j 2
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 618 s
    PASS  mutants      2 of 2 items passed, 1123 s

    signoff run signoff/lre_top.toml --only design,bench,mutants -j 2
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        14 of 14 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 1577 s

Coverage was run once more on each level (``--only coverage -j 1``). The
slice's figures are unchanged, since its new cases reach no line that the
other cases miss; the top's rise with the two new runs.

=====================  ==========  ==========
figure                 r20         r23
=====================  ==========  ==========
slice mutants caught   27 of 30    28 of 30
slice control caught   15 of 20    16 of 20
top mutants caught     28 of 30    30 of 30
top control caught     20 of 20    20 of 20
slice lines            98.83%      98.83%
slice branches         97.63%      97.63%
top lines              97.92%      98.11%
top branches           96.19%      96.81%
=====================  ==========  ==========

The draw is the same as release 1.1's at both levels. With the mutant on,
the new runs fail like this::

    slice 20:  ERROR cycle 47617: pair 0 il_up: tkeep 0000
    slice 110: ERROR cycle 32203: mode switch 0: unexpected il_up frame 64 bytes src 027d00000000 trailer seq 400 ...
    top 10:    ERROR cycle 7862: pair 2 DROP reads 10, expected 522 (528 received, 6 sent up)
    top 18:    ERROR cycle 45819: pair 0: copy of a source whose age stopped at 31 sent up 0 times, expected once (forgotten) ...

Run lengths
-----------

Simulated time of each run, and the wall time of its bench run. The r20
figures come from release 1.1's sign-off; r23's wall times were taken while
the mutant check ran on the same two cores, so they are high.

==================================================  ==========  ==========  ==========  ==========
run                                                 r20 (us)    r23 (us)    r20 (s)     r23 (s)
==================================================  ==========  ==========  ==========  ==========
slice ``test=workload``                             729         729         0.78        1.75
slice ``test=prp``                                  520         520         0.53        1.12
slice ``test=errors``                               314         314         0.32        0.62
slice ``test=table,cases=reuse``                    426         426         0.43        0.72
slice ``test=modes,cases=shares,s3``                561         561         0.58        0.61
slice ``test=reset``                                72          72          0.10        0.14
slice ``test=reboot,cases=queues,skip,skip_step``   993         993         1.27        1.94
slice ``test=returning,cases=interlink,insert``     274         274         0.33        0.60
slice ``test=simultaneous``, cases + ``long_cut``   345         510         0.20        1.09
slice ``test=abort``, cases + ``mode_switch``       253         341         0.24        0.68
slice ``test=xcheck,cases=rate``                    189         189         0.28        0.48
slice ``test=models``                               325         325         0.38        0.66
top ``test=workload``                               345         345         1.75        3.82
top ``test=registers``                              54          54          0.16        0.61
top ``test=resets``                                 572         572         3.26        5.03
top ``test=prp``                                    70          70          0.47        0.87
top ``test=uplink``                                 58          58          0.30        0.64
top ``test=directed``                               716         716         3.57        8.91
top ``test=uncommitted``                            44          44          0.19        0.52
top ``test=fast_receive``                           16          16          0.08        0.22
top ``test=drop_count`` (new)                       none        63          none        0.99
top ``test=age_limit`` (new)                        none        367         none        2.52
==================================================  ==========  ==========  ==========  ==========

The slice's runs now simulate 5,254 us against 5,001 us, the top's 2,305 us
against 1,875 us. The sign-off's bench check took 618 s and 433 s, most of
it building the benches, and the runs stay far below the 40 seconds that
the design files allow.

Not checked
-----------

Slice survivors 1, 4, 90, 98, 102 and 109 stay listed. For 1, 98 and 109
no output differed in any run, and the reasons above are read from the RTL,
not proved; the mutant check's own proofs gave no answer within their
limit. Survivors 90 and 102 do change outputs, but only in cycles that the
specification does not fix, so a test would first need a rule for them.
Gate-level simulation was not run for the new cases, and the lemma's
script runs only by hand; no make target calls it yet.

Proofs
------

Each survivor was then put to the equivalence check, in the smallest level
that holds the mutant and the unit that reads it, from a reset.
``make prove-survivors`` runs every job, and ``make prove-survivor-NUMBER``
one of them; the settings are in ``tools/survivor_proofs.mk``. A script
(``tests/proofs/mutant_rtl.py``) writes the mutated copy of the RTL at run
time, by a text change that matches exactly one place. The check compares a
reference with a netlist, not two references, so each level has one
netlist of the committed RTL, here the slice's own synthesis with its hints.
That netlist is proved against the committed RTL (job ``unit_slice``) and
against the mutated copy (job ``NUMBER``). Both passing makes the mutant
equal to the design at the slice's ports in every cycle after the reset.
Only exit 0 passes, and no answer (exit 2) fails the target. The SRAM macros
are compared at their pins, so a mutant that changed what an SRAM stores
would fail here even where no port shows it; none of the six does.

Every job runs on one thread with a wall budget of 1,200 s, and lets off
these keys:

=============================  ===============================================
setting                        reason
=============================  ===============================================
``mode: reset``,               the claim is equality from a reset. The
``reset: {rst_n: 0}``,         specification's shortest reset is four clk
``reset_cycles: 4``            cycles
``unset_registers: coupled``   registers without a reset power up alike in
                               the netlist and the reference, bit by bit, so
                               two passing jobs make one claim
``scan_en``, ``test_mode``     scan is off in function, and the mutants are
held at 0 (``constants``)      drawn with it off
``coarse_cells: true``         the reference holds word-level cells
``clock_gates: as_enables``    synthesis infers clock gates
control rule                   on, as a best-effort guard
=============================  ===============================================

The transmit unit alone was tried first for survivors 98 and 109, with its
own netlist. It differs under both mutants (exit 1 in 17 s and 8 s), but the
traces send a third word into its two-word buffer with none taken (buffer
count 3 from frame 11), where the unit's own assertion fires and its queue
reader never goes. The queue alone gave no answer even for its proof against
the committed RTL, which was stopped after 680 s. Both were left for the
slice. The runs were made on core 14, build folder ``h-proof``, RTL of
commit 9ee678b:

==================  ============  ==========  ===============================
job                 wall (s)      CPU (s)     result
==================  ============  ==========  ===============================
``unit_slice``      33            33          equal (exit 0)
survivor 4          885           485         no answer (exit 2)
survivor 98         895           630         no answer (exit 2)
survivor 1          1,189         1,188       no answer (exit 2)
survivor 109        stopped       --          no answer (ended from outside)
survivors 90, 102   not run       --          --
mutant 15 (case)    737           375         differs (exit 1)
reset lemma of 4    69            11          proved
==================  ============  ==========  ===============================

The job of survivor 109 was ended from outside before it answered, and the
checker wrote no verdict (INCONCLUSIVE, not finished), so 109 has no answer.
The bad case through ``make check-survivor-proof-case`` was ended the same
way; its hand-run form below gave exit 1.

Survivors 4 and 98 and the case ran by hand with the job file that the
target writes, but with a budget of 900 s, and shared the core with other
jobs. Both ended with 40,440 compare points undecided and 818
registers of the netlist without a partner (the clock gates and the
registers that synthesis moved). The hints describe how synthesis turned the
committed RTL into the netlist, and they do not carry over to a reference
that differs from it, so the check has to pair the netlist with the mutated
reference on its own. Survivor 1 ran through ``make prove-survivor-1`` with
the full budget, alone on its core. There the hints carried the check much
further, and it ended with only two compare points of the hints undecided,
one cycle after the reset, but with the same 818 registers without a
partner. None of the six has a proof yet. A miter of the queue's
two RTL forms for survivor 1, from a start of zeros, was also given to
Yosys's ABC (``&scorr`` and ``pdr``) by a scratch script. It merged 21 of
4,373 latches and was undecided after 300 s at frame 5, so it was not kept.

The bad case is mutant 15 of the same draw, which run ``test=reset`` of the
bench catches (``loaded`` stuck at 0 in the slice's ``core_ready``).
``make check-survivor-proof-case`` passes only on exit 1, and the check
found the difference at ``a_rx_tready`` in frame 530, after the table's
initialization. Survivor 20 was not tried as a case, since its difference
needs a frame of over 1,030 bytes.

The reset lemma of survivor 4 (``tests/proofs/pages_alloc_in_reset.ys``)
now runs as ``make prove-survivor-4-lemma`` and within ``make
prove-survivors``. It still proves, and its failing variant is shown above.
