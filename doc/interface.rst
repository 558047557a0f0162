Kilnor-LRE interface
====================

This is what the core shows at its ports and registers. The behaviour
behind them is in the specification (Kilnor-LRE specification). Where two
requests can meet on one address or resource, the last section gives the
outcome, or says that the order is free.

Top ports
---------

All ports of ``lre_top``. The ring ports repeat for pairs 0 to 3 with the
prefixes ``p0_`` to ``p3_``; ``a`` and ``b`` are the two ports of the pair.

=========================  ===  ======  =====  ===========================================
port                       dir  width   clock  meaning
=========================  ===  ======  =====  ===========================================
clk                        in   1              core clock, 125 MHz
rst_n                      in   1       async  core reset, active low
hclk                       in   1              fabric clock, 100 MHz
hresetn                    in   1       hclk   fabric reset, active low, released on hclk
pP_a_rx_tdata              in   32      clk    MAC receive, port A
pP_a_rx_tkeep              in   4       clk
pP_a_rx_tlast              in   1       clk
pP_a_rx_tuser              in   1       clk    MAC error, sampled with tlast
pP_a_rx_tvalid             in   1       clk
pP_a_rx_tready             out  1       clk
pP_a_tx_tdata              out  32      clk    MAC transmit, port A
pP_a_tx_tkeep              out  4       clk
pP_a_tx_tlast              out  1       clk
pP_a_tx_tuser              out  1       clk    abort the frame, with tlast
pP_a_tx_tvalid             out  1       clk
pP_a_tx_tready             in   1       clk
pP_b_rx_* and pP_b_tx_*                 clk    port B, as port A
up_rx_tdata                in   32      clk    frames from the uplink
up_rx_tkeep                in   4       clk
up_rx_tlast                in   1       clk
up_rx_tdest                in   2       clk    pair, sampled at the first word
up_rx_tuser                in   2       clk    traffic class, sampled at the first word
up_rx_tvalid               in   1       clk
up_rx_tready               out  1       clk
up_tx_tdata                out  32      clk    frames to the uplink
up_tx_tkeep                out  4       clk
up_tx_tlast                out  1       clk
up_tx_tid                  out  2       clk    pair, constant through a frame
up_tx_tuser                out  2       clk    traffic class, constant through a frame
up_tx_tvalid               out  1       clk
up_tx_tready               in   1       clk
ahb_hsel                   in   1       hclk   AHB-Lite slave select
ahb_haddr                  in   12      hclk   byte address
ahb_htrans                 in   2       hclk   NONSEQ or SEQ starts an access
ahb_hwrite                 in   1       hclk
ahb_hsize                  in   3       hclk   ignored, 32-bit accesses only
ahb_hwdata                 in   32      hclk
ahb_hready                 in   1       hclk
ahb_hreadyout              out  1       hclk   always 1
ahb_hrdata                 out  32      hclk
ahb_hresp                  out  1       hclk   always 0 (OKAY)
scan_en                    in   1       both   scan shift enable
test_mode                  in   1       both   test mode: reset bypass, clock gates open
scan_in                    in   36      both   bits 3:0 top chains, 4+8p+c chain c of slice p
scan_out                   out  36      both   as scan_in
=========================  ===  ======  =====  ===========================================

