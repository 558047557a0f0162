Kilnor-LRE specification
========================

Kilnor-LRE is the HSR/PRP redundancy core (link redundancy entity) of an
eight-port industrial switch. It serves four redundant pairs of 1 Gb/s ring
ports. Each pair is handled by one pair slice, ``lre_slice``, which parses
the HSR tag or PRP trailer of every received frame, discards duplicates in a
hashed table, forwards ring traffic from one port to the other, delivers
first copies to the interlink and sends every interlink frame on both ports
with one sequence number. The top, ``lre_top``, joins the four slices to one
32-bit AXI4-Stream uplink, keeps the per-pair sequence counters and
statistics, and carries the AHB-Lite register file on the fabric clock.

The core runs on ``clk`` at 125 MHz. The register file runs on ``hclk`` at
100 MHz, asynchronous to ``clk``. Every crossing between the two sits in the
top. The process is IHP SG13G2 with the yield-approved cell list.

The protocol background is IEC 62439-3 (clauses on PRP and HSR). Where this
document fixes a choice that the standard leaves to the implementation, the
choice is stated here and is binding for the RTL, the reference model and
the testbench.


Streams and frames
------------------

Every stream is AXI4-Stream with ``tdata[31:0]``, ``tkeep[3:0]``, ``tlast``,
``tvalid`` and ``tready``. A transfer happens in a cycle in which ``tvalid``
and ``tready`` are both high. Byte 0 of a word is ``tdata[7:0]`` and is the
first byte on the wire. ``tkeep`` is all ones except on the last word of a
frame, where it marks 1 to 4 bytes contiguous from byte 0. A stream carries
one frame from the first byte of the destination address to the last byte of
the FCS, without preamble.

On the MAC receive streams ``tuser`` is sampled with ``tlast`` and marks a
MAC error (the frame is bad whatever its FCS). On the MAC transmit streams
``tuser`` at ``tlast`` tells the MAC to abort the frame (it sends it with a
bad FCS). Once the core has raised ``tx_tvalid`` with the first word of a
frame it keeps ``tx_tvalid`` high until ``tlast``. A frame whose data can no
longer be supplied (a cut-through source that failed) ends at once with
``tuser`` set.

Frame sizes count from the destination address to the end of the FCS.

=========================  =======  ==========================================
item                       bytes    note
=========================  =======  ==========================================
minimum frame              64       shorter frames are runts and are bad
maximum frame              1528     1522 plus the 6 bytes of tag or trailer
maximum queue words        191      1528 bytes in 64-bit queue words
=========================  =======  ==========================================

A received frame is *good* when its length is within these bounds, its FCS
(CRC-32 of IEEE 802.3 over all bytes before the FCS) is right and ``tuser``
was low at ``tlast``. Otherwise it is *bad*. As in IEEE 802.3, the FCS is
sent least significant byte first.

Multi-byte fields other than the FCS are in network order: the first byte on
the wire holds the most significant bits.

HSR tag
~~~~~~~

The HSR tag follows the source address (bytes 12 to 17), or follows one VLAN
tag (EtherType 0x8100 at bytes 12 and 13, HSR tag at bytes 16 to 21).

=============  ======  ===================================================
field          bits    value
=============  ======  ===================================================
EtherType      16      0x892F
path           4       0 on frames sent by this core; ignored on receive
LSDU size      12      bytes from the path field to the end of the payload
sequence       16      the sending node's sequence number
=============  ======  ===================================================

A frame is HSR-tagged when the EtherType at the tag position is 0x892F. The
LSDU size is not checked on receive. The word that completes the tag is the
word that carries its sequence number: stream word 4 (bytes 16 to 19)
without VLAN tag, word 5 (bytes 20 to 23) with one.

PRP trailer
~~~~~~~~~~~

The redundancy control trailer takes the last 6 bytes before the FCS.

=============  ======  ===================================================
field          bits    value
=============  ======  ===================================================
sequence       16      the sending node's sequence number
LAN            4       0xA on port A, 0xB on port B
LSDU size      12      frame length without FCS, less 14, less 4 with VLAN
suffix         16      0x88FB
=============  ======  ===================================================

A received frame carries a trailer when its suffix is 0x88FB, its LSDU size
matches its length and its LAN field names the port that received it. Other
frames are plain frames.

Traffic class
~~~~~~~~~~~~~

A frame with a VLAN tag takes the class given by its priority code point
``pcp`` through the pair's class map: class = ``CLASS_MAP[2*pcp+1:2*pcp]``.
A frame without VLAN tag takes the class of ``pcp`` = 0. Class 3 is the
highest. Frames from the uplink carry their class in ``tuser[1:0]``.

A frame's forwarding class is taken from the class map in force at its
lookup. Its delivery class, which ``il_up_tuser`` carries, is taken from the
map in force when the frame's end is written into the queue. A map change
in traffic therefore applies to each frame from these two points on.


Pair slice
----------

Receive
~~~~~~~

Each ring port has its own receive parser (``lre_rx_parser``). It accepts
the MAC stream, writes every byte of the frame into the frame queue,
computes the FCS, and extracts the source address, sequence number, class
and length. The source address is hashed as soon as its last byte arrives
(see Hash below).

The parser samples the pair's mode when it accepts the first word of a frame
and uses it for the whole frame, so a mode change never applies to a frame
that has started.

``rx_tready`` is low while the core is not ready (after a reset, see Resets)
and while the parser's register buffer is full. At line rate (one word every
four cycles) the buffer never fills, so a 1 Gb/s MAC is never held off,
except behind a pending copy that ends long before its first copy (see
Operations).

A receive MAC must deliver each frame at line rate or faster, with at most
four cycles between two words of a frame. Cut-through forwarding cannot send
a frame that arrives slower: a frame at about 90% of line rate is forwarded
cut short, with ``tuser`` set.

A receive port may also be driven faster than line rate, up to one word a
cycle. It then takes words at line rate for certain and the rest only as the
frame queue has spare slots (see Frame queue, receive credit). When the
queue cannot take them, the parser's buffer fills and ``rx_tready`` falls
until it can, so the stream is paced and no word is lost. Pacing never
drops a frame and raises no event. Frames that are paced are forwarded and
delivered like any other, and they are dropped only by the rules that hold
at line rate too (a full pass-through class queue or no free page, both
counted in ``evt_drop``).

HSR mode. A tagged frame whose source address is the pair's node address is
removed from the ring: it is neither forwarded nor delivered. The source
address is compared with the node address in force when the word that
completes it (stream word 2) is accepted. Any other
tagged frame raises one lookup request in the cycle after the parser accepts
the word that completes the tag. When the frame ends, the parser reports
good or bad to the engine. An untagged frame is delivered to the interlink
when good, is never forwarded and does not use the table.

PRP mode. At the end of a good frame the parser checks for a trailer. A
frame with a trailer raises one lookup-and-commit request in the cycle after
``tlast``. A good plain frame is delivered to the interlink without lookup.
A bad frame is dropped and raises no request. Frames are never forwarded
from one LAN to the other.

Hash
~~~~

The 48-bit source address ``m`` (byte 0 of the address in ``m[47:40]``) is
split into bucket and remainder by an invertible map::

  bucket    = m[47:40] ^ m[39:32] ^ m[31:24] ^ m[23:16] ^ m[15:8] ^ m[7:0]
  remainder = m[47:8]

Given bucket and remainder, ``m[7:0]`` is recovered as the bucket XORed with
the five upper bytes, so bucket and remainder identify the address exactly.

Table
~~~~~

The table has 256 buckets of ``WAYS`` ways (2 to 4). Each way has its own
256x64 SRAM (way macro), and each pair of ways shares one 256x64 window
macro, so ``WAYS`` = 4 uses four way macros and two window macros. The
product has ``WAYS`` = 2 (two way macros and one window macro, 512 sources
per pair), chosen at the first synthesis as the value nearest the cell
estimate. All macros of a slice are read and written at one address, the
bucket.

Way word:

=========  =========  ==================================================
bits       field      meaning
=========  =========  ==================================================
63         valid      the way holds a source
62:23      remainder  hash remainder of the source address
22:7       newest     newest sequence number seen from the source
6:5        rank       recency within the bucket, 0 = most recent
4:0        age        sweep ticks since the source was last committed
=========  =========  ==================================================

