APB slave
~~~~~~~~~

Every register sits on ``core_clk``, in the top or in a partition.
The APB slave on ``apb_clk`` passes each access to a configuration master on ``core_clk`` through a request and acknowledge handshake, and the master reaches the top's registers directly and a channel's registers over that partition's byte-serial configuration bus.
The slave serves one access at a time.
An access is complete at its register before ``apb_pready`` rises, so a write is seen by every later access.

Transfers
^^^^^^^^^

The slave follows the APB4 protocol.
``apb_paddr[1:0]`` and ``apb_pstrb`` on a read are ignored, and there is no ``pprot``.
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers, and ``apb_pready`` is high for exactly one cycle at the end of each access phase.
``apb_prdata`` is 0 on a write and on an access that ends with ``apb_pslverr``.

An access that ends with an error at the slave itself has no wait state, unless it begins within 4 cycles of ``apb_clk`` after the previous access's ``apb_pready``, which adds at most 4 wait states.
An access that reaches ``core_clk`` takes 3 to 4 cycles of ``apb_clk`` for each crossing and a few cycles of ``core_clk`` for the register.
A top register access therefore ends 5 to 8 cycles of ``apb_clk`` after its setup phase.
A channel register access adds the configuration bus: 6 request bytes, the partition's own time and 5 response bytes, each byte one cycle of ``core_clk``, plus 2 cycles of registers, so it ends 13 to 15 cycles of ``apb_clk`` after its setup phase (12 to 15 when the partition refuses it during its memory clear), and a port-ID map access up to 16 while lookups take the map.

Errors
^^^^^^

An access ends with ``apb_pslverr`` in the cases below, and a write that ends with an error changes no register.

======================================================= ========== ==================
case                                                    detected   wait states
======================================================= ========== ==================
write with ``apb_pstrb`` not 0xF                        slave      0
address 0x5000 to 0xFFFF                                slave      0
core domain in reset, or its memories being cleared     slave      0
core domain clearing, seen only by the master           master     as a top access
top offset that holds no register                       master     as a top access
channel access answered with ``error`` by the partition master     as a channel access
``core_rst_n`` asserted while the access is in flight   slave      1 to 4
======================================================= ========== ==================

The slave learns the core domain's state through a synchronizer.
The core domain counts as in reset from the assertion of ``core_rst_n`` until the context table clear has ended, and the slave sees this 2 to 3 cycles of ``apb_clk`` late, so an access at the boundary is answered by the master.
The partition answers with ``error`` during its own port-ID map clear, which ends later than the context table clear (see Clocks and resets).

Interrupt
^^^^^^^^^

``apb_irq`` is a level interrupt on ``apb_clk``.
It is high while any bit of IRQ_STATUS is set together with the same bit of IRQ_ENABLE (see the top registers).
It follows the registers 3 to 4 cycles of ``apb_clk`` late, so after a write of ones to IRQ_STATUS it can stay high for up to 4 cycles after that write's ``apb_pready``.

Resets
^^^^^^

While ``apb_rst_n`` is asserted, ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are low and ``apb_prdata`` is 0, so no transfer completes.
An access in flight when ``apb_rst_n`` is asserted is lost to the APB master.
If it had already reached ``core_clk`` it still completes there, so a write can take effect.
After the release, the slave waits until the configuration master has finished that access before it takes the next one, which then sees extra wait states, at most the length of one channel access.

An access in flight when ``core_rst_n`` is asserted ends at most 4 cycles of ``apb_clk`` after the assertion. It ends with ``apb_pslverr`` unless its register had already answered, in which case it ends normally with the register's answer.
A write in an access that ends with the error may or may not have reached its register before the reset.
Until the core domain has left reset and cleared its memories, every access ends with ``apb_pslverr`` without a wait state, and the APB side never waits on the core clock.
