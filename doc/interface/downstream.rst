Downstream stream
~~~~~~~~~~~~~~~~~

Each channel's framer delivers the downstream XGTC payload as 32-bit words on ``ds_data``, with the first byte of the word in bits 31:24.
``ds_sof`` marks the first word of an XGTC payload, and that word is the first word of an XGEM header.
Words carry meaning only while ``ds_valid`` is high, and the partition never pushes back.
Gaps of any length may appear between words, also inside a header or a payload.

XGEM frames follow each other without gaps in the payload.
Each frame is an 8-byte header (two words) followed by ``PLI`` bytes of payload, padded with unspecified bytes to a multiple of 4, so that a frame takes ``2 + ceil(PLI / 4)`` words.
The next frame's header starts with the word after the padding.

Header
^^^^^^

The header is the 64-bit value ``{first word, second word}``, with its fields as below.

========= ======== ==========================================================
bits      field    use in the partition
========= ======== ==========================================================
63:50     PLI      payload length in bytes
49:48     key      ignored
47:32     Port-ID  selects the port-ID map entry
31:14     Options  bits 11:0 (header bits 25:14) are the bonding sequence number
13        LF       last-fragment bit, copied into the descriptor
12:1      HEC      BCH remainder
0         parity   even parity over the whole header
========= ======== ==========================================================

The HEC is a BCH(63,51) code with the generator polynomial x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, extended by one parity bit.
Header bits 63:1 form the code word, with bit ``i`` as the coefficient of x^(i-1), so bit 63 is the coefficient of x^62.
To generate a header, take bits 63:13 as a polynomial ``m(x)`` (bit 63 is the coefficient of x^50), and write the remainder of ``m(x) * x^12`` divided by the generator into bits 12:1 (bit 12 is the coefficient of x^11).
Then set bit 0 so that the 64 bits hold an even number of ones.

The following headers can be used to check a generator.

======================= ===================================================
header                  fields
======================= ===================================================
``0x0000FFFF0000299E``  idle frame: PLI 0, Port-ID 0xFFFF, Options 0, LF 1
``0x0100012300016BF8``  PLI 64, Port-ID 0x0123, sequence number 5, LF 1
``0x0004000100000F3A``  PLI 1, Port-ID 0x0001, sequence number 0, LF 0
======================= ===================================================

Each header is decoded with the field GF(64) built on x^6 + x + 1, whose root α gives the generator as the product of the minimal polynomials of α and α^3.
The decoder corrects any one or two flipped bits anywhere in the 64 bits, the parity bit included, and flags every header with exactly three flipped bits as uncorrectable.
Four or more flipped bits can be flagged or miscorrected.
Only the header is corrected, never the payload.

Delineation
^^^^^^^^^^^

After reset and the port-ID map clear (see Reset below), the partition ignores words until the first ``ds_sof``.
From a ``ds_sof`` on, it takes headers and payloads in turn as described above.
The decoder checks every pair of consecutive words as if it were a header, so headers can follow each other every two words at the full word rate.
A header that is uncorrectable is counted, and every word after it is ignored until the next ``ds_sof``.
A ``ds_sof`` always starts a new header.
If it arrives while a frame's payload is still expected, that frame is cut, and if it arrives after only the first word of a header, that word is discarded without a count.

A frame with ``PLI`` 0 is a header alone, and the next word is the next header.
A frame with Port-ID 0xFFFF is an idle frame, and its payload (if ``PLI`` is not 0) is skipped.
Neither looks up the port-ID map, and neither gets a descriptor.

Every other frame looks up port-ID map entry ``Port-ID[8:0]``.
The lookup hits when the entry's valid bit is set and its tag equals ``Port-ID[15:9]``, and the entry's context is then the frame's context.
A frame that misses is counted and its payload is skipped, with no descriptor.

Storing fragments
^^^^^^^^^^^^^^^^^

A frame that hits gets one descriptor, in the order of the frames on the channel, unless the write queue is full (see below).
Its payload is written into the fragment buffer, two stream words to one 64-bit buffer word, so that fragment byte ``8k`` is in bits 63:56 of the fragment's word ``k``.
The bytes of the last word after the fragment's end, padding included, are unspecified.

The fragment buffer holds 64 pages of eight 64-bit words, 4,096 bytes in all.
A fragment takes ``ceil(PLI / 64)`` pages.
The partition takes a page from its free list when the fragment's first word of that page arrives, and links it to the fragment's previous page, so a fragment's pages can lie anywhere in the buffer.
The descriptor's ``page`` field gives the first page.