Window word: bits 31:0 hold the window of the even way, bits 63:32 the
window of the odd way. Window bit ``i`` is set when sequence number
``newest - i`` has been seen, so bit 0 is set in every valid way.

The ranks of the ways of a bucket are always a permutation of 0 to
``WAYS``-1. The clear after reset writes rank ``w`` into way ``w``.

Duplicate-discard rule
~~~~~~~~~~~~~~~~~~~~~~

A request carries bucket, remainder and sequence number ``s``. A way
*matches* when it is valid and holds the same remainder. For a matching way
with newest ``n`` and window ``W``, let ``d = (s - n) mod 65536``.

=====================  ===============  ==============================================
d                      verdict          update at commit
=====================  ===============  ==============================================
0                      duplicate        none
1 to 32767             new (newer)      ``W = (W << d) | 1``, ``newest = s`` (``W = 1`` when d >= 32)
65505 to 65535         see window       window position ``i = 65536 - d`` (1 to 31)
32768 to 65504         new (restart)    ``W = 1``, ``newest = s``
=====================  ===============  ==============================================

In the window case the verdict is duplicate when ``W[i]`` is set and new
otherwise, and a commit of a new one sets ``W[i]``. A source that restarts
its counter (d in the restart range) is therefore accepted at once, at the
price that a copy delayed by more than 31 frames of its source counts as
new. When no way matches, the verdict is new and a commit allocates a way.

Every commit of a matching way sets its age to 0, sets its rank to 0 and
adds 1 to the rank of each way whose rank was below the old rank. A commit
that allocates takes the invalid way of highest rank if a way is invalid,
and otherwise the way of highest rank (the least recently committed), and
writes valid, remainder, ``newest = s``, ``W = 1``, age 0 and rank 0, with
the same rank update.

A lookup only reads. The table changes only through commits, inserts,
the sweep and the clear, so a bad frame never changes it. A commit or insert
whose verdict is duplicate changes nothing, not even rank or age. With
``WAYS`` = 3 the upper half of the second window macro is written as 0.

Operations
~~~~~~~~~~

The engine (``lre_dd_engine``) runs one operation every two cycles through
one pipeline. Each operation reads all macros at its bucket and writes them
back two cycles later.

=========  ================================================================
operation  use
=========  ================================================================
lookup     HSR, at the tag: verdict only, writes nothing
commit     HSR, after a good frame whose lookup allows delivery
lookup+c   PRP, at the end of a good frame with trailer: verdict and commit
insert     HSR, when an interlink frame takes its sequence number
sweep      aging, in slots that no other operation uses
=========  ================================================================

Requests are served in this order: lookups of ports A and B (alternately
when both wait), then commits and inserts in arrival order, then the sweep.
A PRP lookup-and-commit is served as a lookup.
A port's lookup waits until that port's previous frame has settled: its
commit written, or its pending copy resolved. The operations of one port are
therefore issued in order. The wait costs pass-through time only when a
pending copy ends before its first copy, which the two copies of one frame
(same length, first copy earlier) do not do. When both ports' lookups wait
in one cycle, A goes first after reset and then the port not served last.
Request fields are valid in the cycle of the request pulse only; the engine
captures them then.

Frames keep arriving on a port while its lookup waits, so their lookups and
ends wait too. The engine keeps up to two waiting lookups and four frame
ends per port. The frame queue keeps up to three lookups per port that wait
for their verdict and four frames per port that wait for their delivery
decision, with the engine's decisions for them. A port's HSR lookups and PRP
lookups-and-commits stand in one list in the order in which they were made,
because the engine answers them in that order whatever their kind, and each
verdict of the port belongs to the oldest entry. This matters after a mode
change, when a PRP lookup can wait behind an HSR lookup of the same port.
Once two of a port's lookups
have no verdict or four of its frames are undecided, the queue takes no
further word from that port, whose receive buffer then fills and holds
``rx_tready`` low (see Receive). Until the buffer is full the port takes at
most four more words, fewer than the five that a new frame needs up to its
tag word, so no further lookup arrives, and no frame ends while the queue
takes no word. A lookup waits in the engine only while it has no verdict, so
the engine's list never holds more than those two. The queue's lookup list
keeps one entry more as a margin, and both lists assert that they never
overflow.
The port resumes when the oldest of them is settled, and the frames that
were held back are forwarded and delivered later than usual. No list can
overflow, and no word or frame is lost.

At or below line rate the two copies of one frame never reach these limits.
A lookup gets its verdict within about 10 cycles, while the next tag word
comes at least 20 cycles after the previous frame has ended, so at most one
lookup of a port lacks its verdict and at most two of its frames are
undecided. Only a pending copy that ends long before its first copy holds a
port's lookups back for longer, at most the 1548 cycles of a maximum frame
at line rate. A copy that arrives faster than line rate can do that. For
example, B receives a 1000-byte first copy at line rate and A its copy at
one word a cycle, so A's copy ends about 650 cycles before B's. The 64-byte
frames that follow on A at one word a cycle are paced from the third on. A
frame that reuses the source and sequence number of a longer frame can do
the same at line rate, and it is the only case in which a port at line rate
is held off.

In-flight records
~~~~~~~~~~~~~~~~~

The engine keeps one in-flight record per ring port for HSR. A lookup whose
verdict is not duplicate opens the record of its port with bucket,
remainder and sequence number. The record stays open until the frame's
commit has been written, or until the frame ends bad.

A lookup also compares its request with the other port's open record. When
the table gives new and the other record holds the same bucket, remainder
and sequence number, the verdict is *pending*: that copy's first copy is
still in flight on the other port. When the other copy has already ended
good and its commit is not yet written, the verdict is duplicate. PRP
lookups never go pending and ignore the records; their delivery decision
comes in the cycle of their verdict. When both ports decide in one cycle,
A's decision goes out first and B's one cycle later.

=================  =============  ===========================  ===========================
lookup verdict     forwarded      frame ends good              frame ends bad
=================  =============  ===========================  ===========================
new                yes            commit, then deliver         drop, close record
pending            yes            wait for the first copy      drop, close record
duplicate          no             drop                         drop
=================  =============  ===========================  ===========================

A pending copy looks at the other port's record in every cycle, not only
at the other frame's end, so an end in the cycle of the verdict is not
missed. While that record is open and the other frame has not ended, the
pending copy waits. When the other frame has ended good, the pending copy is
dropped and needs no commit. When the record has been closed by a bad end,
the pending copy becomes new: it is delivered and committed when it ends
good, and dropped when it ends bad.

A record is closed by its commit's write, by a bad end, by its pending copy
being resolved as duplicate, or by the end of a frame that needs no commit.
End reports are matched to frames in frame order, and a frame that has ended
takes no other report. A lookup and the end of the same frame can be
reported in one cycle (a frame that ends on its tag word); the engine always
handles the end after the lookup's verdict.

A receive frame that runs out of queue space (see Frame queue) reports one
bad end, so the other copy of the frame is still accepted. In HSR such a
frame still raises its lookup at the tag word; in PRP it raises none.

An HSR interlink frame starts on the ring only after its insert has been
written, so a copy that returns round the ring always finds it.

The Murphi models of the rule and of the pipeline (Kilnor-LRE protocol
models) check these rules at reduced sizes; what they leave out is listed
there.

Lookup pipeline
~~~~~~~~~~~~~~~

Edge 0 is the clock edge at which the parser registers the request.

=====  ====================================================================
edge   action
=====  ====================================================================
0      request registered by the parser, bucket and remainder from the hash
1      read of all table macros; the arbiter chose the request in cycle 1
2      read data registered (``WAYS`` x 64 way bits plus window bits)
3      update: forwarding mux, remainder compare, window check and shift,
       way selection, rank and age update, write register, verdict
4      write of all table macros
=====  ====================================================================

Reads take odd edges and writes even edges of one operation's frame of
reference, so the next operation reads at edge 3, before this one writes.
When it addresses the same bucket, its update takes this operation's write
register in place of the read data. One entry of forwarding is enough,
because the operation after that reads at edge 5, after the write.

