r03: benches, pass-through and the first mutant draw
====================================================

The benches were run as sign-off runs them (``signoff run ... --only
lock,design,bench``), in Verilator, on each RTL change of the afternoon.

===========  ===============================  ====================================
commit       slice bench                      top bench
===========  ===============================  ====================================
0ad7daa      7 of 11 runs pass;               workload, registers, uplink, xcheck
             passthrough_cycles 16            pass; resets and prp fail
11fdb7f      11 of 11 pass;                   --
             passthrough_cycles 8
a725755      12 of 12 pass (models added);    every run passes but prp (pending)
             line_rate_pct 100,
             passthrough_cycles 8
===========  ===============================  ====================================

Pass-through took 14 to 16 cycles because a fast start waited for the first
two queue words in the head register. At line rate the second word is only
written in cycle 4, and one more register stage made it miss the verdict, so
every frame went through its class queue. A fast start now needs the first
word only, which is read about ten cycles ahead of the tag word. The
simultaneous run then measured 5 cycles 54 times, 6 cycles 54 times, 7 and 8
cycles 14 times each.

The top's prp run drops six and four class-0 pass-through frames in two HSR
pairs. Ten back-to-back class-1 interlink frames keep transmit A busy, the
class-0 queue fills to its 4 frames, and the specification counts each
further frame as a drop. The run expects no loss, so test and rule disagree;
the run stays in and is listed.

The first mutant draw on the slice (commit 0e7ce15, 480 s on 4 cores)
caught 22 of 30 mutants (73%, at least 85% needed) and 12 of 20 control
mutants (60%, at least 70%). The survivors sit in page accounting, the
interlink-up reader's cancel, the engine's port order, and the transmit
unit's start and second-word logic; they need better tests.

    FAIL  mutants      0 of 2 items passed, 480 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught
