Bonding window
~~~~~~~~~~~~~~

The top puts the fragments of each of the 256 reassembly contexts back in bonding sequence order before the reorder engine reads them.
Descriptors from the four partitions enter one FIFO for each channel, a round-robin arbiter takes one descriptor a cycle, and the context pipeline applies the sequence rule below to the context's entry in the context table.
A fragment that arrives early waits in the window store, which has four slots for each context.
Every decision leaves the pipeline as a release on a valid-ready stream to the reorder engine, in sequence order for each context.
This section describes that unit (``ponagg_bonding``) at its own ports, so that you can test it alone, and gives the rules that the egress of the whole block follows.

Ports
^^^^^

============= ===== ====== =====================================================================
port          dir   width  meaning
============= ===== ====== =====================================================================
desc_valid    in    4      bit N: ``desc_data`` holds a descriptor from partition N
desc_data     in    164    bits 41N+40 to 41N: partition N's descriptor, as in Descriptors
desc_credit   out   4      bit N: one descriptor was taken from FIFO N
rel_valid     out   1      ``rel_data`` holds a release
rel_ready     in    1      the reorder engine takes the release in this cycle
rel_data      out   33     release, fields below
age_limit     in    16     ageing time in ticks of 1,024 cycles, 0 turns ageing off
clear_busy    out   1      the context table is being cleared after reset
event_lost    out   1      one-cycle pulse, a slide or a released drop descriptor
event_late    out   1      one-cycle pulse, a late or duplicate descriptor
event_aged    out   1      one-cycle pulse, a context aged out
============= ===== ====== =====================================================================

``desc_valid`` and ``desc_data`` come straight from the top's registers on the partition ports.
``desc_credit[N]`` is high for one cycle for every descriptor taken from FIFO N, in the cycle after it was taken.
``rel_valid`` and ``rel_data`` follow the usual valid-ready rule: once ``rel_valid`` is high, it and ``rel_data`` hold until a cycle with ``rel_ready`` high.

========= ========= ======================================================================
bits      field     meaning
========= ========= ======================================================================
7:0       context   reassembly context
9:8       channel   partition that holds the fragment
15:10     page      first page of the fragment
28:16     length    fragment length in bytes
29        last      the fragment's last-fragment bit
30        sdu_lost  with ``last``: the SDU is incomplete, the packet ends with ``tuser[0]`` set
32:31     kind      0 deliver, 1 discard, 2 end-lost
========= ========= ======================================================================

A deliver asks the reorder engine to read the fragment and append it to the context's packet, which ends after it when ``last`` is set.
A discard asks it to free the fragment's pages with nothing sent on the egress.
An end-lost carries no fragment, and ends the context's open packet with ``tuser[0]`` set.
Its channel, page and length are 0, and its ``last`` and ``sdu_lost`` are 1.
An end-lost is only sent while the context has a packet open, that is, after a deliver of the current SDU and before its ``last``.

Descriptor intake
^^^^^^^^^^^^^^^^^

Each channel has a FIFO of eight descriptors.
The partition starts with eight credits after reset, so the FIFO never overflows.
While the pipeline can take a descriptor, the arbiter takes the oldest descriptor of the first non-empty FIFO after the one it served last, in the order 0, 1, 2, 3.
No descriptor is taken while ``clear_busy`` is high, and descriptors that arrive meanwhile wait in their FIFO.

Context state
^^^^^^^^^^^^^

Each context has one 64-bit entry in the context table, read on port A and written on port B of two 256x32 two-port macros.

========== ======= =================================================================
bits       field   meaning
========== ======= =================================================================
11:0       E       expected sequence number, the first number not yet released
12         sync    the context is synchronized
13         open    a deliver of the current SDU has been sent, its packet is open
14         lost    the current SDU has lost a fragment
18:15      full    window slot i holds a number
22:19      last    last-fragment bit of the number in slot i
26:23      drop    drop bit of the number in slot i
42:27      stamp   tick of the last descriptor that was not late or a duplicate
63:43      0
========== ======= =================================================================

