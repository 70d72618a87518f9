Protocol models
===============

The bonding reorder is checked with two Murphi models before its RTL is written.
The messages model follows fragments from the sender through the channels, the sequence rule and the egress, and checks that every page is freed once and that the egress gets the right bytes in order.
The pipeline model follows the top's context pipeline cycle by cycle and checks that every update starts from the same entry as a sequential model of the sequence rule.
Both run with rumur at the smallest size at which fragments collide.

Running the models
------------------

You need the ``rumur`` package and a C compiler.
Run ``make -C model model`` to check both models.
The target generates each verifier with two threads, compiles it with ``-O2 -mcx16``, runs it, and fails on any error or if the verifier does not report "No error found".
Logs and verifiers go to ``build/model``.

Run ``make -C model faults`` to check that each faulty setting described below still gives its counterexample.
The target copies the model with one constant changed, runs it, fails if no error is found, and leaves the trace in the log beside the variant.

Messages model
--------------

``model/bonding_messages.m`` contains a sender, the channels, the partitions' fragment buffers, the sequence rule of the context table and window, the sweeper and the egress.
Each rule of the model is one message or one atomic step:

============================== ==================================================================
rule                           step
============================== ==================================================================
store a fragment               the partition stores a fragment in a free page and queues its descriptor
drop a fragment                the partition queues a drop descriptor with no page
lose a fragment on the line    the number is used and no descriptor is ever sent
take a descriptor              the top takes the oldest descriptor of a channel and applies the sequence rule
age a context ...              the sweeper ages a context, at any time
============================== ==================================================================

The sender numbers its fragments consecutively and sets the last bit at any fragment, so an SDU has one or more fragments.
Channels keep their own order, and the top takes descriptors from the channels in any order, which gives any delay between channels.
A released fragment is read and its page freed in the same step, and the egress checks it there.
A descriptor that a state does not expect (a number whose slot is full, a read or discard of a free page) stops the check with an error.

The model checks:

* ownership: every held page is referenced by exactly one descriptor in a channel or a window slot, a free page by none, no page is freed twice, and every page is free at quiescence;
* data: a delivered fragment's page holds the bytes of the released context and number;
* SDU: a packet that ends with ``tuser[0]`` low holds exactly one whole SDU, in order;
* order: each context delivers its numbers in sequence order;
* window: a parked fragment sits in the slot of its number, 1 to WINDOW ahead of E, and E is never parked;
* deadlock: from every reachable state the model can drain to quiescence (no descriptor in a channel and no parked fragment), as a rumur liveness property.

Sequence numbers and the window are scaled, so that every range of the sequence rule keeps at least one value:

================================ ================== ===============
item                             model              design
================================ ================== ===============
contexts                         1                  256
channels                         2                  4
pages in each buffer             2                  64
descriptors queued per channel   1                  8
sequence numbers                 8                  4096
window slots                     2                  4
release, park, slide, late (d)   0, 1-2, 3, 4-7     0, 1-4, 5-2047, 2048-4095
================================ ================== ===============

The sender never sends a number that is HALF or more ahead of E, or of its own oldest fragment still in a channel.
This stands for the design's limit that a fragment is never delayed by 2048 numbers or more.

Pipeline model
--------------

``model/context_pipeline.m`` contains the context table, four pipeline stages, the write stage, the write history and a sequential copy of the table.
A read-to-modify distance of 3 cycles is chosen (``READ_TO_MODIFY``):

======== ===========================================================================
stage    work
======== ===========================================================================
0        read request: the context addresses port A, which samples it at the end of the cycle
1        SRAM read: the macro drives the entry
2        the entry is held in the capture register next to the macro
3        modify: the entry is taken from the newest forward or from the capture register, and the sequence rule is applied
write    the result drives port B, which writes it at the end of the cycle
======== ===========================================================================

