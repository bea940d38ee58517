Channel tracker interface
=========================

This page gives what is seen at the ports and in the registers, fully enough
to verify the block from. The function behind it is in :doc:`specification`.
It covers releases 1.0 to 1.3, whose ports are the same. Release 1.1 adds
one register, ``NOISE_Q_B`` at 0x00E, with the process noise of point B;
releases 1.2 and 1.3 have release 1.1's registers. Release 1.3 clocks each
SRAM only in the cycles in which it is enabled, and in every cycle of scan
shift (:doc:`specification`, "Release 1.3: SRAM clock gates"); nothing at
the ports shows it, in either mode.

Ports
-----

=====================  =====  ======  ========  ===================================================
Port                   Dir    Width   Clock     Meaning
=====================  =====  ======  ========  ===================================================
``clk_core``           in     1                 core clock, 983.04 MHz
``clk_cfg``            in     1                 register-port clock, 200 MHz, asynchronous
``rst_core_n``         in     1       async     core reset, active low
``rst_cfg_n``          in     1       async     register-port reset, active low
``pilot_valid``        in     1       core      a beat is offered
``pilot_ready``        out    1       core      the beat is accepted in this cycle
``pilot_data``         in     128     core      antenna ``a`` at bits ``32a+31:32a``, real part low
``pilot_slot``         in     5       core      slot in the frame, 0 to 19
``pilot_symbol``       in     4       core      symbol in the slot, 0 to 13
``pilot_subcarrier``   in     12      core      subcarrier on the carrier, 0 to 3275
``pilot_last``         in     1       core      last beat of the symbol
``pass_in_valid``      in     1       core      pass-through beat in
``pass_in_data``       in     288     core      pass-through data in
``pass_out_valid``     out    1       core      ``pass_in_valid`` two cycles later
``pass_out_data``      out    288     core      ``pass_in_data`` two cycles later
``est_valid``          out    1       core      an estimate is offered
``est_ready``          in     1       core      the equalizer takes it in this cycle
``est_data``           out    64      core      g1 in bits 31:0, g2 in bits 63:32, real parts low
``est_antenna``        out    2       core      antenna of the context
``est_layer``          out    1       core      layer of the context
``est_bundle``         out    7       core      bundle within the allocation, 0 to 68
``est_slot``           out    5       core      slot tag of the DMRS symbol
``est_symbol``         out    4       core      symbol tag of the DMRS symbol
``cfg_req``            in     1       cfg       request, held until ``cfg_ack``
``cfg_write``          in     1       cfg       1 for a write
``cfg_addr``           in     10      cfg       word address
``cfg_wdata``          in     32      cfg       write data
``cfg_ack``            out    1       cfg       one-cycle acknowledge
``cfg_rdata``          out    32      cfg       read data, valid with ``cfg_ack``
``scan_en``            in     1       both      scan shift enable
``scan_in``            in     8       both      scan chain inputs (chain 7 on ``clk_cfg``)
``scan_out``           out    8       both      scan chain outputs
=====================  =====  ======  ========  ===================================================

Every input of the core and register ports goes to a register next to its pin,
and every output comes from one, with combinational logic only between
``est_ready``, ``est_valid`` and the egress register's load. In release 1.6
``pilot_ready``, ``est_valid`` and ``cfg_ack`` each pass one gate with their
domain's synchronized reset register (section "Outcomes where requests
meet").

Streams
-------

Both streams use valid/ready. A transfer happens in a cycle in which valid and
ready are both high at the rising edge of ``clk_core``. A source holds its
beat stable until it is taken. ``pilot_ready`` may be low for any number of
cycles, and is low while the core is in reset, disabled, sweeping, at a slot
boundary with a commit pending, at a DMRS symbol's first beat until the
rotation factors are ready and the previous DMRS symbol is finished, while a
Gold generator runs forward to the beat's subcarrier, and while the reorder
buffer has no room. ``est_valid`` does not depend on ``est_ready``. The skid buffer at the
pilot pins takes up to two beats ahead of processing, so ``pilot_ready`` falls
up to two beats after the condition that holds the stream, and the conditions
above apply to the beat at the head of that buffer.