The window store is two single-port 256x64 macros, each with two 32-bit slots of every context (slots 0 and 1 in the first, 2 and 3 in the second, the lower slot in bits 31:0).
A slot holds the parked fragment's channel (bits 20:19), page (bits 18:13) and length (bits 12:0).
Its last and drop bits are kept in the context entry, because the pipeline needs them in the same cycle as the rest of the entry.
Slot ``i`` holds the number ``n`` with ``n mod 4 = i`` among E + 1 to E + 4, so E itself is never parked.

Sequence rule
^^^^^^^^^^^^^

Sequence numbers are 12 bits and wrap from 4095 to 0, and every sum below is taken modulo 4,096.
For a descriptor with number S on a synchronized context, let ``d = (S - E) mod 4096``.

============ ============================================================================
d            action
============ ============================================================================
0            Release S and set E to S + 1. Then, while the slot of E holds E, release it and add 1 to E.
1 to 4       Park S in slot S mod 4. If that slot already holds S, the new descriptor is a duplicate, and it is discarded and counted as late.
5 to 2047    Slide, so that S takes the last place of the window (steps below).
2048 to 4095 Late. Discard the descriptor, with no change to the context.
============ ============================================================================

A slide with the target T = S - 4 takes these steps:

#. Take the numbers from E to T - 1 in order. Release each one that is parked, and mark the SDU lost for each one that is missing. E is always missing, so every slide marks the SDU lost.
#. Set E to T. While the slot of E holds E, release it and add 1 to E.
#. If E has reached S (only when d is 5 and E + 1 to E + 4 were all parked), release S and set E to S + 1. Otherwise park S in slot S mod 4, which is always empty at this point.

A context that is not synchronized (after the clear that follows reset, and after ageing) takes S as E and becomes synchronized, so the descriptor is released at once.
Because its SDU state is unknown, the context is marked lost, and it stays lost until a descriptor with the last bit has been released.
The first SDU after synchronization therefore always ends with ``tuser[0]`` set, because it may have started mid-SDU.

Every descriptor that is not late or a duplicate writes the current tick into the context's stamp.
A drop descriptor takes part in the rule like any other, by its number, and its release only changes the SDU state.

Releasing a number
^^^^^^^^^^^^^^^^^^

Releasing a number sends at most one release and updates the SDU state.
A missing number only sets ``lost``.

=============== =============================== =====================================
number          release sent                    SDU state afterwards
=============== =============================== =====================================
fragment, last  deliver, ``sdu_lost`` = lost    open 0, lost 0
fragment        deliver, ``sdu_lost`` = lost    open 1, lost unchanged
drop, last      end-lost if open, else nothing  open 0, lost 0
drop            nothing                         open unchanged, lost 1
=============== =============================== =====================================

The ``sdu_lost`` sent is the lost state after every missing number before this one has been passed over.
A late or duplicate descriptor sends a discard, unless it has the drop bit, in which case nothing is sent.
Its channel, page, length and last bit are copied into the discard.

A fragment with the last bit that is lost (missing, never dropped) cannot be seen.
The packet then continues with the next SDU's fragments and ends at that SDU's last fragment with ``tuser[0]`` set, so one packet with ``tuser[0]`` set can hold the bytes of more than one SDU.

Ageing
^^^^^^

A tick is 1,024 cycles of ``core_clk``, counted by a free-running 16-bit tick counter.
A context ages out when it is synchronized, holds a parked number or an open packet, and its age ``(tick - stamp) mod 65536`` is at least ``age_limit`` and below ``age_limit + 32768``.
``age_limit`` values from 32,768 up act as 32,767, and 0 turns ageing off.

A sweeper visits the contexts in the order 0 to 255 and over again.
It sends a visit into the pipeline in every cycle in which the pipeline can take an operation and no descriptor is waiting.
When 63 such cycles have passed without a visit, the next one goes to a visit even if descriptors wait, so every context is visited at least once in every 16,384 cycles in which the pipeline can take an operation.
The age is computed from copies of the tick and of ``age_limit`` taken one cycle earlier.
A context that holds something therefore ages out between ``(age_limit - 1) * 1024`` and ``(age_limit + 17) * 1024`` cycles after its last descriptor, unless continuations or a full release FIFO hold the pipeline for long.