The table is a two-port memory, read on port A and written on port B.
When port A reads the address that port B writes on the same edge, the model marks the read data as unusable (the kit's model returns the old entry).

At the modify stage the entry comes from the write stage if it holds the same context, or else from the newest of the last three writes (``FORWARD_WRITES``) with the same context, or else from the capture register.
An update two to four cycles ahead has been written after the follower's read was issued, and the one four cycles ahead is written on the edge of that read.
No other stage forwards and the pipeline never stalls.

Each cycle takes an idle cycle, a descriptor or, in an idle cycle, a sweeper operation for any context.
The sequence number of a descriptor is chosen when the descriptor reaches the modify stage, since no earlier stage looks at it.
At the modify stage the model checks that the entry it uses equals the sequential copy, applies the rule to both, and checks that the results are equal.

The pipeline model has two contexts, 8 sequence numbers and a window of 2 slots.
The entry holds the synchronized bit, E and the occupancy of the slots.
Entries that the pipeline can no longer use are undefined: a history entry with a newer write of the same context, and captured data that a forward will replace.
After every cycle the numbers of each context are rotated by a multiple of the window size so that its sequential E is 0 or 1, because the rule and the forwarding depend only on differences and slot positions.

Results
-------

These are the runs of ``make -C model model`` with two threads:

================== ============ ============== ======== ===============
model              states       rules fired    time     result
================== ============ ============== ======== ===============
bonding_messages   2,181,912    8,160,560      141 s    no error found
context_pipeline   856,215      16,268,013     119 s    no error found
================== ============ ============== ======== ===============

The whole target took 5 minutes 3 seconds, compilation included.
Every cover point was reached, and rumur fails the run if one is not.
In the messages model these are a whole SDU with ``tuser[0]`` low, a broken SDU with ``tuser[0]`` high, E wrapping, a late fragment, a slide that releases parked numbers from S - WINDOW, and an ageing that meets E + WINDOW in the slot of E.
In the pipeline model they are a forward from the write stage and from each of the three writes in the history, the oldest of them on the edge of the read.

The six faulty settings of ``make -C model faults`` each stop within 5 seconds with the error listed under the counterexamples.

Larger sizes were tried first and did not finish in time:

.. list-table::
   :header-rows: 1

   * - size
     - reached
   * - messages, 1 context, 2 descriptors per channel, 16 numbers, 4 slots
     - 14.6 million states in 514 s, then stopped by an error in the sender of that version
   * - messages, 1 context, 1 descriptor per channel, 16 numbers, 4 slots
     - not finished after 900 s
   * - messages, 2 contexts, 1 page per buffer, 8 numbers, 2 slots
     - 13.5 million states after 276 s, over 4 million still queued
   * - pipeline, SDU state and slot last bits in the entry, no rotation
     - 13.2 million states after 234 s, 11.9 million still queued
   * - pipeline, as checked but without the rotation
     - 7.2 million states after 274 s, over 2 million still queued

Rules for the specification
---------------------------

Writing the models needed the decisions below.
Each one is a rule that the specification must state.

#. A slide (d = 5 to 2047) passes the numbers E to S - 5: each full slot is released and each gap marks the SDU lost.
   E is then S - 4, and every consecutive full number from S - 4 onward is released before S is placed.
   S is then released if it has become E, with the full numbers after it, and parked otherwise.
   E is always left on the first missing number, and a slot that still holds a number is never written.
#. E itself is never parked. A full slot E mod 4 holds E + 4, so passing E (at the start of a slide or of an ageing) marks a gap and leaves that slot alone.
#. The SDU state is set to lost by a gap, by a released drop descriptor without the last bit and by synchronization.
   It is cleared when a fragment or a drop descriptor with the last bit is released, and a fragment's last beat carries the state from before the clear in ``tuser[0]``.
#. A drop descriptor is a lost number. When it has the last bit it ends the SDU, and an open packet ends at once with an end-lost, which has ``tuser[0]`` set. Without the last bit it leaves the packet open.
   This is the rule of the interface specification, section Bonding window, under Releasing a number, and the RTL follows it. The messages model checks a variant instead, in which a drop descriptor's last bit is not used, so the packet stays open until the next released fragment with the last bit and the lost state is cleared only by such a fragment.
#. A context that synchronizes takes S as E and sets the SDU state to lost, so an SDU joined in the middle and a packet left open before the loss of synchronization both end with ``tuser[0]`` set. The first SDU after a table clear, a remap or an ageing is therefore always marked.
#. A late fragment (d = 2048 to 4095) is discarded with its pages and changes nothing else. Its number was already counted as lost when E passed it.
#. A fragment whose slot is already full is a duplicate and is discarded like a late one.
#. A context that ages out passes E as a gap, releases its parked fragments in order, and becomes unsynchronized at once. This is the rule of the interface specification, section Bonding window, under Ageing, and the RTL follows it. The messages model checked a two-step variant instead, in which the context stays synchronized with E one past the last parked number and becomes unsynchronized only when it ages again with nothing parked (see below).
#. The ageing time must exceed the largest delay of a fragment between channels. A fragment that arrives after its context became unsynchronized is taken as E and leaves after numbers that follow it.
#. Every page is freed exactly once, by the read of a released fragment or by the discard of a late or duplicate one. A drop descriptor frees nothing.
#. The context pipeline has a read-to-modify distance of 3 cycles and no stall. The modify stage forwards from the write stage and from the last three writes, newest first, and never uses port A data for an address that port B wrote on the edge of the read.
#. Sweeper operations take the same pipeline as descriptors and are forwarded in the same way.
#. The context entry keeps the last bit of each parked fragment beside its occupancy bit, so that the modify stage can compute the SDU state without reading the window store.
#. The window store is read for releases and written for parking only from the write stage, in descriptor order, so it needs no forwarding.

One-step and two-step ageing
----------------------------

The two ageing rules differ only for a straggler, a fragment whose number lies before a released parked number and that arrives after its context has aged out.
Under two-step ageing the context is still synchronized, so the straggler falls in the late range and is discarded.
Under one-step ageing the context is unsynchronized, so the straggler is taken as the new E and leaves after numbers that follow it.

Rule 9 keeps the straggler from arising.
A context ages out at least AGE_LIMIT after its last descriptor, and AGE_LIMIT exceeds the largest delay of a fragment between channels.
Every fragment sent before the parked ones has therefore arrived or been lost on the line by the time the context ages, and the next fragment to arrive follows the released numbers.
With the limit met, one-step ageing delivers nothing out of order, and the design takes it because it is the simpler rule.

The rules still differ when traffic for the context resumes.
The unsynchronized context takes the first fragment to arrive as E and marks its SDU lost (rule 5), as after a table clear.
If a later number of the resumed traffic arrives first, the earlier one is then late and discarded, where a two-step context would have parked the later one and waited.

The messages model was checked with two-step ageing only, so one-step ageing has not been model-checked.
In the model, rule 9 is a guard: a context with parked fragments can age at any time, but a context with nothing parked becomes unsynchronized only while none of its fragments is in a channel (``AGE_WAITS_FOR_SKEW``).
A one-step model would need the same guard on the ageing of a context with parked fragments.
Under one-step ageing the trace of ``bonding_ageing_straggler.txt`` breaks rule 9, because 10 arrives after more than the ageing time.
The case gives both outcomes: under two-step ageing 10 is discarded as late and 12 released at once, and under one-step ageing 10 is taken as E behind the released 11.
The testbench checks the one-step outcome, with a second ageing at the end of the trace that releases 12 behind 10.

Counterexamples and test cases
------------------------------

Each switch below is set to the faulty value only to show its counterexample, and the checked models keep the correct value.
The traces are the shortest ones, found by the breadth-first search.
Each test case under ``tests/cases`` lists the descriptors in the design's numbering, one a line as ``channel context seq last drop``, with the expected result in its header.
A line ``wait N`` stands for N idle cycles and a line ``age C`` for a wait longer than the ageing time with no descriptor for context C.
The lines that begin with ``expect`` give the result that the testbench checks (see Replay in the testbench below).

.. list-table::
   :header-rows: 1

   * - setting
     - check that fails
     - shortest trace (model numbering)
     - test case
   * - ``SLIDE_CATCH_UP`` false
     - window slot already holds a number
     - 0 synchronizes, 1 is delayed, 2 is parked, 3 is lost, and 4 slides E to 2, which is still parked, then meets 2's slot
     - ``bonding_slide_catch_up.txt``
   * - ``SYNC_MARKS_LOST`` false
     - SDU delivered with tuser 0 but not whole
     - 0 is delayed, and 1 with the last bit synchronizes the context and leaves with ``tuser[0]`` low
     - ``bonding_sync_mid_sdu.txt``
   * - ``AGE_WAITS_FOR_SKEW`` false
     - fragment delivered out of order
     - 0 is delayed, 1 synchronizes and leaves, ageing unsynchronizes the context, and 0 is taken as E
     - ``bonding_ageing_straggler.txt`` (the bench checks the one-step outcome)
   * - ``FORWARD_WRITES`` 0
     - entry differs from the sequential rule
     - A1 and A2 of one context two to four cycles apart
     - ``pipeline_forward_distance2.txt``
   * - ``FORWARD_WRITES`` 1
     - entry differs from the sequential rule
     - A1, B, C and A2 on consecutive cycles, or A1 and A2 four cycles apart
     - ``pipeline_forward_distance3.txt``
   * - ``FORWARD_WRITES`` 2
     - port A data used for an address written on the same edge
     - A1 and A2 four cycles apart
     - ``pipeline_same_edge.txt``

With ``FORWARD_WRITES`` at 0 the pipeline has only the forward from the write stage.
A2 then reads the table two cycles after A1, before A1's write, and modifies after it, so it works on the unsynchronized entry that A1 has already replaced.
At 1 the same happens three cycles apart, and at 2 four cycles apart, where A2's read meets A1's write on one edge.
The search runs on two threads, so a repeated run can give another trace of the same length, with idle cycles where this table has other contexts.
In the test cases the cycles between A1 and A2 hold descriptors of other contexts (B, C and D), which change nothing for context 5.

An earlier version of the messages model passed E by looking at the slot E mod WINDOW, which already held E + WINDOW.
The window invariant failed, and rule 2 above came from it.
``bonding_slot_alias.txt`` covers that case, and ``bonding_wrap.txt`` and ``bonding_drop_descriptor.txt`` cover the wrap from 4095 to 0 and a drop descriptor inside an SDU.

Replay in the testbench
-----------------------

The ``bonding`` run of the testbench replays every case at its end, and ``test=cases`` runs the replays alone.
Each case starts with a core reset, so that its contexts are unsynchronized after the table clear, and the testbench then maps them on every channel.
A descriptor is a frame of the context on its channel, a drop descriptor is a frame of 4,100 bytes, and ``age C`` sets AGE_LIMIT to 1 until AGED_CONTEXTS has counted the ageing.
In a ``bonding_`` case every frame has ended before the next one starts, so the descriptors reach the top one at a time in their order.
In a ``pipeline_`` case the descriptors between two ``wait`` lines reach the top in consecutive cycles, and the case is replayed twice more: with its last descriptor one cycle late, which lets a sweeper visit in before it, and in the cycle of the group's first descriptor, where the arbiter takes it first.
The last replay is left out of ``pipeline_same_edge.txt``, whose first and last descriptors share channel 0.

The expected results are written as below, and the testbench compares them with the packets that leave the egress and with the top counters.
Its reference model checks the same run as in every test, including the counters and free pages of every channel.

====================================== =====================================================================
line                                   meaning
====================================== =====================================================================
``expect packet C N1 N2 ... tuser B``  the next packet of context C holds the numbers N1, N2 and so on, in order, and ends with ``tuser[0]`` = B
``expect lost N``                      LOST_SDUS reads N at the end of the case
``expect late N``                      LATE_FRAGMENTS reads N
``expect aged N``                      AGED_CONTEXTS reads N
====================================== =====================================================================

A context of the case that sends a packet no ``expect packet`` line lists fails the case, and so does a case without any ``expect packet`` line.
The design's table read meets the write of an update three operations ahead (see the interface specification, section Bonding window, under Pipeline and forwarding), where the pipeline model has four.
On the RTL as it stands, the second descriptor of the context therefore takes its entry from C2 in ``pipeline_forward_distance2.txt``, from C3 on the same edge in ``pipeline_forward_distance3.txt`` and in the late replay of the two-cycle case, from C1 in the replays with the last descriptor first, and from the table in the replays of ``pipeline_same_edge.txt``.
The testbench cannot see these paths at its ports, so a change in the time that a descriptor takes from a partition to the pipeline can move them.

What the models leave out
-------------------------

The messages model has one context, so it does not check two contexts that share pages and channels.
It queues one descriptor per channel, holds each fragment in one page, and releases, reads and frees a fragment in one step, so the reorder engine, its runs and read commands, the packers and their null bytes, the descriptor and read credits, and egress back-pressure are not modelled.
Core reset, the table clear and a remap are not modelled, apart from the unsynchronized start.

The pipeline model leaves the SDU state and the last bits out of the entry, and drop descriptors out of the inputs, to stay under five minutes. They take the same path through the pipeline as E and the occupancy, and the messages model checks the rule for them.
It does not model the window store, its port conflicts or its contents. A slide that releases a parked fragment and parks S in the same single-port half needs a read and a write of that half, which the pipeline must make room for.
It does not model the descriptor intake, the time stamps (a sweeper operation can come in any idle cycle) or the released descriptors, which follow from the entries that are compared.

Neither model covers throughput.
Note that the reorder engine's throughput, which decides whether four contexts on four channels at line rate are carried whole, is left to the bench.