The verdict register is valid from edge 3. It names the port and the
verdict. The delivery decision of a frame (deliver or drop) is a second
output, given once per looked-up frame in the order of that port's frames.

Aging sweep
~~~~~~~~~~~

Every ``AGE_PERIOD`` x 1024 cycles an age tick starts a sweep pass, which
visits buckets 0 to 255 once, in slots that no other operation wants. A
visit adds 1 to the age of every valid way (saturating at 31) and clears the
valid bit of every way whose new age is at least ``FORGET_AGE``. A tick that
arrives while a pass is running is merged into that pass. ``AGE_PERIOD`` = 0
stops aging, and ``FORGET_AGE`` = 0 keeps entries until they are replaced.

With the defaults (``AGE_PERIOD`` = 2441, about 20 ms, and ``FORGET_AGE`` =
20) a source is forgotten 380 to 400 ms after its last commit.

Frame queue
~~~~~~~~~~~

The frame queue (``lre_queue``) stores frames in one 512x64 SRAM as 32
pages of 16 words. It has three inputs (receive A, receive B, interlink
down) and three outputs (transmit A, transmit B, interlink up). A frame is
written once and read by each output that takes it. A page is freed when
every output that takes its frame has read it, or when the frame is dropped.

Each input may hold at most its share of pages at a time. A page is taken
from the free pool only while the input is below its share.

===============  ===========  ===========
input            PRP share    HSR share
===============  ===========  ===========
receive A        24           24
receive B        24           24
interlink down   6            12
===============  ===========  ===========

A frame of the maximum size takes 12 pages, and a port at line rate fills a
page every 128 cycles. Every frame begins a page of its own, so short
frames take pages faster: a 129-byte frame takes 2 pages in 149 cycles, a
64-byte frame 1 page in 84. A frame keeps its pages until interlink-out
has read them, and its first page is freed last.

The receive shares are set by the longest wait of a port's frame for the
uplink. The uplink takes frames once they are complete, in strict priority
by class and in order within a class, and sends them at four times a
port's line rate (382 cycles for a maximum frame). When both ring ports
complete a maximum frame in the same cycle, the uplink sends one after the
other. Before the second, it also sends the higher-class frames that the
first port completes in the meantime. Frames of 65 bytes bring it the most
work, 22 cycles in every 85, so the second maximum frame starts at most
about 540 cycles after it completed, and it frees its second page about 50
cycles after that. In those 590 cycles its port can begin at most 8 more
pages, with three 129-byte frames and then 64-byte ones, so the port needs
20 pages. A PRP interlink frame sent cut-through beside them does not
make the uplink wait, since the transmit units read it together (see
Output queues). The frames behind the maximum frame keep their pages until
the uplink sends them, because the uplink's class queues refuse no frame.
From the second page's release on the uplink frees a page every 32 cycles,
faster than the port can take them. The receive shares are 24, four pages
above that need. The port that the uplink serves first holds at most 13
pages. Both ports together hold at most 26, shortly after their maximum
frames complete, because from then on the first port's frame is freed
faster than the two ports take pages.

We checked these figures with the slice testbench and the receive shares
raised to 32 (run r32). Over 1,512 runs in both modes of maximum frames on
both ports followed by frames of 64 to 1528 bytes in up to four classes, a
port held 20 pages at most and both ports 26. Those runs had no interlink
frame beside them. With one sent cut-through in PRP, the slice case
``pool_beside_cut_through`` (run ``modes``) delivers every ring frame and
sends the interlink frame whole in nine rounds of maximum frames followed
by 4 to 13 short frames on both ports; its page counts were not recorded.

The 6 pages that line-rate receive traffic leaves free form the PRP
interlink share: 26 pages on the ring ports and 6 for interlink down fill
the 32 pages of the pool and no more. In PRP the interlink-down frame is
sent cut-through once 48 words are stored, and a share of 6 keeps the
writer at least 64 queue words ahead of the transmit units whenever it
waits for a page. So in PRP, with the uplink ready and the transmit units
reading the interlink frame together, receive at line rate and interlink
down never find the pool empty. In HSR an interlink frame must be stored
whole before its tag (which carries its size) can be sent, so its share is
12.

The shares add up to 54 pages in PRP and 60 in HSR, more than the 32 pages
of the pool, so a share limits an input but reserves nothing for it. The
pool can run out for a receive frame in HSR while an interlink frame holds
more than 6 pages, and in both modes while the uplink is held, because the
receive ports then keep their frames and can ask for all 32 pages. In PRP
it can also run out while the transmit units read a cut-through interlink
frame each on its own, which they do only out of step (see Output queues).
A receive frame that finds no free page is lost. It is neither delivered nor
committed, so its other copy is accepted, and a cut-through copy on the
other port ends with ``tuser`` set. A good frame lost so counts in
``evt_rx`` and ``evt_drop``, not in ``evt_err``. A frame longer than 12 pages is
lost on any input. The interlink-down input otherwise never drops for lack
of space. It holds ``il_dn_tready`` low until a page is free. An interlink
frame that is lost is still picked and takes a sequence number, and both
transmit units skip it.

SRAM port schedule. One 64-bit access per cycle. Head reads, receive writes
with credit, transmit reads and interlink-up reads carry a deadline and are
served earliest deadline first. Each of them holds its slack, the number of
cycles that it can still wait, in a register.

=================  ===========================================================
request            slack
=================  ===========================================================
head read          1 when raised, less 1 for each cycle that it waits
receive write      3 when raised, less 1 for each cycle that it waits
transmit read      3 when raised, less 1 for each cycle that it waits
interlink up       2L - 4, within 0 to 7, where L is the number of words that
                   it holds or has on their way; 7 until its frame has started
=================  ===========================================================

The request with the least slack is granted. On equal slack the head reads
come first (transmit A before B), then interlink up, receive A, receive B,
transmit A and transmit B. A slot that none of them wants goes to the
scheduler's reads of an interlink frame's source address, then to
interlink-down writes, then to receive writes without credit (A before B).

The schedule is sized for an interlink-up burst while both ring ports
receive and both transmit units send at line rate. Interlink up raises
``il_up_tvalid`` with 8 queue words in hand, which last 16 cycles, and then
needs one read every two cycles, 4 slots in 8. Each ring stream needs 1 slot
in 8, so the port is fully used. A receive port must write each queue word
within 5 cycles of offering it, or its buffer fills and ``rx_tready`` falls.
A cut-through transmit unit needs a queue word at its buffer about 11 cycles
after the receive side offered it (word 2 of a fast start is the tightest),
and the read takes 4 cycles after its grant, so the receive write and the
transmit read can wait 7 cycles together against their slacks of 3 and 3.
Head reads take no slots of their own over a frame: the first word is read
ahead only for an idle transmit unit, and a frame started fast skips words 0
and 1 at the transmit reader. The ring streams run ahead of their share only
at a start, a receive port by one word (its credit) and a transmit unit by
the words that fill its buffer and output stages, which leave it slack for
its later reads. Interlink up absorbs this with its 8 words. Once it holds 3
words or fewer its slack is below that of any new ring request, and on equal
slack it goes first.

Receive credit. A receive write carries a deadline only while its port has
credit. A port holds at most one credit and gets it back 8 cycles after its
previous write with credit was first requested. A port at line rate offers
a queue word exactly every 8 cycles, so each of its writes has credit and
it is never held off. A port driven faster writes its further words in slots
that nothing else wants, so the ring streams never take more than their
line-rate share and interlink-out keeps its read every two cycles. For
example, with one word a cycle on receive A and the uplink ready, receive A
writes one queue word in 8 cycles with credit and one more only in a cycle
that nothing else wants. Its buffer fills and ``rx_tready`` paces the port,
while ``il_up_tvalid`` stays high from the first word of each frame to
``tlast``.

