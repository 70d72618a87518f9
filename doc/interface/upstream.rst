Upstream path
~~~~~~~~~~~~~

The upstream path of each channel partition holds one T-CONT queue for each of its ``TCONT_COUNT`` T-CONTs in the staging memory, and a copy of the channel's BWmap.
The top writes ingress beats into the queues as staging words.
The framer writes the BWmap and starts each upstream burst with ``us_start``.
The partition then walks the BWmap, and for each allocation of one of its T-CONTs it sends the allocation's words on ``us_data``, made of XGEM frames built from that T-CONT's queue.

In this section ``T`` is ``TCONT_COUNT`` (8 to 32, a power of two), ``R = 512 / T`` is the size of a queue in words and ``S = floor(R / 5)`` is the number of chunk places in a queue.

====== ===== ======
``T``  ``R`` ``S``
====== ===== ======
8      64    12
16     32    6
32     16    3
====== ===== ======

Staging queues
^^^^^^^^^^^^^^

Queue ``q`` occupies staging words ``q * R`` to ``q * R + R - 1``, and is divided into ``S`` chunk places of five words each, used in turn as a circular buffer.
Place ``k`` of queue ``q`` starts at word ``q * R + 5 * k``.
The last ``R - 5 * S`` words of each queue are unused.

Every accepted ingress beat is stored as one chunk in the next place of its queue.
Word 0 of the place holds the chunk header, and words 1 to ``ceil(B / 4)`` hold the beat's ``B`` bytes as they arrived on ``stage_data``, first byte in bits 31:24.

======= ======== ===========================================================
bits    field    meaning
======= ======== ===========================================================
31      last     the beat carried ``tlast`` (``stage_last``)
30:5    reserved 0
4:0     count    bytes in the beat, 1 to 16
======= ======== ===========================================================

The data words are written as they arrive and the header in the cycle after the beat's last word.
A chunk is complete once its header is written, and the assembler only ever reads complete chunks.

Credits
^^^^^^^

One credit stands for one chunk place.
After a core reset every queue has ``S`` places free, so a source starts with ``S`` credits for each queue.
The partition returns one credit on ``stage_credit_valid`` and ``stage_credit_queue`` for each of the events below:

* a chunk has been read out completely by the assembler, so that its place is free again;
* a beat was dropped (see below), because it takes no place.

A source that spends one credit on each beat therefore always holds exactly as many credits as the partition has free places, less the returns still on their way.
At most one credit is returned in a cycle.
Returns that coincide wait in a queue of eight entries, which cannot overflow, and leave within a few cycles in the order in which they arose.

Dropped beats
^^^^^^^^^^^^^

A beat is accepted when its queue holds fewer than ``S`` chunks and the queue is not discarding an SDU.
Otherwise the beat is dropped: none of its words is written, the queue's dropped-beat counter counts it and its credit is returned.
A dropped beat without ``stage_last`` puts the queue into the discarding state, in which every further beat of the queue is dropped, up to and including the next beat with ``stage_last``.
A full queue never holds up staging words for the other queues.

When the discarded SDU already has chunks in the queue, the newest of them is marked as the SDU's end, so that the SDU leaves the partition shortened and its last fragment has LF set.
An SDU whose beat with ``stage_last`` is dropped ends in the same way, with its newest chunk in the queue marked as its end.
To allow this, the assembler does not send the newest chunk of an unfinished SDU while the queue holds ``S`` complete chunks (see Sendable bytes below).

Staging words with ``stage_queue`` at or above ``T`` are ignored, with no count and no credit.

BWmap store
^^^^^^^^^^^

The BWmap holds 64 entries of 64 bits.
The framer writes one 32-bit half of an entry per ``bwmap_valid``, at ``bwmap_addr = {entry[5:0], half}``.

====== ======== ============ =============================================================
half   bits     field        meaning
====== ======== ============ =============================================================
0      63:50    Alloc-ID     allocation identifier, 0x3FFF ends the map
0      49:48    flags        ignored
0      47:32    start time   ignored
1      31:16    grant size   words of the allocation, 0 to 65,535
1      15:0     reserved     ignored
====== ======== ============ =============================================================

