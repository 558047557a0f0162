r14: slice case skip_step, after release 1.0
============================================

Survivor 97 of the slice's mutant check (``in_flight`` in ``lre_queue``,
the term ``p2_valid && !p2_head && !p2_pick`` stuck at 0) needs the abort
word of a skipped interlink frame in read stage 2, going to an idle transmit
unit, in the cycle before the verdict that starts a fast start there. Case
``skip`` never reached that: its ring frame, at offsets of 360 to 383
cycles after the interlink frame starts, always came before the skip, so
the gap between the abort word and the verdict never changed.

Case ``skip_step`` (commit 884ab5f, in the run ``+test=reboot
+cases=queues,skip,skip_step``) steps the ring frame one cycle at a time
over offsets 380 to 395, on each port and at four phases of the interlink
frame against the receive credit, 128 frames in all, with the checks of
``skip`` (one drop, one ``seq_take`` and every output against the reference
model). A probe in a scratch copy of the queue showed the condition 24
times, at offsets of about 385 to 390 on both ports. With the mutant, frames
go missing on transmit B and the unit then stalls::

    ERROR cycle 52659: skip step 0/0/8: pass-through frame missing on transmit B: 64 bytes src 025b00000008 hsr seq 2008 ...
    ERROR: watchdog at cycle 600001 in test reboot

With the RTL's assertions in, the mutant first fails an assertion in
``lre_tx``. The present RTL passes every run.

The function checks were run again on the release layouts in the working
build (``signoff run signoff/lre_slice.toml --only
bench,gatesim,coverage,mutants -j 8``)::

    PASS  bench        15 of 15 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 575 s
    PASS  mutants      2 of 2 items passed, 695 s
    SIGNOFF PARTIAL lre_slice (not signed off): 4 passed

=========================  ==============  ==============
figure                     r13 (release)   r14
=========================  ==============  ==============
mutants caught             28 of 30        28 of 30
control mutants caught     15 of 20        16 of 20
coverage, lines            98.8%           98.8%
coverage, branches         97.5%           97.5%
=========================  ==============  ==============

The six survivors left are 1, 4, 91, 99, 103 and 110, with the readings in
r13. This is a partial run: release 1.0 stays at commit f59d895 with the
figures of r13, and no whole sign-off run has been made on 884ab5f.

CI dry run of 884ab5f from a fresh clone with an empty HOME, on cores 8 to
14 (``PNR_CPUS=8-11 CI_SIDE_CPUS=12-14``), with the function checks above
on cores 0 to 7 for its first 12 minutes: PASS in 1,917 s, all seven parts
passing::

    part                start      end    wall      CPU  result
    tests            17:19:34 17:21:41    127s      58s  PASS
    function-slice   17:19:34 17:35:48    974s    1971s  PASS
    layout-slice     17:19:34 17:23:58    264s     441s  PASS
    checks-slice     17:23:58 17:28:08    250s     475s  PASS
    layout-top       17:23:58 17:32:41    523s     710s  PASS
    function-top     17:35:48 17:51:20    932s    2314s  PASS
    checks-top       17:32:41 17:49:46   1025s    2025s  PASS