Pages. Each page has a hold bit (delivery decision pending), one reference
bit per reader, an owner (its frame's first page) and a link to the next
page. A frame's first page is freed last. A class-queue entry is the first
page of its frame, and a record per first page holds the frame's length,
status, VLAN, tag, trailer and mode.

Output queues. Each output keeps four class queues of frame descriptors,
served in strict priority (class 3 first). A transmit unit's class queue
holds at most 4 frames waiting to start; the frame being sent is not
counted. A frame whose pass-through class queue is full when it is queued
is not taken by that transmit unit and is counted as a drop (``evt_drop``).
Interlink-out's class queues are lists linked through the frames' first
pages, so together they can hold every frame that has pages, and
interlink-out takes every frame that it is given.

=============  ======================================================  =========================
output         frames                                                  start
=============  ======================================================  =========================
transmit A     HSR pass-through from B, interlink-down frames          cut-through
transmit B     HSR pass-through from A, interlink-down frames          cut-through
interlink up   first copies and plain frames from A and B, when good   when complete
=============  ======================================================  =========================

An HSR pass-through frame is queued at the other port's transmit unit when
its verdict is new or pending. Its first queue word is read ahead into the
transmit unit's head register while the lookup runs (at line rate about 10
cycles before the tag word), so the transmit unit can raise ``tx_tvalid`` in
the cycle after the verdict. The read-ahead follows the frame's own mode,
which the parser samples at the frame's first word and passes on with each
queue word, so a frame that begins just before a switch to PRP is still
read ahead and can start fast. A fast start needs that first word in the head
register, the head read of the second word granted at least two cycles
before the verdict, and a transmit unit that is idle with nothing queued.
The first word is read ahead only while that transmit unit is idle, and the
second as soon as it has been written. The transmit unit asks for the later
words only after the start, so the second word reaches its buffer ahead of
them, by the cycle after the start, in time for the MAC's third take (bytes
8 to 11). A frame whose second word has not been read by then, for example
because its writes waited without credit, takes the ordinary pass-through
start. Each later word is read only after it has been written; a
queue word becomes readable one cycle after its write, and a frame's record
is complete one cycle after its last write. If the frame then ends bad, the
copy on the ring ends with ``tuser`` set; a cut-through frame aborted for
lack of queue space can end on the other port before the receiving port has
finished it. A transmit unit starts a frame that is not started fast only
when its first two queue words are both in its buffer, or when the first is
also its last or aborted word.

While higher-class frames keep a transmit output busy, lower-class frames
wait in their class queue; once it holds 4 frames, each further frame of
that class is dropped and counted in ``evt_drop``. For example, ten
back-to-back class-1 interlink frames on a pair that also carries class-0
ring traffic at line rate make the class-0 pass-through queue overflow.

``tx_tready`` drives only the transmit unit's output and skid registers,
through one gate, so the AXI4-Stream rule (the source changes its output at
the edge of the transfer) holds. An interlink frame stalls its transmit unit
for two cycles when its length arrives.

A frame for the interlink is offered to the uplink only when it is complete
in the queue and its delivery decision is deliver. It then streams at one
word a cycle. Interlink-out chooses its next frame by class once the
previous frame has been read from the queue, while up to eight of that
frame's words may still wait to leave. A higher-class frame that becomes
ready after that choice leaves after the frame already chosen.

Interlink frames are stored once and read by both transmit units. One
scheduler picks the next interlink frame by class (strict priority) when
both transmit units have started the previous one and at least four cycles
have passed since the last ``seq_take``. In HSR it reads the frame's source
address from its first two queue words for the insert. At that pick the frame
takes its sequence number (``seq_take``) and, in HSR, issues its insert, and
both ports send the picked frames in the order of the picks. Within an
output, a pass-through frame and an interlink frame of the same class are
served pass-through first.

In HSR a picked frame is offered to the transmit units only after the engine
has written its insert into the table (the write slot of the insert, see
Operations). So the first word of an HSR interlink frame leaves on either
ring port after its insert is in the table, and a copy that comes back round
the ring always finds it. The wait overlaps the frame that the transmit
units are still sending, so it costs no throughput. In PRP there is no
insert and the frame is offered when it is picked.

In PRP an interlink frame is picked once it is complete or once 48 words
are stored, whichever is first. The 48 words cover the longest pause of
interlink-down writes (one interlink-up burst of a maximum frame, 382
cycles, in which the transmit unit reads 96 stream words). The uplink must
therefore deliver each such frame at line rate or faster, counted from its
first word (by every cycle after the first word, at least one word for every
four cycles), and without gaps of more than 200 cycles. The transmit MAC
must take exactly one word every four cycles once a frame has started, as a
1 Gb/s MAC does; a transmit unit that runs out of words
ends the frame at once with ``tuser`` set. In PRP cut-through the readers
stay one queue word behind the writer.

Both transmit units read every interlink frame. When they ask for the same
word of the same frame in the same cycle, one read serves both: its data
goes to both buffers and both move on, as if each had been granted. In PRP
the transmit units carry only interlink frames, the same frames in the
order of the picks, and each MAC takes one word every four cycles. Units
that start a frame in the same cycle therefore ask for each of its words
together, and for the words of the frames after it. Both units start the
frames that are picked while both are idle together, since both read its
first two words in the same read. Each word of a cut-through interlink
frame then takes one slot, and beside a burst of interlink-out (4 slots in
8) and the two receive ports (1 each) interlink-in keeps the slot in 8 that
it needs at line rate. The uplink does not wait for it.

The units can be out of step, each a few cycles or more from the other,
after a switch from HSR, where they also carry pass-through frames, or after
one transmit MAC held ``tx_tready`` low longer than the other. They keep
that offset while interlink frames follow each other without a pause, and
each then reads every word itself. A burst of interlink-out then takes every
slot that interlink-down writes could use, and when both ring ports complete
frames together the uplink sends two or more in a row. So while a PRP
interlink frame is sent cut-through by units out of step, interlink-out
starts a frame only when the transmit units have in hand the words that
they send during its burst, one queue word for every 32 bytes of the uplink
frame (48 for a maximum frame), the two in each transmit buffer included, or
when interlink-in is not behind. Interlink-in counts as behind while it has
asked for a slot within the last four cycles, since at line rate it asks
every eight. For example, after a burst of a maximum frame interlink-in is
up to 46 words behind, and the next maximum frame waits about 170 cycles
while interlink-in writes them, at most one every two cycles (slice case
``interlink_out_of_step``, run ``modes``, holds transmit B 2 to 37 cycles
behind A). In that wait the ring ports keep their frames, and the pool can
run out (see Frame queue). This relies on the count from the first word: a source that
``il_dn_tready`` held back must deliver the words that are due as soon as
it is ready again.

The receive parser hands the queue at most two queue words ahead of the
SRAM. The frame's end record travels with its last word, and the end report
and the PRP lookup leave only after the last word has been taken. The
parser forms a frame's verdict (FCS, length, trailer, delivery) one cycle
after its last word, from registers, so the last queue word is offered two
cycles after the pin register holds the frame's last word, and the PRP
lookup, the HSR end report and the receive events follow a cycle later. A
one-word frame that finds both buffer entries full is left out of the
queue; it is a runt. The interlink-in unit works the same way. The HSR
lookup leaves, from registers only, in the cycle after the pin register
accepted the tag word. The interlink-out unit collects eight queue words, or
the whole frame if it is shorter, before it raises ``il_up_tvalid``.
``il_up_tready`` loads only the pin registers and a skid register; the logic
behind them sees it one cycle later.

Transmit
~~~~~~~~

Each ring port has one transmit unit (``lre_tx``). A pass-through frame is
sent exactly as received, with its own FCS. An interlink frame is changed
on its way out:

* HSR: the tag (0x892F, path 0, LSDU size, sequence number) is inserted
  after the source address, or after the VLAN tag if there is one.
* PRP: the trailer (sequence number, LAN 0xA on A and 0xB on B, LSDU size,
  0x88FB) is inserted after the payload.
* The FCS is computed afresh over the sent bytes.

An interlink frame whose FCS from the uplink was wrong is sent with
``tuser`` set at ``tlast``, so the MAC aborts it.

Interlink out and in
~~~~~~~~~~~~~~~~~~~~

The interlink-out unit (``lre_il_up``) removes the HSR tag or the PRP
trailer from every frame that it delivers, computes a new FCS and sends the
frame on ``il_up`` with the frame's class on ``il_up_tuser``. Plain frames
keep their bytes and their FCS. ``il_up_tvalid`` stays high from the first
word to ``tlast``.