An entry whose Alloc-ID is 0x3FFF is the end marker.
After every core reset the partition writes the end marker into half 0 of entry 0 before it takes any BWmap write, and ``clear_busy`` is high until this is done (the cycles of the reset and one more).
A BWmap write taken at edge 1 after the release (see Clocks and resets) is therefore kept.

Bursts
^^^^^^

A ``us_start`` pulse starts a burst, which walks the BWmap from entry 0 in index order.
The walk ends at the first end marker, which is not used, or after entry 63.
An entry belongs to T-CONT ``q`` when ``TCONT_ALLOC[q]`` has its valid bit set and its Alloc-ID equals the entry's.
When several T-CONTs hold the same Alloc-ID, the lowest ``q`` takes the entry.
A T-CONT configured with Alloc-ID 0x3FFF never takes an entry, because that value ends the map.
Entries that belong to no T-CONT, and entries with a grant size of 0, are skipped.

The burst is the words of every entry that belongs to a T-CONT, in index order, each entry giving exactly its grant size in words, with nothing between them.
``us_last`` is set on the burst's last word only.
A burst in which no entry belongs to a T-CONT sends no word and ends when the walk has finished.
A ``us_start`` while a burst is still running is ignored.
The next ``us_start`` is taken from the cycle after the one in which the burst's last word was taken.

With ``us_ready`` high, the first word of a burst is offered at most 20 cycles after ``us_start`` when entry 0 is used and its first frame takes one chunk, and at most ``18 + S`` cycles when that frame takes several, one cycle later for each entry skipped before the first one used.
It can come later when that frame fills its entry and the walk has not yet found the next entry used or the end of the map.
With ``us_ready`` held high, a burst of allocations of some hundreds of words leaves the partition at 0.75 to 0.99 words a cycle, above the framer's average of 0.676.
Each frame costs the partition some planning, about 10 cycles plus one for each chunk, which overlaps the last words of the previous frame, so a burst made mostly of allocations of a few words, or of SDUs of a few bytes, can fall to about 0.65 words a cycle.

A word is transferred in each cycle in which ``us_valid`` and ``us_ready`` are both high.
Once ``us_valid`` is high, it, ``us_data`` and ``us_last`` hold until a cycle with ``us_ready`` high.
``us_ready`` may stay low for any number of cycles, and ``us_valid`` can be low between words of a burst while the partition prepares the next frame.

The walk reads the BWmap ahead of the words it sends, by up to five entries.
You should write the BWmap only while no burst runs.
A write during a burst is never lost and never corrupts an entry, but it delays the walk by one cycle, and the burst uses the entry's old or new contents depending on whether the walk had already read it.

XGEM frames
^^^^^^^^^^^

Every frame is an 8-byte header in two words (bits 63:32 first) followed by its payload.

========= ======== =========================================================
bits      field    value
========= ======== =========================================================
63:50     PLI      payload bytes in this frame
49:48     key      0
47:32     Port-ID  ``TCONT_PORT[q]``, or 0xFFFF in an idle frame
31:14     Options  0
13        LF       1 when the frame carries the last byte of its SDU, and in an idle frame
12:0      HEC      BCH remainder and parity, as for the downstream stream
========= ======== =========================================================

The HEC uses exactly the code, bit order and parity given for the downstream header, so the idle frame's header is always ``0x0000FFFF0000299E``.
The payload follows in ``ceil(PLI / 4)`` words, first byte in bits 31:24, and the bytes after the last payload byte in the last word are 0.

An entry of ``G`` words for T-CONT ``q`` is filled frame by frame, with ``W`` the words still to be sent in it, starting at ``W = G``.
Before each frame the assembler takes the sendable bytes ``A`` of queue ``q`` (see below) and sets ``P = min(A, 4 * (W - 2))``.

* If ``W >= 3`` and ``P >= 1``, it sends a frame with ``PLI = P`` and the next ``P`` bytes of the queue's oldest SDU, and ``W`` falls by ``2 + ceil(P / 4)``.
  The next frame is decided in the same way.
* Otherwise the rest of the entry is fill: ``floor(W / 2)`` idle frames (``PLI = 0``, header only), followed by one word of 0 when ``W`` is odd.

