Protocol models
===============

The duplicate-discard engine (``lre_dd_engine``) reads the table at a
frame's tag and writes it after the frame has ended, while the other port's
copy of the same frame may be judged in between. We checked this in two
small Murphi models, written from the specification while the engine's RTL
was being written, and took their findings into the specification. The first,
``model/murphi/dd_protocol.m``, checks the duplicate-discard rule with its
messages at the level of whole operations. The second,
``model/murphi/dd_pipeline.m``, checks the table pipeline cycle by cycle
against a sequential application of the same operations.

``make model`` translates each model with the Rumur model checker (Debian
package ``rumur``), compiles the C with ``-O2 -mcx16`` and runs it with two
threads. A model passes only when its verifier exits 0, reports no error and
finishes within 300 s. Logs are written to ``build/model``. The models are
not part of CI. ``MODEL_THREADS``, ``MODEL_CPUS`` (a CPU list for
``taskset``) and ``MODEL_TIMEOUT`` can be set on the command line.

=============  ============  =============  ============  =============
model          states        rules fired    time          result
=============  ============  =============  ============  =============
dd_protocol    95,954        302,026        1 to 2 s      no error
dd_pipeline    12,220,042    26,151,070     136 to 158 s  no error
=============  ============  =============  ============  =============

These figures come from three runs of ``make model`` on two pinned cores,
with Rumur 2025.02.02 and GCC 12. The pipeline model needs about 1.2 GB of memory.


Protocol model
--------------

One source sends a few frames. Each frame can reach ports A and B as a copy
that is good, bad (FCS or MAC error, or out of queue space) or lost before
its tag, and the copies of the two ports interleave freely. Each parser
sends the engine a lookup message at the tag and an end message at the end
of the frame. The engine keeps the in-flight record and the frame state of
each port, a queue of commits and inserts, and the table entry of the
source. Every message is handled atomically in any order that the messages
allow, so the model covers every order that the arbiter can produce and
more. A message that the receiving state does not expect stops the run as an
error.

The source is one of three kinds, chosen at the start: a ring node in HSR,
a host behind the interlink in HSR (its frames take the pair's sequence
numbers, issue an insert and come back round the ring on both ports), or a
node in PRP (lookup and commit at the end of a good frame with trailer).

=====================  ================================  =====================
item                   model                             design
=====================  ================================  =====================
frames of the source   3                                 any number
sequence numbers       16 (4 bits)                       65536
window                 4 positions                       32
first frame            sequence 14, so the run wraps     any
table entry at start   empty, or newest 1, 5 or 10       any
                       behind the first frame
=====================  ================================  =====================

With 16 sequence numbers and a window of 4, a difference of 1 to 7 is newer,
13 to 15 falls in the window and 8 to 12 is a restart, which keeps every
branch of the duplicate-discard rule. Three frames never lag more than two
behind, so no copy falls out of the window.

Checks:

* Every frame with at least one good copy is delivered exactly once, and no
  frame is delivered twice (checked at each delivery).
* A frame of the interlink host is never delivered to the interlink and
  never forwarded round the ring again.
* In HSR, every frame with a good copy has a good copy forwarded.
* Each port gives its delivery decisions in the order of its frames.
* At most one port owns a sequence number (verdict new, or committing).
* No deadlock: every reachable state can reach the finished state, and no
  state other than the finished one is without a rule.

The model leaves out the sweep, replacement and reset (one source has one
entry), mode changes in traffic, more than one source, copies delayed beyond
the window, frames of the node itself and untagged frames (neither uses the
table), and all timing, which the pipeline model covers.


Pipeline model
--------------

One rule is one clock edge of the engine. Reads take every other edge and
writes the edges between. An operation is chosen in the cycle before a read
edge, reads at that edge, has its read data registered at the next edge,
runs the update (forwarding mux, rule, rank and age, write register,
verdict) at the following read edge and writes at the edge after. The model
holds the SRAM words of every bucket, the read data register, the write
register with its valid bit, the verdict, the in-flight records, each
port's frame state, the arbiter with its alternation bit, the queue of
commits and inserts, the sweep and the clear. The parsers, the interlink
unit and the age timer load their registers between two edges in any
cycle. After reset the SRAMs and the write register's data hold a word that
would mark one source as seen in every way with equal ranks, and the clear
writes one bucket an edge before any port is ready.

A sequential reference applies the same operations one at a time, in the
order of their updates, to its own copy of the table. It also knows which
port's frame owns a sequence number and whether that frame has ended good.

=====================  ================================  =====================
item                   model                             design
=====================  ================================  =====================
buckets                2                                 256
ways                   2                                 2 to 4
sources                3, all in bucket 0, symmetric     any number
sequence numbers       8, window 2, frames use 0 and 1   65536, window 32
frames                 2 on port A, 1 on port B          any number
inserts                1                                 one per interlink
                                                         frame
age ticks              1, with ``FORGET_AGE`` = 1        programmable
queue of commits and   3 entries                         as needed
inserts
=====================  ================================  =====================