A context that ages out releases its parked numbers from E + 1 to E + 4 in order, each missing number before a parked one marking the SDU lost, as in a slide.
If a packet is still open after that, an end-lost is sent.
The context then becomes unsynchronized, with no slot full and its SDU state clear, and ``event_aged`` pulses once.

Events
^^^^^^

================ ================================================================
event            pulses once for
================ ================================================================
``event_lost``   every slide, and every released drop descriptor
``event_late``   every late descriptor and every duplicate
``event_aged``   every context that ages out
================ ================================================================

Clear after reset
^^^^^^^^^^^^^^^^^

After every ``core_rst_n``, the unit writes zero to the 256 context entries, one a cycle, with ``clear_busy`` high from reset until the last one is written (256 cycles after reset is released).
A zero entry is unsynchronized with no slot full, so the window store needs no clear: its contents are never read for a slot that is not full.

Pipeline and forwarding
^^^^^^^^^^^^^^^^^^^^^^^

The context pipeline has four stages: issue (the table address is in a register, and port A reads at the end of the cycle), access (the read data is captured at the end of the cycle), modify (the sequence rule runs and the new entry is committed to a register) and write (port B writes the committed entry at the end of the cycle).
The three most recent commits are kept in registers C1 (the newest, the one being written), C2 and C3.
A context's entry can be changed by at most three commits that its own read did not see: the descriptors that were in access, modify and write when the read was issued.
In modify, the entry therefore comes from the newest of C1, C2 and C3 that has the same context, and from the port A data only when none has.
The context comparisons are made one cycle earlier and kept in registers.
Port A data for an address that port B writes on the same edge is never used, because that write is always still in C1, C2 or C3 when the reader reaches modify.

The table shows descriptors A1, B and A2 on consecutive cycles, A1 and A2 of one context.

====== ======= ======= ======= ======================= =====================
cycle  issue   access  modify  write (port B)          A2 takes its entry
====== ======= ======= ======= ======================= =====================
1      A1
2      B       A1
3      A2      B       A1
4              A2      B       A1
5                      A2      B                       from C2 (A1)
====== ======= ======= ======= ======================= =====================

With a third descriptor C between them (A1, B, C, A2), A2's read at the end of cycle 4 meets A1's write on the same edge, and A2 takes A1's entry from C3 in cycle 6.
With no descriptor between them, A2 takes A1's entry from C1 in the cycle after A1's modify, so one context can be served every cycle.

A descriptor that needs more cycles (see Throughput and latency) stays in modify and commits each further step into C1 in place, without moving C2 and C3, while the stages behind it wait.
The forwarding distance is therefore unchanged by these steps.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

The pipeline takes one descriptor a cycle, for any mix of contexts and channels, when every descriptor is released or parked without releasing parked numbers: d = 0 with the slot of S + 1 empty, d = 1 to 4, a late descriptor, a duplicate and a descriptor that synchronizes its context.
Each release of a parked number takes one more cycle, in which the intake waits.

==================================== ============================================
case                                 cycles in modify
==================================== ============================================
d = 0, then k parked numbers         1 + k (at most 5)
slide releasing r parked numbers     2 + r (at most 6)
ageing releasing r parked numbers    2 + r (at most 6), counting the visit
any other descriptor or visit        1
==================================== ============================================

A release reaches ``rel_valid`` 8 cycles after its descriptor's ``desc_valid`` when the pipeline is empty and ``rel_ready`` is high.
Releases of different contexts leave in the order in which the pipeline handled their descriptors.
The unit holds at most eight releases that the reorder engine has not taken, counting those still on their way to ``rel_valid``.
The modify stage waits in any cycle in which a release that it might send could find no place among the eight, and the stages before it wait behind it, so no release and no descriptor is ever lost.
A visit also takes one cycle of the pipeline, in idle cycles and at most once in 64 cycles while descriptors wait.