Once an entry has turned to fill it sends no more data, even if data becomes sendable before its end.
An SDU is sent whole when it is sendable whole and fits, and otherwise in several fragments, with LF clear on all but the last.
Fragments of one SDU can be spread over several entries and bursts, and a fragment can start or end inside a beat.

Sendable bytes
^^^^^^^^^^^^^^

The sendable bytes of a queue are the bytes of its oldest SDU that have not yet been sent and that lie in complete chunks, up to the SDU's last chunk.
The assembler counts them when it plans the frame, and chunks completed after that wait for the next frame.
It plans the first frame of a burst at once.
Every later frame is planned once the frame or fill before it has at most 8 words left to issue, within at most two chunks, and at most 4 words are waiting to be taken by the framer.
With ``us_ready`` high, the frame's first word is offered at most ``16 + S`` cycles after the count, so every chunk that was complete that long before the frame's first word is offered is counted.
Each cycle with ``us_ready`` low in between, and each BWmap entry skipped between the entry and the one before it, can add one cycle to this.
The same count decides whether an entry turns to fill.
The SDU's last chunk is the chunk with the last bit, or the chunk marked as the end of a discarded SDU.
One exception applies: when the queue holds ``S`` complete chunks and the newest of them belongs to the oldest SDU but is not its last chunk, the newest chunk is left out.

A chunk's place is freed, and its credit returned, once its last byte has been read for sending.

Registers
^^^^^^^^^

The upstream registers sit at word offsets 0x200 to 0x2FF of the channel.
T-CONT ``q`` has four registers at ``0x200 + 4 * q``, for ``q`` below ``T``.
An access to an offset in this range that is not listed below ends with an error, also for ``q`` at or above ``T``.

================ =============== ====== ============= ===============================================
word offset      name            access reset         contents
================ =============== ====== ============= ===============================================
0x200 + 4q       TCONT_ALLOC[q]  RW     0x00000000    Alloc-ID and valid bit of T-CONT ``q``
0x201 + 4q       TCONT_PORT[q]   RW     0x00000000    Port-ID for frames of T-CONT ``q``
0x202 + 4q       TCONT_FILL[q]   RO     0x00000000    chunks held and discarding state of queue ``q``
0x203 + 4q       TCONT_DROPS[q]  RW     0x00000000    beats dropped for queue ``q``
0x280            US_INFO         RO     see below     queue sizes
================ =============== ====== ============= ===============================================

You can read ``T`` and ``S`` from US_INFO.
Writes to TCONT_FILL and US_INFO are ignored and end without error.
Reserved bits read as 0 and are ignored on write.

========== ========= ======== ===============================================================
register   bits      field    meaning
========== ========= ======== ===============================================================
ALLOC      31        valid    T-CONT ``q`` takes entries with this Alloc-ID
ALLOC      13:0      alloc_id Alloc-ID
PORT       15:0      port_id  Port-ID written into the header of each of this T-CONT's frames
FILL       4:0       chunks   chunks held, accepted and not yet read out, 0 to ``S``
FILL       16        discard  the queue is discarding the rest of an SDU
DROPS      15:0      drops    dropped beats, stops at 0xFFFF, a write of any value clears it
US_INFO    5:0       tconts   ``T``
US_INFO    11:8      places   ``S``
========== ========= ======== ===============================================================

You should write TCONT_ALLOC and TCONT_PORT only while no burst runs.
A write during a burst applies to the BWmap entries that the walk matches after it and to the frames planned after it.

Inside the partition, the upstream path answers each register access two cycles after it receives it.
A dropped beat shows in TCONT_DROPS one cycle after the beat's first word has been taken.

Reset
^^^^^

A core reset empties every queue, so each queue has ``S`` free places again, and you must restore the source's credits to ``S`` as well.
Credits that were waiting to be returned are lost with the reset.
A burst in progress ends at once without ``us_last``, and the registers return to their reset values.
The staging memory is not cleared.
Entry 0 of the BWmap is set to the end marker as described above, and entries 1 to 63 keep their contents.
Staging words during the reset are lost, and the remaining words of a beat whose first word came during the reset are ignored after it.
