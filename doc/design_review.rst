Design review
=============

The plan was reviewed before design work by working concrete cases through it
against the requirements. Each finding below was shown with a failing case,
and the plan was corrected before the RTL was written. A second review of the
plan added the cases R2-1 to R2-5. DR-11 to DR-14 belong to release 1.1, the
ECO on release 1.0's layout that gives each point its own process noise.
DR-15 to DR-19 belong to release 1.2, the re-implementation of release 1.1
for power and area, DR-20 and DR-21 to release 1.3, release 1.2 with its
SRAM clocks gated, DR-22 to DR-24 to release 1.4, release 1.3 with spare
cells, DR-25 and DR-26 to release 1.5, the status register changes as a
metal-only ECO on release 1.4, DR-27 to DR-36 to release 1.6, defects
that cases at the ports found in every earlier release, mended and laid out
anew, and DR-37 and DR-38 to release 1.7, two paths that release 1.6's own
mends left open. The last column names the testbench run (``+test=NAME``), the script, the sign-off
run or the run record that covers each finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Cutting the loop one operation per stage leaves the return stage with
       about +750 ps of setup slack at SS and the multiplier stages near zero,
       so the 150 ps spread fails by about 600 ps.
     - high
     - Stages cut by delay (about 750 ps of RVT logic each), products carried
       in carry-save form across registers, normalization with the seed
       lookup, rounding and saturation in the last stage. Budgets per stage in
       :doc:`plan`.
     - ``scripts/stage_slack.tcl`` on the placed and routed databases
   * - DR-02
     - With groups of three bundles the first group waits for PRB 8, so a
       full-band symbol takes about 6,730 cycles, and a CORDIC run at the
       symbol's start adds about 50.
     - high
     - Groups are 8 contexts of one bundle and 4 of the next, the rotation
       factors are made before the first beat is accepted, and the loop
       drains after the last slot.
     - ``workload`` (``FIGURE symbol_cycles``, limit 6,700)
   * - DR-03
     - Under a synchronous reset with the loop's enable low, the loop's clock
       gates stay closed, so stage valids keep their power-up values and a
       random context is written over a swept one.
     - high
     - Every clock gate is enabled while its domain's reset is asserted.
     - Gate-level runs of every case from random and all-ones starts
       (sign-off ``gatesim``); four-state reset check ``scripts/reset_x_check``
   * - DR-04
     - A 106-PRB allocation leaves the last bundle with pairs 0 to 5, and a
       fixed 6,624-slot schedule waits for pair 6 forever. An allocation at
       PRB 100 needs a Gold sequence 1,200 steps in.
     - high
     - Bundles follow the configured allocation, missing observations become
       empty slots, and the Gold generators run forward to the first pilot's
       index.
     - ``narrow_high``, ``workload``
   * - DR-05
     - The kit's SRAM simulation models OR each write into the old word, so a
       write-back that clears bits reads back wrong.
     - high
     - Own overwrite models of both macros, named as the macros' models in
       every simulation.
     - Every case (P11 falls from ``P_INIT`` and clears bits on write-back);
       ``model/test_model.py`` shows such a write-back
   * - DR-06
     - Software enables the tracker and commits, the commit waits for a slot
       boundary that is only seen in accepted beats, and ``pilot_ready``
       stays low until the tracker is enabled. Nothing moves.
     - high
     - A commit applies at once while disabled, otherwise at the boundary seen
       at the head beat, accepted or not.
     - ``enable_hold``, ``core_reset``
   * - DR-07
     - A group is admitted on FIFO room alone while the previous group's 12
       estimates are still in the loop. With ``est_ready`` low, 36 estimates
       arrive for 24 places.
     - medium
     - Admitting a group reserves 12 FIFO places, each transfer frees one, and
       the FIFO holds 24 estimates or more.
     - ``stalls`` (``est_ready`` held low across group boundaries)
   * - DR-08
     - TRS sum writes, predictor reads and write-backs meet on one
       single-port bank, and a group's reads overlap the previous group's
       write-backs.
     - medium
     - Write-back first and never lost, reads never wait, the Doppler
       estimator through a one-word buffer per bank.
     - ``back_to_back``
   * - DR-09
     - A reorder-buffer read can overtake its own queued write and return the
       previous symbol's word.
     - medium
     - An observation counts as arrived only once its write has committed or
       can be forwarded.
     - ``stalls``, ``back_to_back``
   * - DR-10
     - A core reset of 16 cycles with the pass-through registers reset drops
       16 or more beats of the equalizer's bus.
     - medium
     - The pass-through registers have no reset.
     - ``core_reset`` (every beat of the bus is checked in every run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A symbol that starts part-way, as after a core reset, needs pilots
       that have passed. The loop holds until ``pilot_last``, the reorder
       buffer fills after 256 pairs and ``pilot_last`` is never accepted.
     - high
     - An observation is missing as soon as a beat with a higher subcarrier
       or of another symbol has been accepted, and the first beat of a symbol
       passes the ingress's reorder-buffer limit (release 1.6, DR-28).
     - ``core_reset`` (reset at subcarrier 300, pair 75, of a DMRS symbol);
       ``reset_high_pair`` (reset at subcarrier 1950, pair 478) and
       ``late_first_pair`` (first pair 450) in release 1.6. Releases 1.0 to
       1.5 hang on both (DR-28).
   * - R2-2
     - Rotation factors made from the symbol map alone ignore a slot without
       downlink pilots: 19 symbols pass, the map gives 5.
     - high
     - The elapsed symbols come from the slot and symbol tags of the DMRS
       symbol's first offered beat, and ``pilot_ready`` stays low until the
       factors are ready.
     - ``slot_gap``
   * - R2-3
     - Rounding can make P11 + P22 + 2 Re(P12) zero or negative at low noise,
       where the reciprocal is undefined. The model had the same fault.
     - high
     - A slot with D of zero or less leaves the state unchanged, and the core
       uses r of at least one LSB.
     - ``low_noise`` (the guard fires 1,232 times); ``model/test_model.py``
       (convergence against a floating-point filter). The case's own numbers
       assume an exact reciprocal. With the specified seed and one correction
       the first update gives K1 = 4095, not 0.5, and D reaches zero only
       from the second DMRS symbol on. The model test of the exact numbers is
       kept as an expected failure.
   * - R2-4
     - Narrowing the allocation for some slots and widening it again leaves
       the unused contexts unrotated, and a moved first PRB gives a bundle
       another bundle's state.
     - medium
     - A commit that changes the first PRB or the size runs the
       initialization sweep before the new slot's first beat is accepted.
     - ``commit_change``
   * - R2-5
     - A commit can take effect while the previous slot's updates wait behind
       a stalled equalizer, so they are lost or use the new slot's values.
     - medium
     - At a slot boundary with a commit pending, ``pilot_ready`` stays low
       until every update and write-back of the old slot has finished.
     - ``commit_change`` with ``est_ready`` held low

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - With the new register at 0x00D, release 1.0's ``registers`` case
       breaks. It writes 0xFFFF_FFFF to 0x00D as an unused address and
       expects to read 0, but reads 0x0001_FFFF, and its later commit carries
       ``separate`` = 1 and ``q_B`` = -1 into its estimates.
     - high
     - ``NOISE_Q_B`` sits at 0x00E, which no release 1.0 case touches. 0x00D
       stays unused in both releases.
     - Every release 1.0 case, unchanged, in the bench and gate-level runs of
       ``signoff/channel_tracker_noise.toml`` on the release 1.1 RTL and the
       ECO's netlist; ``split_registers`` (0x00D still reads 0)
   * - DR-12
     - The project's own checks, run as for release 1.0, fail on the ECO. The
       floorplan check reads the scan stage's DEF, which the ECO does not
       have, and judges it against 52%. The scan check compares with release
       1.0's chain report. New core flip-flops placed in one stripe leave the
       core chains unbalanced, new ``scan_en`` pins push a leaf of the enable
       tree past 16 loads, and equivalence proves against the release 1.0 RTL.
     - high
     - The ECO writes its own chain report, spreads the new core flip-flops
       over the core chains so that their lengths stay within one of each
       other, and keeps every enable leaf at 16 loads or fewer. The floorplan
       check reads the ECO's final DEF against release 1.0's final
       utilization plus the added cells. Equivalence and the four-state reset
       check read the patched copy of the RTL.
     - The own checks of the ECO's database in ``make signoff``
       (``make own-checks-noise``)
   * - DR-13
     - Repair after routing and fill finds no free site for a hold buffer,
       which is then left unplaced or unrouted.
     - medium
     - Fill is removed first. The edits and the repair run with the unchanged
       cells locked, followed by legalization, incremental global route,
       detailed route and antenna repair, and fill goes back in last.
     - Placement and routing checks of the ECO's sign-off; the ECO's run
       record ``runs/eco_noise.rst``
   * - DR-14
     - An integrator reads the committed interface document and finds 0x00E
       unused and the shadow configuration ending at 0x00C. The handed-off
       model is release 1.0's, and ``make signoff`` signs off release 1.0
       only.
     - medium
     - The specification, the interface and the model describe both releases
       in the tree, and the patch holds only the RTL and testbench changes.
       ``make signoff`` also builds and signs off the ECO.
     - ``make signoff`` from a clean checkout, both configurations
       (``runs/release_1_1.rst``)
   * - DR-15
     - Hold slack at an SRAM input falls by exactly the delay added to the
       SRAM clock, across 848 input pins. Release 1.0's first route, with the
       SRAMs about 47 ps late at FF, needed 11,128 hold buffers, and 5,375
       once they were clocked early.
     - high
     - The SRAMs stay clocked ahead of their registers in release 1.2 (two
       tree levels above the leaf of their nearest peer), and the setup slack
       of the paths into them, which bounds a larger offset, is recorded.
     - The clock report of release 1.2 (SRAM rows against the registers) and
       the hold buffers by class before and after in ``runs/release_1_2.rst``
   * - DR-16
     - Gating a register copy moves its clock behind the gate. At FF a gated
       leaf of release 1.1 arrives 43 ps after an ungated launch register,
       and a direct copy then misses hold by about 19 ps, so each such bit
       needs hold buffers that the plan did not count.
     - medium
     - Before any change, ``scripts/gating_hold.tcl`` estimated the hold
       repair that each candidate gate adds, by the capture clock's delay.
       Gates are sized by the tree builder, so that a gated group hangs on
       the gate itself and not on a buffer behind it, and the added buffers
       count against the 3,300 target.
     - Hold buffers by class and the gating estimate in
       ``runs/release_1_2.rst``; the own cell-class check
   * - DR-17
     - A drop-in that rebuilds the tree can move the mean clock arrival.
       Registers behind gates that land after the mean raise it, which a top
       that only swaps the views loses at its boundary, against the block's
       own FF hold margin of 8.7 ps. Port skew counts from the same mean.
     - medium
     - Goals on sign-off's mean arrival of both clocks (within 5 ps of
       release 1.1 at FF and TT, 10 ps at SS) and on port skew (at most
       31.7 ps), and an own check of the mean arrival at SS, TT and FF
       against release 1.1's layout.
     - ``signoff/channel_tracker_recovery.toml`` goals; the own check
       ``clock_arrival``
   * - DR-18
     - Stitching only after the clock tree leaves CI's scan stage with no
       chains, so its shift simulation, equivalence and floorplan check fail
       or see nothing.
     - medium
     - The chains are stitched by place after global placement as in
       release 1.0, and a separate stage (``recovery/chains.tcl``) reorders
       them by clock leaf after the tree and writes its own chain report.
       CI runs release 1.2's flow through its scan stage with those checks.
     - CI steps ``recovery_*``; the own check ``scan_shift`` against the
       reordered chain report
   * - DR-19
     - ``rtl/`` was not locked, so an edit to it passed the lock check and
       would also change releases 1.0 and 1.1.
     - medium
     - ``rtl/`` and ``sim/`` are locked beside the testbench, the cases, the
       patch and the design description. Release 1.2 changes none of them.
     - The lock check in CI (``function``, ``noise_function`` and
       ``recovery_function``); ``make signoff`` checks the final DEFs of
       releases 1.0 and 1.1 against ``runs/release_defs.sha256``
   * - DR-20
     - The ``clock_gate`` wrapper's ICGx1 cannot drive an SRAM clock pin
       (188 ps at SS with a 371 ps edge), and a gate that keeps the SRAM
       pin's arrival moves its own clock earlier by its delay, so the enable
       must settle sooner than ``ce_in`` does; all eight enables come from
       the scheduler's same-cycle ``advance``, whose ``ce_in`` slack no
       record gave. With ideal clocks, synthesis and placement see enable
       slack that is not there.
     - high
     - ``ce_in`` slack per SRAM measured on release 1.2 first (least
       107.7 ps at SS). The gate is sized to ICGx5 (72 ps delay and 69 ps
       enable setup into the pin at SS, the least of the kit's gates), placed
       at the SRAM's clock pin, kept from resizing and clocked from the node
       that fed release 1.2's SRAM buffer; the gates' clock pins carry
       -50 ps of clock latency until the tree is built, and it is taken off
       after. No SRAM needed the wider, earlier enable.
     - ``runs/release_1_3.rst`` (``ce_in`` slack of release 1.2; enable
       setup and hold, SRAM pin arrival and edge per SRAM and corner);
       the own checks ``sram_gates_SS``, ``sram_gates_TT`` and
       ``sram_gates_FF``; sign-off's ``slack`` and ``electrical``
   * - DR-21
     - With the gate in the RTL an SRAM's clock net holds only the SRAM, so
       the tree stage finds no register peers and stops. The fix must go into
       the shared stage, and ``make signoff`` and CI would not see an edit
       that moved release 1.2's tree.
     - medium
     - The tree stage handles a gated SRAM clock only where
       ``cts_sram_gate_cell`` is set, which only
       ``sram_gating/settings.tcl`` does. ``make signoff`` compares release
       1.2's final DEF with its release run's as well, and CI keeps a
       release 1.2 step that builds its scan stage and tree and compares
       their DEFs with recorded checksums.
     - ``runs/release_defs.sha256`` (three DEFs) in ``make signoff``; CI step
       ``recovery_defs`` against ``runs/ci_defs.sha256``; releases 1.0 to
       1.2 rebuilt after the change with unchanged tree and final DEFs
       (``runs/release_1_3.rst``)

Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Spares placed after global placement exist when the scan stage runs,
       which stitches every scan flip-flop by clock, so about 11 spare
       flip-flops join each core chain with their scan enable on the
       cluster's TIELO, and the shift simulation fails on every chain. The
       pass-through repeaters that the clusters must avoid are made only in
       the placement stage, and a step under a setting that the stage's
       stamp does not hash would not be redone when the spares change.
     - high
     - The spares go in inside the placement stage (``flow/spares.tcl``),
       after stitching and the repeater move and before legalization, under
       ``place_spare_*`` settings that the stage's stamp hashes with the
       script. CI takes release 1.4 through the placement stage. The own
       scan check lists spare flip-flops apart and still fails on any other
       flip-flop outside a chain.
     - CI steps ``spares_scan_shift``, ``spares_floorplan`` and
       ``spares_check``; the own checks ``scan_shift`` and ``spares``;
       ``runs/release_1_4.rst``
   * - DR-23
     - A fix on the scheduler's ``advance`` cone (52 ps at SS in release 1.3)
       with one regular-Vt x1 NAND2 20 um away costs about 71 ps at SS, so
       the cone ends below zero, and a metal-only change cannot size or
       buffer. The Vt recovery leaves other control paths near its 50 ps
       margin.
     - medium
     - Control clusters of low-Vt x1p5 and x2 gates at the densest spots of
       the control modules; the plan derives drives and pitch from the kit's
       SS tables and the control paths' slack after recovery (a NAND2x1
       costs 96 ps at 20 um once its driver's extra load is counted, a
       NAND2x1p5 LVT 47.7 ps at 10 um, against a worst control slack of
       52.2 ps) and names the cones that no spare can reach.
     - :doc:`plan`, "Release 1.4" (``scripts/spare_delay.py``,
       ``scripts/control_slack.tcl``); the spare report by cluster; the own
       check ``spares``
   * - DR-24
     - Release 1.3's CI took 1,784 s and 1,769 s against an aim of 1,200 s.
       Keeping every step and adding a release 1.3 guard through its tree and
       release 1.4's placement stage gives about 1,900 s.
     - medium
     - Release 1.3's guard builds only through its placement stage and
       compares that DEF with a recorded checksum, in place of release 1.2's
       step; release 1.4 replaces release 1.3's scan-stage steps.
     - CI time on a clean clone, in ``runs/release_1_4.rst``
   * - DR-25
     - The flag's set term is ``core_reset_sync | (reset_notice_sync &
       ~reset_notice_ack)``, and ``core_reset_sync`` stays high for two
       ``clk_cfg`` edges after ``rst_core`` falls. A write of 0x2 to
       ``STATUS`` taken in the first ``clk_cfg`` cycle after the core reset
       ends meets the set in the same cycle, is acknowledged and does
       nothing, and the next read returns bit 1 set. A model that lets that
       write clear the flag expects 0x0, and the testbench compares the whole
       word.
     - medium
     - The specification states the window in which a clearing write has no
       effect (while the synchronized core reset is high and in the cycle
       that the reset notice arrives) and that a driver clears only once
       ``STATUS.core_reset`` reads 0; the model follows it, and the
       first-cycle case expects bit 1 still set.
     - ``+test=registers,split_registers,status_clear`` (a clearing write in
       the first ``clk_cfg`` cycle after a core reset, another once
       ``core_reset`` reads 0) and ``+test=core_reset,split_core_reset,status_reset``
       (a core reset starting with a clearing write), on the patched copy
   * - DR-26
     - ``symbol_busy`` is set by ``dmrs_first``, two edges after the first
       beat's processing, which waits for the Gold seed, the generator's run
       to the beat's subcarrier (about 43 cycles at subcarrier 1200) and the
       rotation factors (about 100 cycles when D changes). The egress is
       empty then, so a ``busy`` built from ``symbol_busy`` and the egress
       reads 0 for up to about 100 cycles after a beat is accepted; a read
       that reaches the core about 13 cycles after acceptance returns 0, and
       a core reset issued on it drops the accepted beats.
     - medium
     - ``busy`` also takes the ingress's pin, spare, head and stage
       registers and ``dmrs_first``, so it covers the cycles up to
       ``symbol_busy`` with no gap; the specification defines it from the
       cycle after acceptance to the last estimate's transfer.
     - ``+test=narrow_high,status_busy`` (a read right after a first beat at
       subcarrier 1200) and ``+busy_check=1`` in every release 1.5 run (the
       gap check at the ports, ``doc/verification.rst``); the dropped-term
       probes in ``runs/release_1_5.rst``

