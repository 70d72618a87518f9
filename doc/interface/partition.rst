Descriptors
~~~~~~~~~~~

============= ===== ====== ==========================================================
port          dir   width  meaning
============= ===== ====== ==========================================================
desc_valid    out   1      ``desc_data`` holds one descriptor
desc_data     out   41     descriptor, fields below
desc_credit   in    1      the top has freed one place in its descriptor FIFO
============= ===== ====== ==========================================================

========= ====== ===============================================================
bits      field  meaning
========= ====== ===============================================================
7:0       context reassembly context from the port-ID map
19:8      seq    bonding sequence number, XGEM header Options[11:0]
32:20     length fragment length in bytes (the XGEM PLI), 1 to 4,096
38:33     page   first page of the fragment in the fragment buffer
39        last   the XGEM header's last-fragment bit
40        drop   the fragment was not stored; ``page`` is 0 and no page is held
========= ====== ===============================================================

The partition holds eight descriptor credits after reset and spends one for each descriptor.
A descriptor is sent only once the fragment's last word pair is in the fragment buffer.

Fragment reads
~~~~~~~~~~~~~~

=============== ===== ====== ======================================================
port            dir   width  meaning
=============== ===== ====== ======================================================
rd_cmd_valid    in    1      a fragment command
rd_cmd_discard  in    1      with ``rd_cmd_valid``: free the pages without reading
rd_cmd_page     in    6      first page of the fragment
rd_cmd_length   in    13     fragment length in bytes
rd_cmd_credit   out   1      one command has completed
rd_req          in    1      read the next 8-byte word of the oldest read command
rd_data_valid   out   1      ``rd_data`` holds a word
rd_data         out   64     fragment word, first byte in bits 63:56
rd_urgent       out   1      write-urgent flag
=============== ===== ====== ======================================================

The top holds two command credits after reset and spends one for each command.
A read command completes when the read of its last word has been issued to the SRAM, and a discard when its last page is free.
Commands complete in the order they were sent.
A fragment of ``L`` bytes has ``ceil(L / 8)`` words and occupies ``ceil(L / 64)`` pages, each of eight words.
``rd_req`` applies to the oldest read command that still has words to read, and the top never raises it with no such command outstanding.
A command and the first ``rd_req`` for it may be in the same cycle.
``rd_data_valid`` rises exactly three cycles after the cycle in which ``rd_req`` is high at the partition's port, and no write is allowed to delay it.
A page is freed once its last word (or the fragment's last word) has been read.
The partition raises ``rd_urgent`` while its write queue is more than three quarters full and no descriptor waits for a credit at the queue's head, and the top sends no ``rd_req`` while it sees the flag.

Staging writes
~~~~~~~~~~~~~~

==================== ===== ====== ===================================================
port                 dir   width  meaning
==================== ===== ====== ===================================================
stage_valid          in    1      a staging word
stage_queue          in    5      T-CONT queue, below ``TCONT_COUNT``
stage_data           in    32     word, first byte in bits 31:24
stage_sop            in    1      first word of an ingress beat
stage_eop            in    1      last word of an ingress beat
stage_count          in    5      bytes in the beat, 1 to 16, on every word of it
stage_last           in    1      the beat carried ``tlast``, on every word of it
stage_credit_valid   out   1      one beat of space is free in ``stage_credit_queue``
stage_credit_queue   out   5      queue whose space was freed
==================== ===== ====== ===================================================

A beat of ``B`` bytes arrives as ``ceil(B / 4)`` consecutive words, one a cycle.
The top sends the next beat to a partition no sooner than one cycle after the previous beat's last word, so that the partition has a cycle for the beat's header word.

Configuration bus
~~~~~~~~~~~~~~~~~

================ ===== ====== =======================================================
port             dir   width  meaning
================ ===== ====== =======================================================
cfg_req_valid    in    1      a request byte
cfg_req_data     in    8      request byte
cfg_rsp_valid    out   1      a response byte
cfg_rsp_data     out   8      response byte
================ ===== ====== =======================================================

A request is six bytes in consecutive cycles: ``{write, 5'b0, offset[9:8]}``, ``offset[7:0]`` and the write data from bits 31:24 to bits 7:0 (zero for a read).
The offset is the word offset within the channel's 4 KB.
The partition answers every request, once it has completed, with five bytes in consecutive cycles: ``{7'b0, error}`` and the read data from bits 31:24 to bits 7:0 (zero for a write).
The top sends no new request before the response to the previous one has ended.
``error`` is set for an access during the port-ID map clear after reset, and for an offset that holds no register.
