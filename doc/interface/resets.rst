Each reset clears the logic of its own clock domain, in the top and in the partitions.
``core_rst_n`` covers everything on ``core_clk``: the four partitions, the bonding window, the reorder engine and merger, the ingress, the configuration master and the top registers.
``apb_rst_n`` covers the APB slave only.
In ``test_mode`` both synchronizers are bypassed, so the reset ports act directly.

Reset lengths
~~~~~~~~~~~~~

Both resets are asserted asynchronously, so the logic behind them is held from the first instant without a clock.
The minimum lengths below cover the release synchronizers and the handshake between the clocks.

=============== ========================== ========================= ==============================================
reset           minimum length             clocks that must run      covers
=============== ========================== ========================= ==============================================
``core_rst_n``  4 ``core_clk`` cycles      none while asserted,      release synchronizer (2 cycles) with margin
                (35 ns, 2 ``apb_clk``      ``core_clk`` to release
                cycles)
``apb_rst_n``   2 ``apb_clk`` cycles       ``core_clk`` and          request seen low by the configuration master
                (40 ns, 5 ``core_clk``     ``apb_clk``               (3 ``core_clk`` cycles) and the release
                cycles)                                              synchronizer
=============== ========================== ========================= ==============================================

The APB slave needs no minimum length of ``core_rst_n`` to see a core reset, because the core domain reports itself as not ready from the assertion until the context table clear has ended, at least 258 cycles of ``core_clk`` after the release.
The memory clears run after the release and need no reset length.

After the release
~~~~~~~~~~~~~~~~~

The release passes the top's synchronizer on the second rising edge of the clock after the reset input rises.
The timings below count rising edges of ``core_clk`` from that edge (edge 0).

=========================== ==================================================================
edges after the release     core domain
=========================== ==================================================================
0                           logic runs, ``ingress_tready`` is high from edge 1, so the first beat is taken at edge 2
0 to 256                    the context table is cleared, one entry a cycle, and STATUS.clear_busy is set
0 to 512                    each partition clears its port-ID map and ignores its downstream stream
after 512                   the first frame taken on each channel starts at its next ``ds_sof``
=========================== ==================================================================

APB accesses after a core reset see the following:

* Until the context table clear has ended and the APB slave has seen it (at most 270 cycles of ``core_clk`` after the release, plus 3 cycles of ``apb_clk``), every access ends with ``PSLVERR`` and no wait state.
* After that, top registers are served, but a channel register access ends with ``PSLVERR`` until the partition's port-ID map clear has ended, at most 530 cycles of ``core_clk`` after the release.
* An access whose setup phase begins 600 cycles of ``core_clk`` (5.3 us, 261 cycles of ``apb_clk``) or more after the release is served normally.

Every top register and every counter returns to its reset value, and the port-ID maps are empty, so software must write the maps and AGE_LIMIT again after each core reset.

After an APB reset the slave waits 5 cycles of ``apb_clk`` for its synchronizers, and then until the configuration master has finished any access that was in flight, before it serves an access.
An access in the first cycle after the release therefore sees up to 5 extra wait states, or the rest of one channel access if that is longer.
The core domain and every register keep their state through an APB reset.

Ports while in reset
~~~~~~~~~~~~~~~~~~~~

No port accepts or completes a transfer while the logic behind it is in reset.

================================ ======================================================================
port                             while its domain is in reset
================================ ======================================================================
``egress_``                      ``egress_tvalid`` low
``ingress_``                     ``ingress_tready`` and ``ingress_credit_valid`` low
``chN_ds_``, ``chN_bwmap_``      ignored by the partition
``chN_us_``                      ``chN_us_valid`` and ``chN_us_last`` low
``apb_`` (``apb_rst_n``)         ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` low, ``apb_prdata`` 0
``apb_`` (``core_rst_n``)        a new access ends at once with ``PSLVERR``, ``apb_irq`` falls within 4 ``apb_clk`` cycles
================================ ======================================================================

A core reset alone loses every packet, fragment and descriptor in the core domain.
Egress packets that were open never get their last beat, ingress beats held in the top are lost, and the partitions' buffers, queues and credits restart empty (see the channel sections).
An APB access already in flight when the core reset is asserted ends within 4 ``apb_clk`` cycles, as described for the APB slave.

An APB reset alone loses only the access in flight, whose response never reaches the APB master.
If the access had already reached ``core_clk``, it still completes at its register.