Release 1.6
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - The reorder buffer's valid and tag bits keep only bit 8 of the 10-bit
       pair index, so pairs q and q + 512 share an entry: a symbol of
       subcarriers 0 to 40 gives bundles 42 on with the observations of pairs
       0 to 10, and a symbol from pair 525 takes pair 13's.
     - high
     - The tag holds bits 9:8.
     - ``pair_alias``, ``pair_alias_high``
   * - DR-28
     - A DMRS beat is processed only below ``rob_limit``, which follows a new
       symbol only once its first beat has been processed. A first pair of
       256 or more after an enable, a core reset or a narrower symbol stops
       ``pilot_ready`` for good.
     - high
     - A symbol's first beat passes the limit.
     - ``late_first_pair``, ``reset_high_pair``
   * - DR-29
     - A commit that changes the symbol map or an identity cancels the Gold
       seeds of the symbol at the head in the cycle in which that beat is
       processed, so no seed is made again and the first RE that needs a
       sequence bit waits for ever.
     - high
     - No beat is processed in a cycle that cancels its seeds.
     - ``commit_seed``, ``commit_seed_map``
   * - DR-30
     - A DMRS head is let through when the held factors' steps equal
       ``doppler_step``, which holds the old steps while new ones are made,
       so a DMRS symbol right behind the second TRS symbol is rotated with
       the old steps.
     - high
     - The head waits while new steps are being made.
     - ``steps_pending``
   * - DR-31
     - A boundary commit waits only for DMRS work. An allocation change taken
       right behind the second TRS symbol sweeps the last bundle's first-
       symbol sum before the estimator reads it, and the steps miss its
       product.
     - high
     - A boundary commit also waits for the estimator's bundle, bank access,
       product and steps.
     - ``boundary_doppler``
   * - DR-32
     - ``symbol_busy`` rises two cycles after a DMRS start is processed, so a
       next-slot beat in between lets a commit reach the old slot's last DMRS
       symbol.
     - medium
     - A DMRS start on its way counts as open work.
     - ``boundary_dmrs``
   * - DR-33
     - The D = 0 factors are asked for only after the sweep, so the first
       full-band symbol after an enable stalls about 60 cycles and takes
       6,749 cycles.
     - medium
     - The set for D = 0 is made while the sweep runs (6,690 cycles).
     - ``first_symbol`` with the testbench's 6,700-cycle check
   * - DR-34
     - A commit of an enabled tracker is taken only at a slot boundary, which
       needs an offered beat, so the driver's own sequence (stop the stream,
       poll ``busy``, disable) never completes.
     - high
     - A pending commit is also taken after 2^19 idle cycles (specification,
       "Configuration and commit").
     - ``idle_commit``
   * - DR-35
     - ``pilot_ready``, ``est_valid`` and ``cfg_ack`` are registers cleared
       by the synchronized reset, so they are still high at the third edge
       after the reset pin falls, where a transfer is lost.
     - medium
     - Each output is gated by its domain's synchronized reset.
     - the port check at every reset edge in every run, ``reset_ports``
   * - DR-36
     - ``status_data`` has a synchronous core reset, so a reset changes the
       held answer while clk_cfg may take it, and after a short reset the
       core loads it again while an acknowledge from before the reset is
       still crossing.
     - medium
     - ``status_data`` has no reset and is loaded again only after clk_cfg
       has taken the reset notice.
     - ``config_tb``'s held-word check (512 reads across core resets of 1 to
       20 cycles)

