Top registers
~~~~~~~~~~~~~

The top's registers sit at byte addresses 0x0000 to 0x0FFF.
An address in that range that is not listed below holds no register, and an access to it ends with ``PSLVERR``.
A write to a read-only register is ignored and ends without error.

=========== ================ ====== ============ ===================================================
address     name             access reset        contents
=========== ================ ====== ============ ===================================================
0x0000      ID               RO     0x504F4E01   identification
0x0004      STATUS           RO     0x00000000   state of the core domain, below
0x0008      AGE_LIMIT        RW     0x00000400   ageing limit of the bonding window, bits 15:0
0x000C      IRQ_STATUS       RW1C   0x00000000   interrupt causes, below
0x0010      IRQ_ENABLE       RW     0x00000000   interrupt enables, same bits as IRQ_STATUS
0x0014      LOST_SDUS        RW     0x00000000   slides and released drop descriptors (``event_lost``)
0x0018      LATE_FRAGMENTS   RW     0x00000000   late and duplicate descriptors, drop descriptors included (``event_late``)
0x001C      AGED_CONTEXTS    RW     0x00000000   contexts aged out
0x0020      EGRESS_SDUS      RW     0x00000000   packets sent on the egress (beats with ``egress_tlast``)
0x0024      INGRESS_DROPS    RW     0x00000000   ingress beats dropped at the ingress
=========== ================ ====== ============ ===================================================

Bits that a register does not define read as 0 and are ignored on a write.
AGE_LIMIT is the bonding window's ageing time in ticks of 1,024 cycles of ``core_clk``, and 0 turns ageing off (see the bonding window).
The reset value of 1,024 ticks is about 9.1 ms.
A write takes effect at the bonding window in the cycle after it completes at the register.

STATUS
^^^^^^

======= ============ =================================================================
bits    field        meaning
======= ============ =================================================================
0       clear_busy   the context table clear after a core reset is running
7:4     urgent       write-urgent flag of channel 3 to 0, as the reorder engine sees it
======= ============ =================================================================

An access during the clear ends with ``PSLVERR``, so ``clear_busy`` reads as 1 only in a race at the end of the clear.

Interrupts
^^^^^^^^^^

IRQ_STATUS and IRQ_ENABLE have the bits below.
A bit of IRQ_STATUS is set by each event of its kind and cleared by writing 1 to it.
When an event and a write of 1 meet in one cycle, the event wins and the bit stays set.

======= ============ =================================================================
bit     name         set by
======= ============ =================================================================
0       lost         an ``event_lost`` pulse (counted in LOST_SDUS)
1       late         an ``event_late`` pulse (counted in LATE_FRAGMENTS)
2       aged         a context aged out (counted in AGED_CONTEXTS)
3       ingress_drop an ingress beat dropped (counted in INGRESS_DROPS)
======= ============ =================================================================

Counters
^^^^^^^^

Each counter at 0x0014 to 0x0024 is 32 bits wide, counts at most one event a cycle and wraps at 2^32.
A write of any value clears it, and an event in the cycle of the write is then not counted.
A read returns the count at the cycle of the read to within one cycle of events.
LOST_SDUS counts the bonding window's ``event_lost`` pulses, one for every slide and one for every drop descriptor released, also at synchronization, in a slide or by ageing.
An ageing adds none of its own.
