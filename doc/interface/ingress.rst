Ingress stream
~~~~~~~~~~~~~~

The ingress takes upstream data for the T-CONT queues.
Each beat is steered by ``ingress_tdest``: bits 6:5 select the channel and bits 4:0 the T-CONT queue within it.
A beat carries up to 16 bytes, the first in byte lane 0 (``ingress_tdata[7:0]``), and ``ingress_tlast`` marks the last beat of an SDU.

Beats
^^^^^

``ingress_tkeep`` must be contiguous from lane 0, and all ones on every beat without ``ingress_tlast``.
A beat of ``B`` bytes (1 to 16) is turned into ``ceil(B / 4)`` words on the channel's staging port, one a cycle, in lane order.
Lane 0 goes to bits 31:24 of the first word, lane 1 to bits 23:16, lane 4 to bits 31:24 of the second word, and so on.
Bytes after the beat's last byte in its last word are passed as they are on ``ingress_tdata``, and the partition ignores them.
After a beat's last word, the channel's staging port is idle for one cycle.

A beat whose ``ingress_tdest[4:0]`` is ``TCONT_COUNT`` or above, or whose ``ingress_tkeep`` is all low, is dropped at the ingress and counted in INGRESS_DROPS (see the top registers).
No partition sees it, so no credit is returned for it.

A beat that breaks the ``ingress_tkeep`` rule in any other way is not checked.
Its byte count is taken as the highest lane with ``ingress_tkeep`` set, plus one, and a lane below it with ``ingress_tkeep`` low is passed as a data byte.
A short beat without ``ingress_tlast`` is staged as a short beat, so the T-CONT queue then holds fewer bytes for that beat.

A beat for a T-CONT queue that is full is taken at the ingress and dropped by the partition, as described with the upstream path.

Flow control
^^^^^^^^^^^^

``ingress_tready`` comes straight from a register.
The ingress holds one beat in its input register and one beat in each channel's serializer.
A beat leaves the input register in the cycle after it was taken, or later if its channel's serializer is still sending the previous beat, and a dropped beat leaves at once.
``ingress_tready`` is low only while the input register holds a beat whose serializer is busy, so a busy channel holds up the ingress for at most five cycles and never for longer than its own serializer needs.
Beats to different channels are taken at one a cycle, and one channel takes a 16-byte beat every five cycles.

Credits
^^^^^^^

Each channel returns queue space as credits.
When partition ``N`` frees one beat of space in a T-CONT queue, ``ingress_credit_valid[N]`` is high for one cycle, and ``ingress_credit_queue[5N+4:5N]`` gives the queue in that cycle.
Every credit from a partition appears at the ports exactly once, two cycles after it leaves the partition, and credits of different channels can appear in the same cycle.
The number of beats that each queue holds, and so the credits that the sender starts with after a reset, is given with the upstream path.

Reset
^^^^^

``ingress_tready`` and ``ingress_credit_valid`` are low while the core domain is in reset.
A core reset loses the beats held in the input register and the serializers, and the beats of a partly sent SDU that are already in a T-CONT queue stay as the partition's reset leaves them.
``ingress_tready`` is high from edge 1 after the core reset's release (see Clocks and resets), so the first beat is taken at edge 2.
