r17: storage and datapath in the RTL, for release 1.1
=====================================================

The third lever of the area plan took registers out of the RTL where their
value is held elsewhere, can be derived in the same cycle, or is wider than
the function needs. Every change keeps the ports cycle for cycle, and the
fixed benches decide. Each change was synthesized and run through the slice
bench (``signoff run signoff/lre_slice.toml --only lock,design,bench``) on
its own before the next; every run passed 15 of 15 bench items with line
rate 100% and pass-through 8 cycles, as at release 1.0. Synthesis here is
without clock gating, so the figures add to those of r16.

Slice
-----

=====  ====================================================================  ======  =========  ==========
step   change                                                                bits    registers  area (um2)
=====  ====================================================================  ======  =========  ==========
--     release 1.0                                                           --      7,128      719,029
1      receive parser: the PRP lookup takes bucket and remainder from the    2 x 48  7,032      713,752
       source registers, which hold them until the request is taken
2      receive parser: the trailer history's newest word is the half         2 x 32  6,968      709,149
       register
3      engine: the insert's remainder and sequence number come from          56      6,912      705,740
       ``lre_q_pick``, which holds them until the insert is written
4      table ways: the per-way copies of the request go; the engine's        2 x 57  6,798      699,927
       request register holds through the update
5      interlink-out: 7 buffer entries, since the head register always       66      6,732      692,495
       holds the eighth word; the unit still holds 8 words
6      constant or equal registers (reader fields, ``dn_page``, low word     68      6,664      686,788
       counts, transmit ``position[1:0]``, insert and FCS indexes)
7      transmit: no ``length`` register; the LSDU size is set at capture     2 x 11  6,642      683,929
8      transmit: trailer and end bounds derived from the data bound          2 x 24  6,594      678,284
9      queue: one write port for the frame records instead of one per        0       6,594      657,542
       writer (the SRAM grant is one-hot, now asserted)
10     queue read pipeline: whole-frame fields taken one edge after the      31      6,563      655,679
       grant
11     receive parser: trailer size checked in the last-word cycle, PRP      2 x 28  6,507      654,463
       sequence number read from the closing register
12     queue: a lost frame is marked by a length no frame can have (0x7FF)   32      6,475      650,522
13     receive parser: one end record, the decision alone per buffer slot    2 x 17  6,441      647,957
14     receive parser: ``source_high`` read from the half register           2 x 16  6,409      654,844
15     queue: readers' ``r_length`` and ``r_good`` read from the record      36      6,373      644,263
16     interlink-out: ``total_left`` derived from ``data_left``              10      6,363      653,659
17     queue: the frame mode bit travels in the interlink-in class queue     14      6,349      641,038
18     reads that synthesis warned could pass an array's end                 0       6,349      644,972
=====  ====================================================================  ======  =========  ==========

Step 3 was taken back after these runs. The engine's own unit testbench
(``make test-engine``, four ways) changes an insert's remainder and
sequence number after the handshake, as a valid/ready source may, and eight
of its lookups then found no insert::

    BENCH FAIL: cycle 15452: port 0 bucket 50 rem 5000000318 seq 792: verdict new, expected duplicate

With step 3 undone the unit testbench passes, and the release candidate
(commit dc3d24a) has 17 of the changes: 723 registers fewer (10.1%), and
587,659 um2 at synthesis with clock gating (31,586 cells, 6,405 registers,
728 inferred gates).

Synthesis moves by about 9,000 um2 between runs of nearly the same RTL,
because its buffer count jumps between about 3,550 and 4,650; steps 14 and
16 were confirmed unit by unit (-1,404 um2 a parser, -805 um2). With all 18
steps 779 registers went (10.9%), about 49,500 um2 of scan flops after the
swap, and the slice synthesized 10.3% smaller. About 435 of the 1,447 multiplexers that
went were hold multiplexers, which clock gating removes as well.

Each change rests on a cycle argument, written beside it in the RTL and, where
possible, as an assertion. Probes in a scratch copy showed that the bench
reaches the limit of steps 5 (seven words buffered in every run), 1 (the
next frame's word 1 while a last word waits), 7 (the late VLAN check in four
runs) and 12 (a frame lost while a transmit unit reads it cut-through). The
bench never reaches the case of step 13, a one-word runt behind a waiting
last word; an assertion holds that such a runt is always dropped.

Step 4 has the engine's request register drive the compares of both ways,
against finding R10, which gave each way its own copy. With two ways both
lanes share one channel, so the copies bought nothing.

Top
---

Five prototypes took the top from 369,374 to 349,247 um2 and 5,256 to 5,010
registers, and the top bench passed after each. None is carried into the
release. The top's region is set by the spine's east-west wiring (r16), so
its cell area does not move the die. Two of the five also change the cycles
at the ports: dropping the uplink's and the slices' output skid entries
(-202 registers) lowered throughput by 1.2 and 1.6% under random stalls in a
side-by-side run, and changed the cycles of ``il_up_tready`` and
``up_rx_tready``. The larger cuts that the top allows need a change of the
specification (AHB wait states on a snapshot read, or the slices' own pin
registers as shadows).