Stream conventions, frame formats, the good and bad frame rule and the
class mapping are in the specification (section Streams and frames). A
receive port holds ``tready`` low while the core is not ready after a
reset. Up to line rate it is never held off otherwise, except behind a
pending copy that ends long before its first copy (specification,
Operations). Driven faster, up to
one word a cycle, it holds ``tready`` low whenever the frame queue cannot
take the words, and loses none of them (specification, sections Receive and
Frame queue). A transmit port keeps ``tvalid`` high from the first word of
a frame to ``tlast``. While ``rst_n`` is low every stream output (the
transmit ports, ``up_tx`` and the slices' ``il_up``) holds ``tvalid`` low.

Slice ports
-----------

``lre_slice`` has the ring ports of one pair (``a_rx_*``, ``a_tx_*``,
``b_rx_*``, ``b_tx_*``, as above without the pair prefix), ``clk``,
``rst_n`` and these ports to the top. Every slice port is registered inside
the slice.

==================  ===  =====  ==================================================
port                dir  width  meaning
==================  ===  =====  ==================================================
il_up_t*            out         interlink out; ``il_up_tuser[1:0]`` is the class
il_dn_t*            in          interlink in; ``il_dn_tuser[1:0]`` is the class,
                                sampled at the first word, as ``up_rx_tuser`` is
seq_take            out  1      one-cycle pulse, takes the number on seq_value
seq_value           in   16     the pair's next sequence number
cfg_loaded          in   1      all four pairs configured since the last rst_n
cfg_hsr             in   1      MODE bit 0
cfg_node_addr       in   48     NODE_HI and NODE_LO
cfg_class_map       in   16     CLASS_MAP
cfg_age_period      in   16     AGE_PERIOD
cfg_forget_age      in   5      FORGET_AGE
cfg_reboot_time     in   16     REBOOT_TIME
evt_rx_a, evt_rx_b  out  1      good frame ended on A, B
evt_err_a, _b       out  1      bad frame ended on A, B
evt_dup             out  1      duplicate not delivered
evt_drop            out  1      frame lost for space or a full pass-through class queue
evt_up              out  1      frame ended on il_up
evt_dn              out  1      frame accepted on il_dn
scan_en, test_mode  in   1      as at the top
scan_in, scan_out   in/  8      the slice's eight chains
                    out
==================  ===  =====  ==================================================

Registers
---------


The register file is an AHB-Lite slave with 32-bit registers at word
addresses. It is always ready (``hreadyout`` = 1) and always answers OKAY
(``hresp`` = 0). Only 32-bit accesses are defined; the size is ignored.
Writes to read-only or unmapped addresses are ignored and reads there return
0. Bits outside the listed fields (for example MODE bits 31:1, NODE_HI bits
31:16, FORGET_AGE bits 31:5) read 0 and ignore writes. A write takes its data in the data phase; a read in the cycle after a
write to the same address returns the new value. Status, busy and counter
values are sampled at the end of a read's address phase, and a read of
COMMIT or SNAPSHOT right after a write to it returns the busy bits ORed
with the written bits.

Global registers:

======  ===========  ======  ==================================================
offset  name         access  fields
======  ===========  ======  ==================================================
0x000   ID           R       0x4C524501
0x004   COMMIT       R/W     W: bits 3:0, one bit a pair, commit those pairs'
                             registers and start a configuration transfer of
                             each. R: bits 3:0, transfers requested and not
                             yet done
0x008   SNAPSHOT     R/W     W: bits 3:0, one bit a pair, take a counter
                             snapshot. R: bits 3:0, snapshots not yet done
0x00C   STATUS       R       bit 0: the core has received its configuration
                             since its last reset (all four pairs)
======  ===========  ======  ==================================================

Pair registers, at 0x100 + 0x100 x p for pair p:

======  ===========  ======  =======  ========================================
offset  name         access  reset    fields
======  ===========  ======  =======  ========================================
0x00    MODE         R/W     0x1      bit 0: 1 = HSR, 0 = PRP
0x04    NODE_LO      R/W     0        node address bits 31:0
0x08    NODE_HI      R/W     0        bits 15:0: node address bits 47:32
0x0C    CLASS_MAP    R/W     0xFA50   bits 15:0, two bits per priority
0x10    AGE_PERIOD   R/W     2441     bits 15:0, age tick in units of 1024 cycles
0x14    FORGET_AGE   R/W     20       bits 4:0
0x18    REBOOT_TIME  R/W     15259    bits 15:0, in units of 4096 cycles
0x1C    SEQ          R/W     0        W: bits 15:0, value loaded into the
                                      counter at the next transfer of this
                                      pair that a COMMIT requests. R:
                                      counter at the last snapshot
0x20    RX_A         R       0        good frames on A, at the last snapshot
0x24    RX_B         R       0        good frames on B
0x28    ERR_A        R       0        bad frames on A
0x2C    ERR_B        R       0        bad frames on B
0x30    DUP          R       0        duplicates discarded
0x34    DROP         R       0        frames dropped for space
0x38    UP           R       0        frames sent on the uplink
0x3C    DN           R       0        frames taken from the uplink
======  ===========  ======  =======  ========================================

The default class map 0xFA50 gives priorities 0 and 1 class 0, 2 and 3
class 1, 4 and 5 class 2, 6 and 7 class 3.

Register writes take effect in the core only through a configuration
transfer, and a transfer carries only what a ``COMMIT`` committed. The
``COMMIT`` write copies the named pairs' registers (MODE to REBOOT_TIME)
into their committed sets, which ``hresetn`` returns to the reset values.
The transfers that the core requests after ``rst_n`` carry these sets, so
a write that was never committed does not reach the core. A write of
``SEQ`` arms a sequence set, which goes with the pair's next transfer that
a ``COMMIT`` requested and is then disarmed. A transfer requested by the
core after ``rst_n`` never carries one. Reading ``SEQ`` returns the
snapshot, not the armed value.


Meeting requests
----------------

===============================================  ==================================================
requests that meet                               outcome
===============================================  ==================================================
both ports look up one bucket in one cycle       A is served first after reset, then the port not
                                                 served last. The second sees the first through
                                                 forwarding; both verdicts equal those of the two
                                                 lookups applied one after the other.
A and B copies of one frame in consecutive       The later copy is pending (first copy in flight)
lookups                                          or duplicate (first copy committed), never new.
lookup against the sweep                         The lookup goes first. A sweep visit and a lookup
                                                 of one bucket give what the two give in issue
                                                 order.
commits and inserts                              In arrival order; in one cycle, A's commit, then
                                                 B's, then the insert.
a frame's end against its own lookup             The end is handled after the lookup's verdict,
                                                 also when both are reported in one cycle.
two transmit units read one interlink frame      Both send it, in the order in which interlink
                                                 frames were picked; which port starts first is
                                                 free. Its pages are freed when both have read
                                                 them.
pass-through and interlink frame for one port    Higher class first; in one class, pass-through
                                                 first.
two slices offer a frame to the uplink           Higher class first; in one class, round robin.
register write against a transfer in flight      The transfer carries the values its pair had at
                                                 its COMMIT write; the write goes with the next
                                                 COMMIT.
COMMIT for a pair whose transfer is in flight    Kept and served after it, also in the cycle in
                                                 which the transfer starts; a second COMMIT for a
                                                 pair already waiting merges with the first, and
                                                 the transfer carries the later copy.
SNAPSHOT for a pair whose snapshot is in flight  Kept and served after it; a second SNAPSHOT for
                                                 a pair already waiting merges with the first.
SEQ load and seq_take in one cycle               The take gets the old value; the counter then
                                                 holds the loaded value.
AHB access in the first hclk cycle after         Served as in any other cycle.
hresetn rises
AHB access while rst_n is low                    Served; COMMIT waits for the core to leave reset.
stream word offered in the first cycle after     Not taken until the ready time has passed.
rst_n rises
receive words above line rate and interlink-out  Interlink-out first: il_up_tvalid stays high to
                                                 tlast, and the receive port is paced by its
                                                 tready without losing a word.
HSR interlink frame and its insert               The insert is written into the table before the
                                                 frame's first word leaves on either ring port.
===============================================  ==================================================