Bucket 1 is touched only by the clear and the sweep, which is enough to
check that forwarding compares the bucket. Three sources in one bucket of
two ways give replacement. With ``FORGET_AGE`` = 1 a sweep visit clears
every valid way, so the sweep changes the table whenever it runs. Both HSR
and PRP are run.

Checks:

* Data: the words that an update works on equal the reference's bucket,
  and after every write edge the SRAM equals the reference. This is the
  check for lost updates.
* The ranks of a bucket stay a permutation.
* Every verdict equals the sequential rule's, from the reference table and
  the reference's in-flight frames.
* Ownership: at most one port owns a source and sequence number, a commit
  finds its sequence number still new in the table (unless the interlink
  inserted it), and a pending copy is resolved by the outcome of the first
  copy that it waited for.
* Order: each port's decisions come in the order of its frames.
* Progress: once no input can arrive, the engine finishes every request and
  decides every frame within 24 edges.
* Unexpected messages: an end without a lookup, a commit without its
  record, a lookup whose own record is in use, an end report that
  overwrites another, and a full queue.

The model leaves out the pass-through latency (the bench measures it),
line-rate spacing of frames (inputs may come in any cycle, and a good end
may even come in the cycle of its tag, so the model is wider than real
traffic), more than 2 frames on a port, mode changes in traffic, and the
queue and transmit side, which only see the verdicts. The window arithmetic
is reached only with differences of 0, 1 and 7, because the protocol model
covers the rest. A first version with 2 frames on each port, 4 sources and 3
sequence numbers had explored 114 million states after 15 minutes without
finishing, so it was cut to the sizes above.


Findings
--------

Each counterexample below was found by the model named, with the rule that
it broke. The models as they stand contain the fix, and
``SEND_AFTER_INSERT`` in the protocol model brings back P2. The others were
found by the change named and then fixed in the model.

=====  ===========  ========================================================
case   model        what went wrong
=====  ===========  ========================================================
P1     protocol     a port's next lookup needed the record still held by
                    that port's previous frame (pending, or not yet ended)
P2     protocol     a returning copy of an interlink frame was judged before
                    the insert was written, so it was forwarded and
                    delivered
P3     protocol     a copy judged pending against a first copy that had
                    already ended good was never resolved (deadlock)
M1     pipeline     the first copy's end was handled at the edge of the
                    other copy's pending verdict, so the pending copy was
                    never resolved
M2     pipeline     a lookup that wrote back its read data undid the
                    previous operation on the bucket
M3     pipeline     forwarding without a bucket compare fed one bucket's
                    words into another
M4     pipeline     a write register valid bit without reset wrote stale
                    words after the clear
M5     pipeline     the end report of a port's next frame was taken by a
                    pending copy that had already ended
M6     pipeline     a second end report overwrote the first while the first
                    waited for its lookup
M7     pipeline     a pending copy resolved as duplicate kept its record, so
                    a later copy was judged pending instead of new
=====  ===========  ========================================================

Bench cases
~~~~~~~~~~~

Cycle 0 is the cycle in which a port accepts the word that completes the
tag, as in the specification's pass-through count. When cycle 1 is a
read slot, a lookup registered at the end of cycle 0 reads at the end of
cycle 1 and its verdict is registered at the end of cycle 3, and an
operation chosen for the next read slot reads at the end of cycle 3. The
bench cannot see the slot phase, so every case that depends on an exact
cycle sweeps that cycle over the range given. S1, S2 and S3 are source
addresses, S1 and S2 in one bucket and S3 in another, and every case runs
in HSR unless it says otherwise.

P1, next lookup behind a pending copy.
  A frame on A alone first, so that A was served last. Then frame (S1, 10)
  with its tag word on A and B in cycle 0. B is served first and A's copy
  is pending. A's copy of 64 bytes runs at one word a cycle and ends good in
  cycle 11, B's copy runs at one word every four cycles and ends good in
  cycle 44. A's next frame (S2, 20) follows at once, its tag word in cycle
  16. Expect
  (S1, 10) delivered once (from B), A's copy not delivered, and (S2, 20)
  judged only after B's copy has ended, then delivered. Repeat with A's next
  frame a runt that ends on its tag word, which also covers M5.

P2, interlink frame back before its insert.
  Port B's transmit looped to port A's receive and A's transmit to B's
  receive, with no delay. Keep lookups busy with traffic of other sources on
  both ports, and send one interlink frame from the uplink. Expect both
  returning copies discarded: nothing on ``il_up``, not forwarded again,
  ``evt_dup`` twice.

P3, second copy after the first has ended good.
  Frame (S1, 10): A's copy with its tag word in cycle 0 ends good in cycle
  t. B's tag word is accepted in each cycle from t - 4 to t + 4 in turn
  (one run each). Expect (S1, 10) delivered once, from A, B's copy not
  delivered, and B's next frame judged normally. Where B's verdict comes
  after A's end has been handled, B's copy must not be forwarded.