Release 1.7
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The idle commit of release 1.6 waits only for the estimator's bank
       and multiplier work, not for an open TRS symbol. A second TRS symbol
       that ends without ``pilot_last`` is still open when the count ends, so
       a commit that changes the allocation sweeps the first symbol's sums
       before the symbol's last bundle is multiplied, and the steps lack that
       bundle's product. The driver's disable and enable before a gap does the
       same.
     - high
     - With the count complete and a commit pending, the ingress ends an open
       TRS symbol as ``pilot_last`` would, and both the boundary and the idle
       commit wait until the symbol has been handed over and the estimator's
       sums, products and steps of the old slot are done. The estimator's
       work no longer stops the count.
     - ``idle_open_trs``, ``idle_open_trs_disable``
   * - DR-38
     - The core clears its reset notice on any acknowledge. After two core
       resets about 20 cycles apart, the acknowledge of the first notice is
       still high when the second reset ends, so the notice clears at once,
       ``status_data`` is loaded again, and clk_cfg takes it on an
       acknowledge from before the second reset within a core period of the
       change.
     - medium
     - The notice closes only on an acknowledge that rose after the core saw
       it low. A notice cleared by an older acknowledge is raised again once
       the acknowledge has fallen, and the status answer is not loaded while
       it is open.
     - ``config_tb``'s close-reset sweep (288 reads across two 2-cycle core
       resets 16 to 24 cycles apart)
