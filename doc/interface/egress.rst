Egress stream
~~~~~~~~~~~~~

The egress carries every delivered SDU as one AXI4-Stream packet, with ``egress_tid`` set to the SDU's reassembly context on every beat.
The packet holds the bytes of the SDU's fragments in the order in which the bonding window released them, and the fragments of one SDU can come from any of the four channels.
A beat carries up to 16 bytes, the first in byte lane 0 (``egress_tdata[7:0]``).

Beats
^^^^^

``egress_tkeep`` is always contiguous from lane 0: a beat with ``k`` bytes has lanes 0 to ``k - 1`` set and the upper lanes low.
The upper lanes of a beat are null bytes, and their ``egress_tdata`` bits are unspecified.
Any beat of a packet can end in null bytes, not only the last one.
The block closes a beat early when the context's next fragment has not been released yet, when the reorder engine moves on to another context, or when holding the beat longer would break the latency limit below.
A packet therefore never waits inside the block for a fragment that is late.

``egress_tlast`` marks the last beat of the packet.
``egress_tuser[0]`` is 0 on every beat but the last, and on the last beat it is set when the SDU is incomplete: a fragment of it was lost or dropped, or the bonding window gave up on it.
A beat with ``egress_tkeep`` all low occurs only as the last beat of a packet, with ``egress_tlast`` and ``egress_tuser[0]`` set.
It ends a packet whose bytes have already left when the window learns that the rest of the SDU is lost.

======================= ================= ==========================================
beat                    ``egress_tkeep``  ``egress_tlast``, ``egress_tuser[0]``
======================= ================= ==========================================
inside a packet         1 to 16 lanes     0, 0
last beat, SDU whole    1 to 16 lanes     1, 0
last beat, SDU lost     0 to 16 lanes     1, 1
======================= ================= ==========================================

Order
^^^^^

Beats of one context are never reordered, and a context has at most one packet open at a time.
Beats of different contexts interleave, and the order between contexts is free: it depends on how the fragments are spread over the reorder engine's four runs and on the buffers' write load.
Any number of contexts can have a packet open at once.

The handshake follows AXI4-Stream.
Once ``egress_tvalid`` is high it stays high, with every other egress output unchanged, until a cycle in which ``egress_tready`` is high.
Every egress output comes straight from a register, and ``egress_tready`` drives only the two handshake registers and the clock gates of the egress and skid registers.
A skid register of one beat sits behind the egress registers, so the merger can load a beat in a cycle in which ``egress_tready`` is low, and the egress still sends one beat a cycle.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

The egress sends at most one beat a cycle.
The reorder engine has four runs, and each run reads the released fragments of one context in release order.
A context that has no run takes a free one, and a fragment in a buffer that no run is reading can start its run ahead of an older fragment that waits for one.
Each run holds three released fragments.
A release waits in the reorder engine's backlog when its context's run is full, when it finds neither a run of its context nor a free run, or when another context's fragment of more than 64 words (512 bytes) from the same buffer is first in its run.
A fragment of more than 64 words also waits there while another context's run holds one from the same buffer.
Every later release of a context waits there too while a release of its bucket does, where a bucket holds the contexts whose numbers agree in their low six bits, so that a context's releases enter its run in release order.
The backlog has four lanes of 64 releases each, in release order.
A release joins the lane of its bucket's waiting releases, or its channel's lane when there are none, and the oldest release of each lane enters its context's run once that run has room, or a free run if its context has none.
When a lane's 64 places are taken, the release window waits, and the descriptors of every channel then wait in the top's descriptor FIFOs and the partitions' write queues.
A long fragment takes its command only after every read of its buffer that entered another run before it.
A discard never waits in the backlog and goes to its partition once the partition has a command credit in a cycle in which no run wants to send it a command.
The engine reads at most two 8-byte words a cycle from the four fragment buffers, never two from one buffer and none from a buffer whose write-urgent flag it sees.
The two reads go to the runs that wait, in a priority order that starts from the run after the last one served, so a run that waits in four consecutive cycles gets at least two reads in them while the egress keeps up.
A context is read by one run at a time, at most one word a cycle, so it is carried at up to 64 bits a cycle (7.36 Gb/s), less the cycles that its buffer spends on writes.
The four channels at full line rate are carried whole when at least three contexts share the load, and this includes four contexts that each arrive on their own channel with long fragments.
Short fragments that a channel brings while its buffer is read for a long fragment wait in the backlog until the long fragment has been read, so a channel that brings fragments of 2,000 to 2,400 bytes among short frames of other contexts is carried whole at the line rate, also with two or three channels doing so at once, with the short frames spread over many contexts, and with the long fragments of one context bonded over two channels.
Four such channels at once are not carried whole (specification, section Throughput).

While ``egress_tready`` is high, every byte of a fragment word reaches the egress registers within 10 cycles of the word's read request, counting the cycle in which the request register holds it as the first.
If ``rd_req`` is high at a partition's port in cycle ``t``, every byte of the word that it reads is on ``egress_tdata``, with ``egress_tvalid`` high, in cycle ``t + 9`` or earlier, provided that ``egress_tready`` was high in cycles ``t - 2`` to ``t + 8``.
An assertion in the RTL checks this limit in every simulation.

``egress_tready`` may stay low for any number of cycles without loss in the top.
The reorder engine stops reading once the merger's eight beat entries are all taken, and the merger holds every word already requested.
The merger and the reorder engine see a low ``egress_tready`` one cycle late, once the skid register holds a beat, which is why the rule above starts two cycles before the read request.
While the egress stays blocked, the fragment buffers fill, and the partitions then drop frames with drop descriptors, so that SDUs end with ``egress_tuser[0]`` set.

Reset
^^^^^

``egress_tvalid`` is low while the core domain is in reset.
A core reset loses every beat that has not been sent, so a packet that was open when the reset was asserted never gets its last beat.
The first packet after the reset starts with its first beat, and a receiver must discard every packet that was open at the reset.
