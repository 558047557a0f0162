r22: the slice's equivalence under the control rule
===================================================

Since commit 04058b2 the slice's equivalence job has run without the control
rule, the guard that looks for pulses on clocks, clears and clock gate enables
that the RTL can't have. With the rule on, the RTL against the routed slice gave
no answer. The rule wants a register of the RTL for every register before a gate
or a clear. The synthesis hints give that pairing as far as the netlist after
global placement (``3_3_place_gp.v``), which proved in 43 s on one thread. The
repair step after it (``3_4_place_resized``) buffers and resizes, and from there
on the hints no longer carry the proof (316 compare points left open at
``3_4_place_resized``, 321 at ``4_cts`` and ``6_final``). The check then pairs
registers by name. Synthesis names the receive parsers' source registers
(``source_rem`` in the RTL) after the lookup output that they drive
(``u_rx_a.lk_rem``), which the RTL has as a wire, so the check stopped with no
answer (exit 2) after 505 s.

The slice's job now has two steps, both under the rule. The first proves the RTL
against the placed netlist with the hints and the reset, as before. The second
proves the placed netlist against ``6_final.v`` with the registers paired by
name, which the layout keeps. Synthesis and the layout are unchanged, so the
netlist is the same. Keeping the RTL names in synthesis was tried on the 80
``source_rem`` bits. It renamed them, but it took them from behind their clock
gates (722 gates instead of 732, 5,106 gated bits instead of 5,186) and gave
31,144 cells instead of 31,586, so it was not taken. The job and its reasons are
described in tools/README.rst, section Equivalence.

Runs were made on two netlists. The first is release 1.1's routed slice (the
main build folder held a copy of it). The second is a layout of the current tree
(commit ed395e9 with the spare cells of the layout settings not yet committed)
in a build folder of its own, which took 303 s on one thread and holds 41 spare
flops more. Both netlists come from the same synthesis, 31,586 cells and 6,405
registers. State elements below count flops and clock gate latches.

==================================  ===========  ==============  ======  ========  =======  ======
job                                 netlist      state elements  result  wall (s)  threads  memory
==================================  ===========  ==============  ======  ========  =======  ======
before: RTL against final, no rule  current      6,409 / 7,178   exit 0  212       2        0.8 GB
before: RTL against final           release 1.1  6,409 / 7,137   exit 2  505       2        1.6 GB
before: RTL against final           current      6,409 / 7,178   exit 2  474       2        1.4 GB
after: RTL against placed           release 1.1  6,409 / 7,137   exit 0  34        1        0.7 GB
after: placed against final         release 1.1  7,137 / 7,137   exit 0  6         1        0.2 GB
after: RTL against placed           current      6,409 / 7,178   exit 0  28        2        0.8 GB
after: placed against final         current      7,178 / 7,178   exit 0  6         2        0.2 GB
==================================  ===========  ==============  ======  ========  =======  ======

All rows but the first run under the rule. Both runs of the single job under the
rule stopped on ``u_rx_a.lk_rem[35]``, with 321 and 307 compare points left
open by the hints.

``make equivalence-lre_slice`` took 35 s on two threads for both steps, where
the single job without the rule took 212 s.

The check is seen to fail. ``make check-equivalence-cases`` now also swaps one
NAND2 before a flop for a NOR2 in the slice's final netlist, and the second step
shows the difference (exit 1) in 4.5 s. The top's case still gives exit 1 (48 s
on two threads). The same swap in the placed netlist was shown by the first step
(exit 1) after 313 s on one thread, too long for the case.

What is not checked: the second step holds the final netlist against the placed
one, not against the RTL, so whatever the placed netlist already holds rests on
the first step. The two steps together don't need both netlists from one layout
run: release 1.1's placed slice against the current final one also proved equal
(exit 0, 6 s), since the two differ only by the 41 spare flops, which nothing
reads. The top still runs without the rule, since it has two clocks. The release
1.2 layout was not ready at the time of these runs, so the job has not run on it
yet.