The interlink-in unit (``lre_il_dn``) accepts frames on ``il_dn``, checks
their FCS, and writes them into the queue with the class from
``il_dn_tuser``. An interlink frame takes the pair's mode when its first
word is written into the queue.

After every core reset the interlink-in unit accepts no frame until the
reboot interval has passed: ``REBOOT_TIME`` x 4096 cycles counted from the
end of the ready time (see Resets). This keeps the pair silent while its
peers still hold the sequence numbers that it used before the reset, as
IEC 62439-3 asks of a rebooted node. The default, 15259, is 500 ms.
``REBOOT_TIME`` = 0 removes the interval. A new ``REBOOT_TIME`` applies
at once to the interval that is running.

Sequence numbers
~~~~~~~~~~~~~~~~

``seq_value`` is the pair's next sequence number, held in the top. The slice
raises ``seq_take`` for one cycle when it picks an interlink frame and uses
the ``seq_value`` that it registered in that cycle. The top adds 1 on each
``seq_take`` and presents the new value two cycles later, so the slice
leaves at least three cycles between two takes.

Events
~~~~~~

Each event output is a one-cycle pulse, at most one per cycle. Each counts
frames, once per frame, except ``evt_drop``, which pulses once for each
transmit unit whose full pass-through class queue refuses a frame and once
for a frame lost for space. An interlink frame longer than 12 pages counts in both ``evt_dn`` and
``evt_drop``.

=============  ===============================================================
event          counted when
=============  ===============================================================
evt_rx_a/b     a good frame ends on receive A / B
evt_err_a/b    a bad frame ends on receive A / B
evt_dup        a good frame is not delivered because it is a duplicate
evt_drop       a frame is lost for lack of queue space or a full pass-through
               class queue
evt_up         a frame ends on ``il_up``
evt_dn         a frame is accepted on ``il_dn``
=============  ===============================================================


Pass-through latency
--------------------

The pass-through latency is counted from the cycle in which a ring port
accepts the word that completes the HSR tag (cycle 0) to the cycle in which
the other port's ``tx_tvalid`` rises with the frame's first word.

=====  =========================================================
cycle  event
=====  =========================================================
0      tag word accepted; request registered at the end of cycle 0
1      arbiter selects the request, SRAM address driven
2      SRAM read data out, registered at the end of the cycle
3      update and verdict, registered at the end of the cycle
4      transmit unit sees the verdict, registers ``tx_tvalid``
5      first word on ``tx_tdata`` with ``tx_tvalid`` high
=====  =========================================================

Two things can add to this without contention for the output: the other
port's lookup served first (2 cycles) and a request that arrives on a write
slot (1 cycle). The worst case is therefore 8 cycles, within the bound of 9.
The first queue word must be in the head register by cycle 4, and the head
read of the second must be granted by cycle 2. At line rate the first queue
word is complete 12 cycles before the tag word and the second 4 cycles
before it, so without contention both writes and head reads are done in
time.


Top
---

The top has the four slices and these units.

===================  =========================================================
unit                 job
===================  =========================================================
lre_uplink_arb       joins the four ``il_up`` streams onto ``up_tx``; steers
                     ``up_rx`` frames by ``tdest`` to that slice's ``il_dn``
lre_seq_counters     one 16-bit sequence counter per pair
lre_stats            eight 32-bit event counters per pair, on ``clk``
lre_regfile          AHB-Lite slave and the registers, on ``hclk``
lre_cdc_config       configuration transfers from ``hclk`` to ``clk``
lre_cdc_stats        counter snapshots from ``clk`` to ``hclk``
===================  =========================================================

The MAC ports of the top reach the slice pins through one buffer each, with
no logic and no register, so the pass-through count is the same at both
levels.

Uplink
~~~~~~

``up_tx`` carries whole frames. The arbiter picks the next frame among the
slices whose ``il_up_tvalid`` is high, by the class on ``il_up_tuser``
(strict priority, class 3 first) and round robin among slices of one class,
and keeps that slice until ``tlast``. ``up_tx_tid`` is the pair number and
``up_tx_tuser`` the class. One round-robin pointer is kept per class, and
slice 0 comes first after reset. A frame that has started is never
preempted. The arbiter adds three cycles in each direction (a capture
register, a three-entry buffer so that ``tready`` comes from a register at
full rate, and an output register).

``up_rx`` frames go to the slice named by ``up_rx_tdest`` at the first word;
the steering holds until ``tlast``. After ``rst_n``, ``up_rx_tready`` stays
low until the first slice's interlink input is ready (the ready time plus
that pair's reboot interval). From then on a frame waits only for its own
slice; a frame for a slice that is still in its reboot interval holds the
uplink until that slice opens, because the uplink is one stream. The first
words of that frame can wait in the arbiter's buffer, and the rest is held
until the slice opens. ``up_rx_tready`` follows that slice's
``il_dn_tready``, so a slice that is busy holds up only its own frames' line.
``up_rx_tuser`` gives the class.

Sequence counters
~~~~~~~~~~~~~~~~~

Each pair has a 16-bit counter, reset to 0 by ``rst_n``. It adds 1 for each
``seq_take`` of its slice. A configuration transfer that carries a sequence
set loads the counter with the value given (see ``SEQ``), and a load in the
same cycle as a take wins.

Statistics
~~~~~~~~~~

Each event pulse of each slice adds 1 to its own 32-bit counter, which wraps
at 2^32. The counters are reset by ``rst_n`` and read through snapshots.

Register file
~~~~~~~~~~~~~

The register file is an AHB-Lite slave on ``hclk``. Its registers, their
reset values and the outcome of accesses that meet a transfer are listed in
the interface description (Kilnor-LRE interface, section Registers). Register
writes take effect in the core only through a configuration transfer.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A transfer carries one pair's whole configuration (mode, node address, class
map, age period, forget age, reboot time and an optional sequence set) from
``hclk`` to that pair's shadow on ``clk``. Transfers are requested by a
``COMMIT`` write and by the core itself after every core reset (all four
pairs). Requests for the same pair merge. The pairs are served one at a
time.

A transfer carries the pair's committed configuration, never the registers
as they stand. The ``COMMIT`` write copies the registers of each pair that
it names into that pair's committed set, in its data phase, and every later
transfer of the pair carries that copy. ``hresetn`` sets the committed sets
to the reset values. So a transfer that the core requests after ``rst_n``
brings the configuration that software last committed, or the reset values
if nothing was committed since ``hresetn``, and register writes that were
not followed by a ``COMMIT`` stay out of the core. A ``COMMIT`` in the cycle
in which a transfer of its pair starts requests one more transfer.

The sequence set is not part of the committed set. It goes only with a
transfer that a ``COMMIT`` requested, so a transfer that the core requests
after ``rst_n`` never carries or replays one. An armed set that such a
transfer leaves alone stays armed for the next ``COMMIT`` of its pair.

The crossing is a four-phase handshake. On ``hclk`` the data holding
register is loaded, then ``req`` rises. On ``clk``, two cycles after the
synchronized ``req`` is high the shadow is loaded and ``ack`` rises. On
``hclk`` the synchronized ``ack`` lowers ``req``, and on ``clk`` the
synchronized low ``req`` lowers ``ack``. A new transfer starts only when the
synchronized ``ack`` is low. The holding register has no asynchronous reset
and changes only while ``req`` and the synchronized ``ack`` are both low, so
a reset on either side in any cycle of a transfer either completes the
transfer with whole data or drops it.

Transfers, both from ``COMMIT`` and from the core's own request, start only
after the ``hclk`` side has seen the core leave reset (through a
synchronizer), so a ``COMMIT`` written while ``rst_n`` is low waits until
then. A transfer whose ``req`` is still high when the core leaves reset is
acknowledged without a load, and its pair is transferred again with its
committed set as it is then. A sequence set that travelled in such a
transfer is lost, as it is in a transfer dropped by ``hresetn``; the counter
restarts at 0 with ``rst_n`` anyway.

The shadow of a pair is a set of registers on ``clk`` that change only in
the cycle of a transfer. The slice samples each frame's mode at its start,
so a transfer in the middle of traffic takes effect at frame boundaries.

