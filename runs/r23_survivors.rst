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
slice 1    ``lre_queue``: the compare with writer 0     The interlink-up reader, whose source is always
           stuck at 1 in ``r_source_next`` of the       none, sees receive A's writer as its source when
           interlink-up reader                          that writer works on a frame whose first page is
                                                        the reader's last one. This happens only while the
                                                        reader is idle, and its next start clears the
                                                        registers it sets. No output differed.
slice 98   ``lre_tx`` B: ``tag_second`` loaded in       ``tag_second`` is read only in the cycle after an
           every cycle                                  interlink frame's length is captured. In HSR the
                                                        frame is stored whole before it is picked, so the
                                                        length is captured at the start, where both
                                                        values are 0; in PRP the register is 0 anyway.
                                                        No output differed.
slice 109  ``lre_tx`` A: ``seq`` loaded from entry 0    The sequence bytes of a tag or trailer lie at or
           in every cycle                               before the frame's last queue word, so entry 0
                                                        holds a word of the same frame when they are
                                                        planned. Words read after the reader starts the
                                                        next frame take their number a cycle before
                                                        ``tx_seq`` changes. No output differed.
slice 90   ``lre_queue``: the stage 1 term of           Transmit B's head read of word 1 can be requested
           ``head_inflight`` for transmit B stuck at 0  two cycles earlier, while the read of word 0 is in
                                                        stage 1. It reads no other word and changes only
                                                        cycles that the specification leaves free.
slice 102  ``lre_queue``: ``share_two`` of the          The interlink-in writer, having taken a page, waits
           interlink-in writer stuck at 0               one more cycle before it takes the next one, which
                                                        moves ``il_dn_tready`` by a cycle. The
                                                        specification gives no cycle for that signal.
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
