Units and their connections
===========================

Each unit is one module in ``rtl/``. The signals between them are listed here
so that every unit can be written and tested on its own. All of them are on
``clk_core`` except the configuration side of ``config_registers``. ``rst`` is
the synchronous, active-high reset that ``reset_sync`` makes for the domain.
Names of configuration inputs start with ``cfg_`` and carry the committed
configuration (see :doc:`interface`).

Wrappers
--------

================  ==========================================================================
Module            Ports
================  ==========================================================================
``sram_256x64``   ``clk``, ``scan_en``, ``enable``, ``write``, ``address[7:0]``,
                  ``write_data[63:0]``, ``read_data[63:0]``
``sram_256x128``  the same with 128-bit data
``clock_gate``    ``clk``, ``enable``, ``test_enable``, ``gated_clk``
``sync_2ff``      ``clk``, ``rst``, ``d``, ``q`` (parameter ``RESET_VALUE``)
``reset_sync``    ``clk``, ``rst_n`` (the raw port), ``rst`` (synchronous, active high)
================  ==========================================================================

An SRAM wrapper drives the macro's enable with ``enable & ~scan_en``. A read
presented in cycle ``t`` (``enable`` high, ``write`` low) gives
``read_data`` from cycle ``t + 2`` on: the macro's output is registered in the
wrapper in the cycle after the read and held there until the next read.
Writes and idle cycles leave ``read_data`` unchanged. The clock gate
instantiates the kit's integrated clock-gating cell, with ``test_enable`` on
its scan enable. ``reset_sync`` and ``sync_2ff`` are two flip-flops each.

Update lane
-----------

``update_lane`` (parameter ``LANE``, the lane number) holds a ring of 12
register stages. All of them advance together in a cycle in which
``advance`` is high, and hold otherwise.

================  =====  ===========  =================================================================
Port              Dir    Width        Meaning
================  =====  ===========  =================================================================
``advance``       in     1            the ring moves on at this edge
``in_valid``      in     1            a slot enters stage 1 at this edge
``in_load``       in     1            stage 1 takes ``in_state``, else the state returning from stage 12
``in_update``     in     1            the observation is present (else an empty slot)
``in_obs``        in     32           the observation ``y``, Q2.13, real part low
``in_state``      in     128          predicted state, layout as in :doc:`specification`
``in_context``    in     10           tag carried with the slot
``in_last``       in     1            the slot is the context's twelfth
``noise_r``       in     16           ``r``, at least 1
``out_valid``     out    1            a slot leaves stage 12
``out_last``      out    1            ``in_last`` of that slot
``out_context``   out    10           ``in_context`` of that slot
``out_state``     out    128          the updated state, rounded and saturated
================  =====  ===========  =================================================================

A slot that enters at an advancing edge is on ``out_*`` after 12 advancing
edges, which is the cycle in which its state returns to stage 1: with
``in_load`` low that cycle, stage 1 takes ``out_state``, ``out_context`` and
``out_valid`` at the next advancing edge. ``in_valid`` low sends an empty
bubble. ``out_*`` are driven from the stage 12 registers through the final
rounding and saturation.

Predictor
---------

``predictor`` rotates a context read from its bank. It has the same
``advance`` and two register stages, so a context that enters at an advancing
edge is on ``out_*`` after two advancing edges.

================  =====  ======  ==========================================================
Port              Dir    Width   Meaning
================  =====  ======  ==========================================================
``advance``       in     1       the stages move on at this edge
``in_valid``      in     1       a context enters
``in_state``      in     128     the bank word
``in_context``    in     10      its tag
``factor_a``      in     32      ``R_A``: cos in bits 15:0, sin in bits 31:16, Q1.14
``factor_b``      in     32      ``R_B``
``factor_ab``     in     32      ``R_AB``
``noise_q``       in     16      ``q``
``out_valid``     out    1       a predicted context leaves
``out_state``     out    128     the predicted state
``out_context``   out    10      its tag
================  =====  ======  ==========================================================

Pilot ingress
-------------

``pilot_ingress`` owns the pilot port, a two-beat skid buffer at the pins, the
three Gold generators, descrambling, OCC despreading and the TRS REs for the
Doppler estimator. It processes the beat at the head of its skid buffer only
while ``accept_enable`` is high, its generators have reached the beat's
sequence index, and the beat's pair is below ``rob_limit``. In release 1.6
the first beat of a symbol passes the limit, and no beat is processed in a
cycle in which a commit cancels its seeds.

====================  =====  ======  ===========================================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ===========================================================================
``head_valid``        out    1       a beat waits at the head
``head_slot``         out    5       its slot tag
``head_symbol``       out    4       its symbol tag
``head_new_symbol``   out    1       it starts a new symbol (the previous processed beat was of another
                                     symbol, or carried ``pilot_last``, or none was processed since reset)