Counter snapshot
~~~~~~~~~~~~~~~~

A ``SNAPSHOT`` write requests a copy of a pair's eight counters and its
sequence counter. The request crosses to ``clk`` with the same four-phase
handshake in the other direction: on ``clk`` the counters are copied into a
holding register with no asynchronous reset, then ``req`` rises; on
``hclk`` the synchronized ``req`` loads the pair's readable registers.
Pairs are served one at a time.


Resets
------

``rst_n`` resets the core domain (slices, sequence counters, statistics,
shadows and the ``clk`` side of the crossings). It is asserted
asynchronously and released through ``lre_reset_sync`` in each level.
``hresetn`` resets the ``hclk`` domain (register file and the ``hclk`` side
of the crossings). The system releases it on an ``hclk`` edge, so it is used
directly. In ``test_mode`` both reset synchronizers are bypassed.

The SRAM enables are gated by a copy of the reset whose assertion is
synchronized to ``clk`` (``srst_n``). Every other input of an SRAM comes from
registers without an asynchronous reset, so a reset that arrives in the
middle of a cycle cannot change the address, data or write enable of a
write before its edge.

====================  =========================================================
reset                 behaviour
====================  =========================================================
``rst_n`` alone       The slices clear their tables and the core keeps every
                      stream port not ready. The core then requests a
                      transfer of all four pairs, which carries the
                      configuration last committed (no sequence set). The
                      ports become ready when the clear and all four
                      transfers have finished. The sequence counters and
                      statistics restart at 0. The interlink-in units then
                      wait for the reboot interval.
``hresetn`` alone     The registers and the committed sets return to their
                      reset values. The core keeps running its last
                      transferred configuration until software commits a new
                      one. A transfer or snapshot in progress either
                      completes whole or is dropped.
both                  As ``rst_n``; the transfers wait for ``hresetn`` to end
                      and then carry the reset values.
====================  =========================================================

Minimum lengths: ``rst_n`` low for at least 4 ``clk`` cycles, ``hresetn`` low
for at least 4 ``hclk`` cycles. Four cycles let the reset synchronizer and
``srst_n`` assert, so the SRAM enables are off before the reset ends.

Ready time after ``rst_n`` rises, with ``hresetn`` high: 2 cycles of reset
synchronizer, 256 cycles of table clear in parallel with the four transfers,
then 1 cycle to open the ports. The transfers are counted in both clocks, at
most 40 ``clk`` plus 40 ``hclk`` cycles for all four (about 20 ``clk``
cycles each with ``hclk`` at 100 MHz). The ports are therefore ready no
later than 300 ``clk`` cycles after ``rst_n`` rises when ``hclk`` runs at
20 MHz or faster, and otherwise no later than 43 ``clk`` plus 40 ``hclk``
cycles after it.

In the first ``hclk`` cycle after ``hresetn`` rises an AHB access is taken
normally.

Clear after reset
~~~~~~~~~~~~~~~~~

After every core reset the engine writes all 256 buckets once, one bucket a
cycle: every way invalid with rank equal to its way number and age 0, every
window 0. The slice keeps its ports not ready until then, so no request
arrives during the clear; a request offered while ``ready`` is low is
ignored.


Scan and clock gating
---------------------

Every flop is a scan flop. The slice has eight chains and the top four
(chains 0 to 2 on ``clk``, chain 3 on ``hclk``). ``scan_in[c]`` and
``scan_out[c]`` are chain ``c``. At the top, bit 4 + 8p + c is chain c of
slice p. ``scan_en`` selects shift and ``test_mode`` bypasses the reset
synchronizers and forces the clock gates' test enable. In mode ``shift``
every clock runs at 25 MHz with both held at 1.

The RTL instantiates ``lre_clock_gate`` cells for register banks that load
rarely or in one cycle of two: the configuration shadows, the readable
snapshot registers, the holding registers of both crossings, and each table
way's read and write registers. Synthesis adds a gate of the same cell
(``sg13g2_slgcp_1``) for every other set of at least four register bits that
load on one enable, in place of their hold multiplexers (see Area plan for
release 1.1). It ties the test enable of these gates low, and the layout
connects it to ``test_mode``, so ``test_mode`` opens every gate, instantiated
or inferred. Scan capture runs with ``test_mode`` high as well, so the
functional enables of the gates are not observed by scan patterns.

The engine's slot phase, clear counter and write-slot registers are reset
synchronously by ``srst_n``, because they drive SRAM pins. The read address
can move in the cycle in which an asynchronous reset arrives; that affects
only a read, and the table is cleared after every reset.


Floorplan and clocking
----------------------

The slice is a rectangle of 1.58 x 0.99 mm (1.6:1), drawn with its outer
edge to the north. Port A's ring pins sit on the west half of the north
edge and port B's on the east half; the interlink, sequence, configuration,
event, scan, clock and reset pins sit on the south (inner) edge above the
logic that uses them. A band of at most 150 um under the north edge holds
the receive parsers and transmit units. Below it the SRAMs stand as
vertical strips, 784 um tall: the two way macros face each other across a
shared channel that holds their read, compare and write registers, the
window macro stands next to them, and the queue macro stands east of the
table with its pins toward the queue logic and the interlink units in the
east region. The macro and pin scripts find the SRAMs by master and by
instance name, so the same scripts place any ``WAYS``.

The outline follows the slice's routed cell area at 66% utilization by the
plan's definition (standard cells over the core area that the macros leave
free), at 1.6:1 and on the row and track grid. Release 1.0 routed 883,791
um2 of cells on 1692.48 x 1058.40 um, the outline fixed at RTL freeze.
Release 1.1, with inferred clock gates and about 750 registers fewer,
routed 737,031 um2 in a trial, which needs a core of 1,546,300 um2: a slice
of 1583.04 x 990.36 um (1.568 mm2). Laid out on it, the cells are 63.4% of
the free core after placement and 66.0% after routing (run r18). That trial
had 56 registers fewer than the final RTL (r17, step 3); release 1.1, with
them, routed 740,825 um2 on the same outline, 66.3% (runs r19 and r20). The lowest
outline that the strips allow is 944 um high: the 784 um SRAM strips, the
150 um band and the core margins.

The top places ``u_slice0`` and ``u_slice1`` (R0) along the north edge and
``u_slice2`` and ``u_slice3`` (MX) along the south edge, each slice's outer
edge 16 um in from the die edge, with a plain channel of 30 um between the
two slices of a row. The spine between the rows is 260 um high and holds the
top logic. Its height is set by the east-west wiring on Metal3 and Metal5
rather than by its cells: 190 um overflowed Metal3 in global routing, and
so did 220 um (run r16). The uplink, AHB-Lite and scan pins sit on the west
edge of the spine. Each ring port lies on the die edge straight above or
below its slice pin, and its buffer stands in the strip between, so the
top's MAC ports are buffered without long wires. The strips are 16 um, the
least that keeps a row clear of the slices' halo on the row grid. The top
is 2 x 1583.04 + 30 = 3196.08 um wide and 2 x 990.36 + 260 + 2 x 16 =
2272.72 um high, 7.26 mm2 (release 1.0: 3414.96 x 2416.80 um, 8.25 mm2).

Power. The slice's grid is Metal1 followpins, Metal5 stripes and TopMetal1
straps 2.2 um wide (the TopVia2 cut needs at least 1.9 um), with its supply
pins on TopMetal1. The turned SRAMs' Metal4 supply pins run east-west,
parallel to Metal5, so they are reached from the TopMetal1 straps by via
stacks. The top routes signals up to TopMetal1 and owns TopMetal2: straps
4 um wide and 16 um apart, which join the slices' TopMetal1 pins. No
TopMetal2 line is wider than 5 um, so the kit's wide-line spacing rule
(TM2.bR) does not bind; the project's own check measures it anyway.