Estimates leave in context order within each DMRS symbol (bundle, then
antenna, then layer), one for every context of the allocation, and DMRS
symbols leave in the order in which they arrived.

The pass-through bus has no handshake. ``pass_out_valid`` equals
``pass_in_valid`` of two cycles before in every cycle, and while it is high
``pass_out_data`` equals ``pass_in_data`` of two cycles before. Data with
``pass_in_valid`` low is not carried. Neither the core's reset nor its
configuration affects the bus.

Register port
-------------

A request starts when ``cfg_req`` rises and holds ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` until the block answers with ``cfg_ack`` high
for one ``clk_cfg`` cycle, with ``cfg_rdata`` valid in that cycle for a read.
The master lowers ``cfg_req`` in the cycle after ``cfg_ack`` and keeps it low
for at least one cycle before the next request. A request is answered within
32 ``clk_cfg`` cycles, also while the core is in reset. Writes to read-only or
unused addresses are ignored, and reads of unused addresses return zero. Bits
outside a register's fields read 0, and writes to them are ignored.

=======  ====================  ====  =============  ==================================================
Address  Name                  Type  Reset          Fields
=======  ====================  ====  =============  ==================================================
0x000    ``ID``                RO    0x4354_0001    block identifier; 0x4354_0002 in release 1.5
0x001    ``CONTROL``           RW    0              bit 0 ``enable``
0x002    ``COMMIT``            RW    0              bit 0: write 1 to commit; reads 1 while pending
0x003    ``STATUS``            RO    see below      bit 0 ``core_reset``, bit 1 ``core_was_reset`` (clears on read; write-1-to-clear in release 1.5), bit 2 ``enabled``, bit 3 ``sweeping``, bit 4 ``busy`` (release 1.5)
0x004    ``ALLOCATION``        RW    0x0111_0000    bits 8:0 first PRB, bits 24:16 size
0x005    ``NOISE_R``           RW    0x0100         bits 15:0 ``r``, Q1.14; the core uses at least 1
0x006    ``NOISE_Q``           RW    0x0010         bits 15:0 ``q``, Q1.14, of both points unless ``separate`` is set
0x007    ``P_INIT``            RW    0x4000         bits 15:0 initial P11 and P22, Q1.14
0x008    ``DMRS_SYMBOLS``      RW    0x0804         bits 13:0, one bit per DMRS symbol
0x009    ``TRS_SYMBOLS``       RW    0x84           bits 3:0 first, bits 7:4 second TRS symbol
0x00A    ``DMRS_ID``           RW    0              bits 15:0 ``N_ID``
0x00B    ``TRS_ID_A``          RW    0              bits 9:0 point A's ``n_ID``
0x00C    ``TRS_ID_B``          RW    1              bits 9:0 point B's ``n_ID``
0x00E    ``NOISE_Q_B``         RW    0              bits 15:0 point B's ``q``, Q1.14; bit 16 ``separate`` (release 1.1)
0x010    ``DOPPLER_STEP``      RO    0              bits 15:0 ``step_A``, bits 31:16 ``step_B`` (core); ``step_A`` is updated before ``step_B``, so a read between the two returns the new ``step_A`` with the old ``step_B``
0x011    ``SYMBOL_COUNT``      RO    0              bits 15:0 DMRS symbols finished (core, wraps)
0x012    ``ESTIMATE_COUNT``    RO    0              bits 31:0 estimates transferred, with ``est_valid`` and ``est_ready`` high (core, wraps)
=======  ====================  ====  =============  ==================================================

Release 1.0 has no register at 0x00E, and the address is unused there like
0x00D, which is unused in both releases. In release 1.1, point B takes bits
15:0 of ``NOISE_Q_B`` as its ``q`` while ``separate`` is 1, and ``NOISE_Q``
as in release 1.0 while it is 0.

Registers 0x004 to 0x00C, ``CONTROL`` and, in release 1.1, ``NOISE_Q_B``
form the shadow configuration. The core uses the committed copy, never the
shadow. A configuration reset returns the shadow to its reset values, and a
core reset does the same to the committed copy, so after a core reset point B
takes ``NOISE_Q`` until the next commit. The core values (0x010 to
0x012, ``STATUS.enabled``, ``STATUS.sweeping`` and, in release 1.5,
``STATUS.busy``) are sampled in the core when the read reaches it, and read
as zero while the core is in reset.

In release 1.5 ``STATUS`` is no longer cleared by a read: a write with bit 1
high clears ``core_was_reset`` and is ignored otherwise, and has no effect
while the synchronized core reset is high or in the cycle in which the core's
reset notice arrives. A driver clears the flag only once
``STATUS.core_reset`` reads 0. ``STATUS.busy`` reads 1 from the ``clk_core``
cycle after a beat is accepted until the last estimate of its DMRS symbol is
transferred, with no gap; its exact terms and what it does not cover are in
:doc:`specification`, section "Release 1.5: status register changes". ``ID``
reads 0x4354_0002 in release 1.5 and 0x4354_0001 in releases 1.0 to 1.4.

Outcomes where requests meet
----------------------------

=====================================================  ================================================================
Requests that meet                                     Outcome
=====================================================  ================================================================
Write-back and predictor read on one state bank        The read goes first and never waits. The write-back waits in a
                                                       two-word write queue and is never lost. The context order keeps
                                                       a read off any queued write-back of its own address.
Doppler access and any other on one state bank         The Doppler estimator waits in its one-word buffer for a free
                                                       cycle of that bank.
Reorder-buffer read and write on one buffer            The read goes first. The write waits in the write queue, and a
                                                       read of a queued pair is forwarded from the queue.
A read of a pair whose write is still queued           Forwarded: the observation counts as arrived.
Commit and slot boundary                               The commit waits for the boundary, then for the old slot's last
                                                       write-back and Doppler access, and takes effect before the new
                                                       slot's first beat.
Commit while enabled, with no beat offered or held     Releases 1.6 and 1.7: takes effect once the tracker has been idle
and no work in hand                                    for 524,288 ``clk_core`` cycles in a row, at once if it already
                                                       has. Release 1.7 first ends a TRS symbol left open and takes the
                                                       commit once its steps are made, within 300 cycles. Releases 1.0
                                                       to 1.5: waits for a slot boundary, so for the next offered beat.
Commit while disabled                                  Takes effect at once.
Two commits before a boundary                          The second is not taken until the first has been: ``COMMIT``
                                                       reads 1 and a further write of 1 is ignored.
Write of a shadow register, ``NOISE_Q_B`` too, while   Lands in the shadow. A waiting
a commit waits                                         commit carries the value from the time 1 was written to
                                                       ``COMMIT``, so a later value needs a commit after that one
                                                       has been taken.
Register access during a core reset                    Answered by the configuration side; core values read zero.
Register access during a configuration reset           Not answered; ``cfg_req`` must be lowered and raised again.
Configuration reset after a ``NOISE_Q_B`` commit       ``NOISE_Q_B`` reads 0, and the core keeps its committed ``q``
                                                       and ``separate`` until the next commit, which runs no sweep
                                                       unless it changes the allocation.
Core reset during a DMRS symbol                        The symbol's remaining estimates are lost. After the commit
                                                       that enables the tracker again, its first accepted beat starts
                                                       a new symbol, whose earlier pairs count as missing.
Beat, estimate or request as a reset pin falls         Release 1.6: transferred at the first two edges of the pin's
                                                       domain after it falls, and the beat or estimate is lost. From the
                                                       third edge ``pilot_ready``, ``est_valid`` or ``cfg_ack`` is low.
                                                       Releases 1.0 to 1.5 lower them one edge later.
Access in the first cycle after a reset ends           Core: ``pilot_ready`` and ``est_valid`` stay low until enabled.
                                                       Configuration: a request is answered as usual. A write of
                                                       ``NOISE_Q_B`` lands in the shadow. After a core reset the
                                                       core is disabled, so the commit that enables it takes the
                                                       value at once and sweeps.
=====================================================  ================================================================
