r07: CI from a clean clone, and the slice outline
=================================================

``.ci/run`` was run on a fresh clone of commit 359b758 with the locked
limits beside it, an empty HOME and no build folder, as CI runs it. It
passed in 21 minutes on the shared machine.

The run before it (commit ba4e36c) failed in the floorplan check:

    utilization 69.1 % (863544 um2 of cells, 1250503 um2 free)
    FAIL utilization 69.1 % is outside 63.0 to 69.0 %

The datapath's timing fixes had grown the slice from 38,954 to about 41,000
cells, so the 1.65 x 1.035 mm outline no longer gave 66%. The outline is now
1.68 x 1.05 mm (still 1.6:1), sized from the placed cell area at 66%:

    utilization 66.1 % (864050 um2 of cells, 1306737 um2 free)

The top follows the slice's abstract and is now 3.39 x 2.36 mm.

=====================================  =================  =================
item                                   slice              top
=====================================  =================  =================
cells at synthesis                     40,450             15,242
registers                              7,118              4,844
utilization (plan's rule)              66.1%              47.9%
early sign-off                         PARTIAL            PARTIAL
bench                                  15 of 15 pass      8 of 9 (prp open)
mutants                                73% all, 65% ctrl  not run yet
=====================================  =================  =================

The mutant check ran with the extra bench of directed cases and took 513 s
on 8 cores. It caught one control mutant more than the main bench alone
(13 of 20 against 12). Timing was not judged here: CI stops at detailed
placement, before the clock tree, where the figures of r04 to r06 apply.