Clocks. Each level builds its tree from buffers and inverters of drive 4 and
up, with a skew bound of 0.3 ns. Sign-off measured 0.083 ns of skew and
1.64 ns of latency in the slice's tree at the slow corner (run r09). The
SRAM clock pins are clocked about 0.7 ns ahead of the registers that feed
them (0.72 to 0.74 ns in the first routed slice, run r08), which takes most of the SRAMs'
hold requirement of up to 1.05 ns at the slow corner without hold buffers
and gives the read path the same time. The top's tree is balanced against
the slices' insertion delay taken from their timing views.

Scan. The chains are stitched by location after the first global placement,
west to east in serpentine columns: eight in each slice (800 or 801 flops
each) and four at the top (three on ``clk``, one on ``hclk``). No chain ends
on a synchronizer's first stage. ``scan_en`` has its own buffer tree.


Spare cells
-----------

Both levels carry spare cells, so that a fault found after tape-out can be
mended by a change of the metal layers alone, on the base layers of the
release. The normal flow places them after the first global placement
(after the scan enable tree, and at the top after the ring port buffers)
and before legalization, so they take their places among the other cells.
Release 1.1's outlines, pins, channels and slice origins stay as they are.

A full group holds one cell of each kind below, all from the approved list.
The flop is the scan flop with reset that every register of the design
becomes, so a spare can take a register's place as it is.

========================  ======================  ==========
kind                      cell                    width (um)
========================  ======================  ==========
inverter                  ``sg13g2_inv_2``        1.92
buffer                    ``sg13g2_buf_2``        2.40
NAND2                     ``sg13g2_nand2_1``      1.92
NOR2                      ``sg13g2_nor2_1``       1.92
AND2                      ``sg13g2_and2_1``       2.40
OR2                       ``sg13g2_or2_1``        2.40
NAND3                     ``sg13g2_nand3_1``      2.40
NOR3                      ``sg13g2_nor3_1``       2.40
2:1 multiplexer           ``sg13g2_mux2_1``       4.80
scan flop with reset      ``sg13g2_sdfrbpq_1``    16.80
tie-high                  ``sg13g2_tiehi``        1.92
tie-low, ties the group   ``sg13g2_tielo``        1.92
========================  ======================  ==========

A full group is 12 cells and 43.2 um of row (163 um2), set in two rows of
22.6 and 20.6 um. The top's ring strips hold only the ring ports' buffers,
in two rows in the south strip and one in the north strip, so their groups
hold the inverter, the buffer, the NAND2, the NOR2 and the two tie cells
(6 cells, 12.0 um, 45 um2).

Placement. A change must find a spare of each kind close to the logic that
it mends, so that its new wires stay short. We ask for a group within
150 um of every standard cell, measured in a straight line from the cell's
centre to the group's centre. A region of W x H cut into r rows and c
columns of boxes has every point within half a box diagonal,
sqrt((W/2c)^2 + (H/2r)^2), of its box's centre. The script takes the fewest
boxes for which that is at most 145 um. The 5 um in hand are for
legalization and for the cells that the tree and hold repair add later: a
first slice laid out for 150 um had two hold buffers at 150.5 um. Each box
that holds a cell after global placement gets a group at its centre or,
where the centre falls on an SRAM, its keep-out or a channel between
slices, at the nearest free place in the region's rows. A cell that such a
move leaves beyond 145 um gets a group of its own, farthest cell first.

=====  ============  ================  =======  ===============  =============  ======
level  region        size (um)         boxes    box (um)         half diagonal  groups
=====  ============  ================  =======  ===============  =============  ======
slice  core          1573.4 x 982.8    5 x 8    196.7 x 196.6    139.0 um       40 + 1
top    spine         3186.5 x 260.0    1 x 25   127.5 x 260.0    144.8 um       25
top    south strip   3186.5 x 12.2     1 x 11   289.7 x 12.2     145.0 um       11
top    north strip   3186.5 x 11.3     1 x 11   289.7 x 11.3     144.9 um       11 + 5
=====  ============  ================  =======  ===============  =============  ======

Five rows of boxes are the fewest in the slice, since four rows need 12
columns and six rows need 7 (48 and 42 boxes). The spine takes one row,
since two would need 13 columns each. The north strip has a single row, so
its groups stand in one row and 5 more are needed there. That gives the
figures below on the routed layouts of run r24.

=====  ======  ===========  ==============  ==========  ============================
level  groups  spare cells  share of cells  area (um2)  utilization without and with
=====  ======  ===========  ==============  ==========  ============================
slice  41      492          1.3%            6,695       66.3% and 66.9%
top    52      462          2.2%            5,307       not judged at the top
=====  ======  ===========  ==============  ==========  ============================

Connection. Every input of a spare is on its group's tie net, driven by the
group's tie-low cell: the gates' inputs and the flop's clock, reset, data,
scan data and scan enable. Every other output has no net. With its reset
held low a spare flop stays cleared, and with its clock tied it is no sink
of the clock tree. The gates and the tie cells are dont_touch, so no repair
step sizes, buffers or removes them, and a change clears that flag before it
connects one. The flop is left without it, because the tree builder stops
on a dont_touch flop. No step of the flow touches it either, and every
spare reaches the final layout of both levels. The timer lists the tied
clock pins as unclocked register pins. The routed check must let those of
free spare flops through, and no other.

Names. The ECO scripts find spares by query, by name, master and place. A
spare is free while its output has no net. The tie-low cell drives its
group's tie net, so it is never free, and its net can serve a change as a
constant 0.

==========  =========================  ======================
object      name                       example
==========  =========================  ======================
group       ``gNNN``, from ``g000``    ``g012``
spare cell  ``spare_gNNN_KIND``        ``spare_g012_nand2``
tie net     ``spare_gNNN_tie``         ``spare_g012_tie``
==========  =========================  ======================

KIND is the cell's name without ``sg13g2_`` and its drive: ``inv``,
``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``nand3``, ``nor3``,
``mux2``, ``sdfrbpq``, ``tiehi`` and ``tielo``. Each level numbers its
groups from ``g000``.