Words reach the buffer through a write queue of 32 entries, which also carries the descriptors, so that a descriptor leaves the partition only after every word of its fragment has been written.
The buffer's single port serves the top's reads first, and the write queue takes the cycles in which no read is issued.

A frame that hits is not stored, and its descriptor carries the drop bit with ``page`` 0, in the cases below.

============== ===============================================================
cause          condition
============== ===============================================================
length         ``PLI`` is above 4,096
no page        the free list is empty when the frame needs its next page
cut            a ``ds_sof`` arrives before the frame's payload ended
queue full     the write queue has fewer than two free entries when a word pair must be queued
============== ===============================================================

The decision is taken when the cause arises, so a frame cut after its pages ran out gets a ``no page`` drop.
The frame's pages are then returned to the free list at once, the rest of its payload is skipped, and its drop descriptor takes the frame's place in the descriptor order.
The ``length`` field of a drop descriptor holds ``PLI`` when it is 4,096 or below and 0 otherwise.
When the write queue is completely full, even a drop descriptor cannot be queued, and the frame is lost without a descriptor and counted.
The queue fills only while descriptors wait for credits at its head, because the top reads no faster than ``rd_urgent`` allows.
If the top returns fewer credits than the stream brings frames (a one-word frame every three cycles at most), the queue first drops frames with drop descriptors and then loses them.
The top's reads go on meanwhile, so the credits return once the egress takes beats again, and the queue then empties.

A stored fragment's pages return to the free list as the top reads them (a page is freed in the cycle in which the read of its last word, or of the fragment's last word, reaches the buffer) or when the top discards the fragment, one page a cycle along the fragment's links.

Reading fragments
^^^^^^^^^^^^^^^^^

The read port follows the fragment read rules given with the partition ports.
A read command and a discard command can be in progress at the same time, and their credits still return in command order.
A word that was read is returned with ``rd_data_valid`` exactly three cycles after its ``rd_req``, whatever the write load.

The partition raises ``rd_urgent`` while more than 24 of the write queue's 32 entries are full, unless a descriptor waits for a credit at the queue's head.
Such a descriptor holds up the word pairs behind it whatever the top reads, and the credit that it waits for can depend on the top's reads of this buffer, so holding the reads would stop the channel for good.
The depth covers the round trip as follows.
The flag is registered, so the top sees it behind its own input register two cycles after the queue passed 24 entries.
The top's last request reaches the partition's port at most four cycles after that, and it takes the buffer port one cycle later, behind the partition's input register.
So for eight cycles, counted from the cycle in which the queue passed 24 entries, no write can be counted on.
The stream adds at most two entries every three cycles (a one-word frame brings one word pair and one descriptor in three words), so at most six entries arrive in that time, and the queue holds at most 31 entries.
The writer queues a word pair while 30 or fewer entries are taken and keeps the last entry for a descriptor, so no frame is dropped for lack of queue space while the top keeps to the flag, with one cycle to spare.

Descriptors
^^^^^^^^^^^

A descriptor is sent from the head of the write queue as soon as the partition holds a descriptor credit, even in a cycle in which the buffer port is reading.
The partition holds eight credits after reset.
A descriptor that waits for a credit holds up the word pairs behind it in the write queue.

Counters
^^^^^^^^

The partition counts the events below, each in its own 32-bit register (see the channel registers).
Every counter wraps at 2^32 and is cleared by a write of any value.

======================= ===========================================================
counter                 counts
======================= ===========================================================
corrected headers       headers with one or two bits corrected, including idle, PLI 0 and lookup-miss headers
uncorrectable headers   headers flagged as uncorrectable
lookup misses           frames that missed in the port-ID map
frames stored           descriptors queued without the drop bit
drops, length           drop descriptors for ``PLI`` above 4,096
drops, no page          drop descriptors for an empty free list
drops, cut              drop descriptors for a frame cut by ``ds_sof``
drops, queue full       drop descriptors for a full write queue
lost descriptors        frames that hit and got no descriptor
======================= ===========================================================

Reset
^^^^^

A core reset empties the partition: frames in progress, the write queue and the read port's commands are lost, every page is free and the partition holds eight descriptor credits again.
The counters return to 0.
The port-ID map is then cleared to 0, one entry a cycle, for 512 cycles.
The clear ends 512 cycles after the partition sees ``core_rst_n`` rise.
Until then the partition ignores every word on ``ds_``, so the first frame that it takes is the one that starts at the first ``ds_sof`` after the clear, and every configuration access ends with ``error`` set.
Configuration accesses also end with ``error`` set while the upstream path clears its own memories.