``head_dmrs``         out    1       its symbol is a DMRS symbol
``accept_enable``     in     1       the head may be processed
``dmrs_first``        out    1       pulse: the first beat of a DMRS symbol was processed
``rob_write``         out    1       pulse: write one pair into the four reorder buffers
``rob_pair``          out    10      the pair index ``q`` in the allocation
``rob_word``          out    256     antenna ``a`` at bits ``64a+63:64a``: layer 0 in bits 31:0, layer 1 above
``rob_settled``       out    10      every pair below this is written or known to be missing, for the
                                     DMRS symbol of ``dmrs_first``; 1023 once that symbol has ended
``rob_limit``         in     10      pairs at or above this index may not be written yet
``trs_*``             out            to the Doppler estimator (internal to the front end)
====================  =====  ======  ===========================================================================

``rob_settled`` keeps 1023 from the end of a DMRS symbol until the first beat
of the next DMRS symbol is processed, so the scheduler starts a symbol's groups
only after ``dmrs_first``.

Doppler estimator
-----------------

``doppler_estimator`` holds the CORDIC (``cordic``) and makes both the steps
and the rotation factors.

====================  =====  ======  ======================================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ======================================================================
``factor_request``    in     1       pulse: make the factors for ``factor_delta`` symbols
``factor_delta``      in     9       ``D`` of :doc:`specification`, 0 to 280
``factor_ready``      out    1       the three factors are held; low from a request until they are made
``factor_a``          out    32      ``R_A``
``factor_b``          out    32      ``R_B``
``factor_ab``         out    32      ``R_AB``
``doppler_step``      out    32      ``step_A`` in bits 15:0, ``step_B`` in bits 31:16
``steps_pending``     out    1       release 1.6: new steps are being made
``summing``           out    1       release 1.6: a TRS symbol's sums are being taken
``busy``              out    1       release 1.6: a bundle, bank access or product is in hand
``dop_req``           out    1       a bank access, the same address in all four banks
``dop_write``         out    1       it is a write
``dop_addr``          out    8       the address (138 to 206)
``dop_wdata``         out    256     bank ``a`` at bits ``64a+63:64a``
``dop_busy``          in     1       the access is not taken in this cycle
``dop_rvalid``        in     1       pulse: the four words of the last read are on ``dop_rdata``
``dop_rdata``         in     256     bank ``a`` at bits ``64a+63:64a``
====================  =====  ======  ======================================================================

Scheduler and banks
-------------------

``context_scheduler`` owns the four reorder buffers (with their write queue
and forwarding), the symbol, slot and commit control (``accept_enable``,
``factor_request``, the sweep), the group and slot counters, the ``advance``
enable of the loop, the bank reads for the predictor, write-back, and the
egress credits. ``state_bank`` holds one 256x128 SRAM with its arbiter,
write queue and the Doppler estimator's one-word buffer, and is instantiated
once per antenna. ``estimate_egress`` is the estimate FIFO and the output
register. ``config_registers`` holds both sides of the register port and the
commit and status handshakes. ``pass_through`` holds the two register stages
of the pass-through bus. Each stage's valid bit is clocked every cycle, and its
288 data bits sit behind a clock gate enabled by the valid bit that the stage
takes in.

In release 1.6 the scheduler's reorder-buffer tags hold pair bits 9:8, and
it also takes ``pilot_valid``, the ingress's held beats (``ingress_busy``),
``est_valid`` and the estimator's three release 1.6 outputs. From these it
keeps the idle count of a pending commit (20 bits, saturating at 2^19), lets
a boundary commit wait for the estimator's work, holds a DMRS head while
steps are pending, and asks for the D = 0 factors when a sweep starts.

In release 1.7 the ingress takes ``idle_end`` from the scheduler (the idle
count complete with a commit pending) as a third way to end an open TRS
symbol, and gives back ``trs_held`` (a TRS symbol open or its end on the way
to the estimator). Both the boundary and the idle commit wait for
``trs_held`` to fall and for the estimator's sums, products and steps, and
the estimator's work no longer clears the idle count. In
``config_registers`` the core's reset notice closes only on an acknowledge
that rose after the core saw it low: ``notice_ack_low`` records that low, and
``notice_open`` holds the status answer back until then. The acknowledge's
synchronizer has no reset, so the core follows the acknowledge through its
own reset. A notice that an older acknowledge lowered is raised again once
the acknowledge falls, which costs a read after back-to-back core resets up
to about six ``clk_cfg`` cycles more.