Taking a spare flop into use. A metal-only change takes the flop's clock
from the nearest leaf net of its domain's clock tree that drives fewer than
8 sinks (Liberty's fanout limit), its reset from the reset net of its
neighbouring registers and its scan enable from the scan enable net of a
neighbouring flop. It splices the flop into a chain between two neighbouring
flops of that chain: the spare's scan data input takes the first flop's
output, and the second flop's scan data input takes the spare's output. The
level's scan definition then lists the spare between the two, and that chain
grows by one flop. An unused spare flop is on no chain, so the scan checks
and the scan shift simulation leave free spare flops out.

Checks. The floorplan check prints the utilization with and without
spares, holds the whole to 63 to 69% in the slice, and fails where a
standard cell lies farther than 150 um from every group's centre. The
hold-buffer share leaves spares out of both the hold buffers and the cell
area. Every kind is approved, so the cell-list check passes on them, and
since spares drive nothing, the equivalence of the final netlist with the
RTL does not see them.


Sizes
-----

=====================  ==============================================
item                   value
=====================  ==============================================
line rate              one 32-bit word every 4 cycles
minimum frame time     84 cycles (64 bytes plus 20 of preamble and gap)
table load at line     2 lookups and 2 commits per 84 cycles per pair
pipeline capacity      42 operations per 84 cycles
sweep pass             at least 512 cycles, one per age tick
queue per slice        32 pages x 16 words x 8 bytes = 4096 bytes
=====================  ==============================================

Planned sizes
~~~~~~~~~~~~~

The first estimate of 28,000 cells a slice was made for a table-heavy slice
with four ways. The first synthesis (run r01) showed that the datapath
dominates instead: the two transmit units take about 9,000 cells, the queue
and its page tables about 11,700, the two receive parsers 5,200 and the
interlink-out unit 3,900, against about 4,300 for four ways of the table.
Every ``WAYS`` from 2 to 4 came out about 40% over the estimate, and two
ways came nearest. The planned sizes are therefore the ones that synthesis
gave with ``WAYS`` = 2, rounded up. Sign-off allows 1.5 times the planned
size.

==================  ========  =======  ==========================================
item                estimate  planned  reason
==================  ========  =======  ==========================================
cells per slice     28,000    41,000   ``WAYS`` = 2, datapath as measured in r01
cells at the top    16,000    16,000   as estimated
SRAMs in the core   28        16       ``WAYS`` = 2: three 256x64 and one 512x64
                                       a slice
==================  ========  =======  ==========================================

``WAYS`` = 2 lies in the accepted range of 2 to 4, so the SRAM count follows
from it. The table then holds 512 sources a pair instead of 1,024.

The core area is planned at 6.6 mm2 and is not met. The slice outline
follows from the measured cell area at 66% utilization (see Floorplan and
clocking), so the larger slices make a top of 8.25 mm2.


Area plan for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 meets every target but the core area: 8.25 mm2 against 6.6 mm2.
The breakdown of its layouts (run record r15) shows where the area goes. A
slice is 1.791 mm2, of which the SRAMs take 0.430 mm2 and standard cells
0.884 mm2 after routing. Registers are half of the cell area, and 6,415
two-input multiplexers (13%) mostly hold registers that load on an enable.
From synthesis to routing the cell area grows by 23% in the slice and 38% at
the top, most of it the scan flops (14.5 um2 a register). The top's region
(the spine, the strips along the north and south edges and the channel
between the slices) is 1.09 mm2 for 0.51 mm2 of cells.

Release 1.1 recovers area at these causes. The function stays as it is:
``WAYS`` stays 2, every table, queue, buffer, counter and register keeps its
size and its behaviour at the ports, and the benches do not change. The
slice outline follows its new cell area at 66% by the rule of Floorplan and
clocking, and the top's outline follows the slices and the spine.

=====================  ===========  ==============  ==============  ==================
item                   release 1.0  planned 1.1     release 1.1     needed for 6.6 mm2
=====================  ===========  ==============  ==============  ==================
slice cells, routed    0.884 mm2    0.74 mm2        0.741 mm2       0.68 mm2
slice                  1.791 mm2    1.57 mm2        1.568 mm2       1.49 mm2
top cells, routed      0.51 mm2     0.49 mm2        0.490 mm2       0.42 mm2
top's region           1.09 mm2     1.0 mm2         0.993 mm2       0.64 mm2
core                   8.25 mm2     7.3 mm2         7.26 mm2        6.6 mm2
=====================  ===========  ==============  ==============  ==================

The release 1.1 column is the layout of run r20. The planned figures were
set after the review of this plan and the trials of run records r16 and r17. The core stays 0.66 mm2 over 6.6 mm2, for two
reasons. The registers that the specification fixes stay scan flops (55% of
the slice's cells), and the SRAMs are full, with the kit's smallest SRAM as
large as 800 scan flops. The spine's height is set by its east-west wiring,
not by its cells, so a smaller top saves no die area.

=======================  ======================  =====================  ====================================================
lever                    expected saving         measured               risk and how it is covered
=======================  ======================  =====================  ====================================================
clock gating             slice 48,000 um2 of     slice 60,500 um2,      The gate's enable has less time than a register's
                         routed cells, top       top 20,100 um2         data, by the tree's latency to the flops behind
                         17,000 um2              (r16)                  it: read at placement and after the tree. Hold
                                                                        into gated flops: read after the tree at the fast
                                                                        corner. ``test_mode`` drives every gate's test
                                                                        enable, so every flop shifts: the scan shift
                                                                        simulation runs every chain. The equivalence
                                                                        proof reads the gates as enables.
storage and datapath     slice 20,000 um2,       slice 723 registers,   A change of the RTL after release 1.0 must keep
in the RTL               top 30,000 um2          about 86,000 um2       the ports' cycles: the unchanged benches,
                                                 routed with the        coverage, mutants and the equivalence of each
                                                 gates (r17, r18);      netlist with its own RTL cover it. The top's
                                                 top none               prototypes are not carried, since the top's cells
                                                                        do not set the die.
layout growth            slice 6,000 um2 of      strips 20 to 16 um,    Shared tie cells, setup repair that spends slack on
                         ties; top strips and    0.05 mm2 of die;       area, and a lower spine were tried (r16). The
                         spine                   the rest under 1%      resizer splits shared ties again, the repair spent
                                                 and not kept           half the slack for 0.6% of area, and a 220 um spine
                                                                        overflowed global routing.
=======================  ======================  =====================  ====================================================

Clock gating follows the requirement of full scan with clock gating. Synthesis
infers a gate, the approved ``sg13g2_slgcp_1``, for each set of 4 to 64
register bits that load on one enable; smaller sets keep their multiplexer.
The layout connects the test enable of every gate to ``test_mode``. In
functional mode (``test_mode`` low) a gate opens in the cycles in which its
registers load, and in shift mode (``test_mode`` high) every gate is open.
The gates are latch based, so the enable may change while the clock is high.
A register with a reset is cleared by it whether its gate is open or not.

RTL freeze
----------

The RTL is frozen at commit 8ff80d7, the last commit that changed ``rtl/``.
The first full pass (both levels routed, GDS and whole sign-off runs, run
record r08) ran on it and called for no RTL change: the slice signs off, and
the top's findings were mended in the layout and the sign-off configuration.
From here on an RTL change needs a reason from a report, a review or a
failing test, and it is recorded with that reason.

After the freeze, four changes were made to the RTL, each for a weakness
found by a bench case or a probe. Each is small and keeps the pipeline as it
was.

=================  =========================================================  ==========================================
change             what and why                                               shown by
=================  =========================================================  ==========================================
insert order       ``lre_q_pick`` offers an HSR interlink frame to the        slice bench case ``insert`` (a copy sent
                   transmit units only after ``lre_dd_engine`` reports its    back at once is discarded), and an
                   insert written (``ins_written``, in the cycle after the    assertion in ``lre_q_pick`` in every run
                   insert's write slot). Before, nothing ordered the two,
                   and in a traced case the insert came 6 cycles after the
                   frame had started (see Frame queue).
committed set      ``lre_cdc_config`` keeps a committed copy of each pair's   top bench run ``uncommitted``: register
                   registers, loaded by the ``COMMIT`` write, and every       writes without ``COMMIT``, then ``rst_n``
                   transfer carries it. Before, a transfer after ``rst_n``    alone in traffic
                   carried the registers as they stood, writes that software
                   had not committed included, and could carry an armed
                   sequence set (see Configuration transfer).
receive credit     ``lre_queue`` gives each receive port one credit, regained slice bench case ``rate``: no gap in
                   8 cycles after its previous credited write was requested,  ``il_up_tvalid`` inside a frame
                   and writes words without credit last.
                   Before, receive words in every cycle took every slot of
                   the queue port, interlink-out ran dry and
                   ``il_up_tvalid`` fell inside a frame. The port is now
                   paced by ``rx_tready`` (see Receive and Frame queue).
page decision      ``lre_queue`` keeps the delivery decision of a receive     slice bench case ``rate``: both receive
                   frame that found no page for its first word away from the  ports at one word a cycle, the uplink
                   page table. Before, that decision carried the number of    held for bursts, every frame delivered
                   the page that was free when the frame ended. Once the      whole or counted in ``evt_drop``
                   page had gone to a newer frame, the decision freed it
                   under that frame, which was then written over and lost
                   without a count. This was the cause of the uplink frames
                   that a probe lost with the uplink held.
=================  =========================================================  ==========================================

With these changes the receive streams are specified up to one word a cycle.
A port above line rate is paced, and every frame that is not delivered is
dropped by a stated rule and counted.

For release 1.1 the slice's RTL gave up 723 registers (10.1%) in 17 small
changes, each with the reason of the area plan (run record r17). A register
goes where another holds the same value until it is read (the PRP lookup's
bucket and remainder, the ways' copies of the request), where its value follows from another in the same cycle (the
transmit bounds, the interlink-out counts), or where a narrower form serves
(the lost flag as a length of 0x7FF, one end record in the receive parser,
one write port for the frame records). The interlink-out unit keeps its 8
words in 7 buffer entries and its head register. Every port keeps its
cycles, and the benches are those of release 1.0.

Release 1.0's RTL was signed off at both levels by one ``make signoff`` from a clean
clone of commit 175ca1e (run r12): ``SIGNOFF PASS lre_slice`` and
``SIGNOFF PASS lre_top``, with every own check passing. Release 1.0
(commit f59d895, the same RTL) passed the release bars at both levels in
run r13.