M1, first copy ends at the other copy's verdict.
  Frame (S1, 10) with its tag word on A and B in cycle 0, A served first.
  A's copy is aborted (``tuser`` set at ``tlast``) with ``tlast`` accepted
  in cycle 4 when cycle 1 is a read slot, so that its end is handled at the
  end of cycle 5, the edge at which B's pending verdict is registered. B's
  copy ends good later. Sweep A's ``tlast`` over cycles 2 to 8. Expect B's
  copy delivered once, in every run, and port B not stalled.

M2, lookup right after a commit on the same bucket.
  B receives (S1, 10) good, so its commit is queued in the cycle after B's
  ``tlast``. A's tag word of (S2, 20) is accepted in each cycle from 0 to 6
  after B's ``tlast`` in turn, so that in one of the runs A's lookup reads
  in the slot after B's commit. Then (S1, 10) arrives again on A. Expect it
  discarded in every run. Repeat with an interlink frame's insert in place
  of B's commit and the first returning copy in place of (S2, 20). The
  second returning copy must then be discarded.

M3, consecutive operations on two buckets.
  (S3, 5) is committed first. Then B commits (S1, 10), and A's tag word of
  (S3, 6) is swept over cycles 0 to 6 after B's ``tlast`` as in M2, followed
  by (S3, 5) again on A. Expect (S3, 6) delivered and (S3, 5) discarded in
  every run.

M4, reset between an update and its write.
  B commits (S1, 10). Assert ``rst_n`` in each of the four cycles from the
  commit's read to its write in turn, for the minimum reset length.
  After the ports are ready, (S1, 10) arrives again. Expect it delivered,
  because the clear emptied the table, and a later copy of it discarded.

M5, end report of the next frame.
  As P1, with A's next frame a runt that ends on its tag word before B's
  copy ends, and B's copy bad. Expect A's copy of (S1, 10) delivered (its
  first copy failed) and the runt dropped.

M6, back-to-back runts while the lookup waits.
  A receives two runts of (S1, 10) and (S1, 11), each ending on its tag
  word, back to back at one word a cycle, while B's frames keep the lookup
  slots busy. Expect ``evt_err_a`` twice, nothing delivered from A and no
  stall. The parser may hold ``a_rx_tready`` low meanwhile.

M7, a third copy after a pending copy was dropped.
  ``WAYS`` + 1 sources of one bucket. (S1, 10) on A and B with B pending. A
  ends good and B's copy is resolved as duplicate but keeps running (a
  maximum-size frame at line rate). Meanwhile ``WAYS`` other sources of the
  bucket are committed, which replaces S1. Then (S1, 10) arrives again on A
  before B's copy ends. Expect that copy judged new (forwarded and
  delivered, because the table no longer holds S1), not held as pending.


Decisions
---------

The models had to fix these points, which the specification must state.

1. A port's lookup is issued only when that port's previous looked-up frame
   has its delivery decision or has had its commit issued. This covers a
   frame whose end has not been handled yet and a pending copy that waits
   for its first copy (P1).
2. A lookup that finds the other port's record holding the same bucket,
   remainder and sequence number after that frame has ended good (its
   commit not yet written) gives duplicate. The copy is neither forwarded
   nor delivered (P3).
3. A pending copy is resolved from the other port's record, looked at in
   every cycle from the cycle after its verdict. While the record holds the
   same sequence number and the frame has not ended, the copy waits. When
   it shows that frame ended good, the copy is dropped. When the record no
   longer holds it, the first copy failed and the copy becomes new (M1).
   The ended-good state lasts until the commit's write, at least one cycle.
4. A record is opened by a verdict of new or pending and is closed by the
   commit's write, by the frame's bad end, by the resolution of a pending
   copy as duplicate, and by the end of a frame that needs no commit (M7).
5. End reports are taken in the order of a port's frames. A frame that has
   already ended, such as a pending copy that waits, never takes another end
   report, which then waits for its own frame's verdict (M5).
6. The model gives each parser one end report register and raises no new
   lookup while it is full (M6). The RTL keeps up to four end reports a port
   in order and paces the port before a fifth could arrive (specification,
   Operations), so the order that the model checks is kept.
7. An interlink frame in HSR starts on the ring only after its insert has
   been written (P2). Without this, the returning copies are safe only
   because the ring round trip is longer than the insert's wait behind
   lookups and commits, which would need its own bound.
8. A lookup writes back the words after the forwarding mux, the words that
   it judged, never its read data (M2). Writing nothing would also be safe.
9. The update takes the write register only when the previous read slot
   carried an operation on the same bucket. The valid bits of the pipeline
   stages and of the write register are reset, and their data are not
   (M3, M4).
10. A PRP lookup-and-commit whose verdict is duplicate writes the bucket
    back unchanged, without any rank or age update.
11. Commits and inserts that arrive in the same cycle are queued in the
    order: A's commit, B's commit, the insert. After reset, A is served
    first when both lookups wait.
12. A frame that runs out of queue space reports exactly one end, bad. A
    frame that runs out before its tag word raises no lookup.
