Verification
============

The Python model in ``model/`` computes every bit that the block delivers.
Its generator (``model/make_cases.py``) writes each test case into
``tests/cases/NAME/`` as two files that the testbench reads with
``$readmemh``, and builds each case for one release. The testbench in
``tb/`` drives the ports from the stimulus, checks every estimate and register
read against the expected values, and adds random stalls on both streams. It knows nothing of the inside of the block.

Case files
----------

``stimulus.hex`` holds one operation per line, 40 hex digits (160 bits).
Bits 159:156 give the operation:

====  ==========================  ===================================================================
Code  Operation                   Fields
====  ==========================  ===================================================================
0     offer a pilot beat          bit 149 ``last``, bits 148:144 slot, 143:140 symbol,
                                  139:128 subcarrier, 127:0 data; waits until the beat is taken
1     register write              bits 41:32 address, 31:0 data; waits for ``cfg_ack``
2     register read and compare   bits 41:32 address, 31:0 expected data
3     idle                        bits 31:0 core cycles with ``pilot_valid`` low
4     drain                       waits until every expected estimate so far has been received
5     core reset                  bits 31:0 core cycles of ``rst_core_n`` low; the beat that follows
                                  is offered again once the tracker is enabled. With bit 32 set
                                  (release 1.1 testbench), the register accesses that follow start
                                  in the first ``clk_cfg`` cycle after the reset ends
6     configuration reset         bits 31:0 cfg cycles of ``rst_cfg_n`` low, while the stream goes
                                  on; the register accesses that follow start in the first cycle
                                  after the reset ends
7     measure                     bits 15:0 the number of estimates that ends the measurement, which
                                  starts at the next accepted beat
8     delayed commit              bits 31:0 core cycles; the testbench writes 1 to ``COMMIT`` that long
                                  after this operation, while the operations that follow go on
15    end                         drains and finishes
====  ==========================  ===================================================================

``expected.hex`` holds one estimate per line, 24 hex digits (96 bits): bits
63:0 ``est_data``, 65:64 ``est_antenna``, 66 ``est_layer``, 73:67
``est_bundle``, 78:74 ``est_slot`` and 82:79 ``est_symbol``. A line with bit
95 set is a reset marker: at a core reset the testbench drops the expected
estimates that it has not yet received, up to and including the next marker.
Estimates received before the reset are checked as usual.

The measure operation prints ``FIGURE symbol_cycles N``, the cycles from the
first accepted beat after it to the last of the given number of estimates.

For a core reset with bit 32 set, the testbench holds the accesses that follow
and releases ``rst_core_n`` in the ``clk_core`` cycle after the ``clk_cfg``
edge that raises the first of them. The block then samples that request at
the first ``clk_cfg`` edge after its reset. The release 1.0 testbench reads
only bits 31:0, so the generator refuses bit 32 in a release 1.0 case.

Test plan
---------

In release 1.0 every case is a run of the testbench, twelve runs in all, each
with its own seed and stall settings (``tb/run_bench.sh`` and the bench entry
of ``design.json``). Each design-review finding (see :doc:`design_review`) has
the run that covers it. ``tests/cases/README.rst`` says what each case
exercises.

Release 1.1 testbench
---------------------

The release 1.1 testbench comes from ``eco/noise.patch``, which the build
applies with the RTL changes to the copy in ``build/noise/source/``. It reads
the same case files as release 1.0 and adds two things. The core reset
operation takes bit 32 (see above), and ``+test=`` takes a comma-separated
list of cases, which run one after another in one simulation. Between two
cases both resets are asserted together, as at power-up (32 ``clk_core`` and
10 ``clk_cfg`` cycles). Nothing is expected across that reset, and it is not
counted as a core reset of either case. The first case of a run draws exactly
the random stalls of a run of that case alone, and each later case XORs its
index, shifted left by 16, into the seed. Every case prints its own line
(``case NAME:``) with its beats, estimates, register reads and errors, and the
run passes only if every case does.

The release 1.1 cases (``split_*``) hold for release 1.1 only. The generator
replays each of them on the release 1.0 model and stops if the estimates that
should match release 1.0 do not, or if those that should differ do not. In
``split_full_band``, ``split_disabled``, ``split_registers`` and
``split_gain`` P11 and P22 differ in every context at the end of the case,
which no release 1.0 case has. ``split_gain`` drives K1.re past 1.0 in 56 of
its 768 updates, which the generator counts and requires. Each release 1.1
case runs behind a release 1.0 case:

=========================================  ====  =================================================
Run                                        Seed  Stalls
=========================================  ====  =================================================
``+test=workload,split_full_band``         1     none
``+test=stalls,split_commit``              2     50% on both streams, ``est_ready`` low for 300 cycles at times
``+test=core_reset,split_core_reset``      4     20% on both streams
``+test=cfg_reset,split_cfg_reset``        5     20% on both streams
``+test=enable_hold,split_disabled,``      6     10% on both streams
``split_gain``
``+test=registers,split_registers``        11    none
=========================================  ====  =================================================

The other six runs are those of release 1.0, unchanged. Every release 1.0
case thus runs in the release 1.1 testbench as it is, first in its run and
with the stalls of its release 1.0 run, so these runs check that software
written for release 1.0 sees no change. The sign-off of
``signoff/channel_tracker_noise.toml`` runs all twelve on the release 1.1 RTL
and, in its gate-level simulation, on the netlist synthesized from the patched
RTL and on the ECO's final netlist. ``make ci`` runs the release 1.0
testbench only.

Release 1.5 testbench
---------------------

Release 1.5 makes ``STATUS.core_was_reset`` write-1-to-clear, adds
``STATUS.busy`` and changes ``ID`` (:doc:`specification`, "Release 1.5:
status register changes"). Its testbench comes from ``eco/status.patch`` and
reads the same case files as release 1.1, with one more operation, one more
bit of the core reset and two plusargs:

====  ==========================  ===================================================================
Code  Operation                   Fields
====  ==========================  ===================================================================
5     core reset                  with bit 33 set, the register accesses that follow are made during
                                  the reset. ``rst_core_n`` falls in the ``clk_core`` cycle after the
                                  ``clk_cfg`` edge that raises the first of them, and rises once
                                  bits 31:0 core cycles have passed and the last of them is answered
9     hold estimates              bit 0 = 1 holds ``est_ready`` low from here, bit 0 = 0 releases it
====  ==========================  ===================================================================

``+cases=DIR`` names the folder of the case folders (``tests/cases`` by
default), since sign-off runs the testbench from the top of the checkout and
the copy's cases differ from the committed ones. ``+busy_check=1`` turns on
the busy check below. Idle, drain and core reset operations now start only
once every register access before them has been answered, so a core reset
never meets the accesses that a configuration reset or an earlier core reset
has sent ahead.

The generator builds a release 1.5 case with ``CaseBuilder(...,
release='1.5')`` and refuses codes 9 and bit 33 in cases of earlier
releases. While ``est_ready`` is held it allows the beats of one DMRS symbol
of at most 12 contexts, which the block takes in full before its first
estimate, and it refuses a drain or the end of the case. A read of a core
value as the first access after a core reset with bit 32 or bit 33 is
refused too, because the block samples it some cycles after it takes the
request.

Busy in the model
~~~~~~~~~~~~~~~~~

``busy`` depends on timing that the model does not have, so the model gives
it only where the order of operations decides it, and the generator stops at
a ``STATUS`` read anywhere else:

* 1 while a DMRS symbol is open with some pair not yet known, or while
  ``est_ready`` has been held since before the start of the DMRS symbol.
* 0 after a drain or a core reset with no beat taken since, and in reads
  made during a core reset.
* After a core reset the testbench offers the next beat of the case at once,
  and the block takes it as soon as the enabling commit has swept. A read
  that comes at least 400 cycles after that commit gets its ``busy`` from
  that beat, and the generator fills it in when the beat is written.

Busy check
~~~~~~~~~~

With ``+busy_check=1`` the testbench reads ``STATUS`` itself whenever the
register port has nothing else to do, after a random gap of 0 to 15
``clk_cfg`` cycles. It keeps two bounds at the ports, cycle by cycle:

* ``busy`` must be 1 while ``est_valid`` is high, and from two cycles after
  a beat is taken until the last estimate of its DMRS symbol is transferred.
  The testbench finds that symbol by matching the tags of the taken beats,
  oldest first, to the run of estimates in ``expected.hex`` that holds the
  next expected estimate.
* ``busy`` must be 0 from eight cycles into a core reset until it ends, and
  once 2,000 cycles have passed since the last taken beat (or no beat has been
  taken since the last core reset), with ``est_valid`` low and no estimate
  of a begun symbol still expected.

The core samples ``busy`` somewhere between the request and the
acknowledge, so a probe is judged only when one bound has held over its
whole window, from the ``clk_cfg`` edge that raises the request to the one
that brings ``cfg_ack``. Probes in the other windows are not judged. A run
fails unless some probe was judged for each value. The check therefore
covers every gap that lasts longer than a probe (about 30 core cycles) and
catches shorter gaps only when a sample lands in one. It does not judge
the cycles after a TRS or data beat, nor a window that holds the transfer of
a symbol's last estimate, and it finds a DMRS symbol by its tags alone.

Release 1.5 cases
~~~~~~~~~~~~~~~~~

Each release 1.5 case runs behind release 1.0 and 1.1 cases, and every run
of release 1.5 has ``+busy_check=1``:

=================  ================  ================================================================
Case               Run               What it exercises
=================  ================  ================================================================
``status_clear``   ``registers``     ``ID``, reads that leave bit 1 set, writes with bit 1 low, the
                                     clearing write, a configuration reset, and a clearing write in
                                     the first ``clk_cfg`` cycle after a core reset (no effect) and
                                     once ``core_reset`` reads 0 (it clears)
``status_reset``   ``core_reset``    A core reset that starts in the cycle of a clearing write, reads
                                     during it (0x3, although estimates are held), ``busy`` 0 right
                                     after a reset that cut an open symbol, and the beat held through
                                     a reset taken after the sweep
``status_busy``    ``narrow_high``   ``busy`` 1 right after a first beat at subcarrier 1200, during
                                     the symbol and while ``est_ready`` is held with all estimates
                                     made, 0 once they are taken
=================  ================  ================================================================

The generator replays each of them on the release 1.1 model and stops if
the estimates differ, or if a read other than ``ID`` or ``STATUS`` does.

On release 1.5, nine reads of the committed cases change, and nothing else.
``python3 model/make_cases.py --release-1.5-locked DIR`` writes every case
as release 1.5 sees it into ``DIR`` (the copy's ``tests/cases``), lists the
reads that differ from the committed files and stops if anything else does:

===================  ====  =======  ============  ============  ==========================================
Case                 Line  Address  Committed     Release 1.5   Cause
===================  ====  =======  ============  ============  ==========================================
``core_reset``       2046  0x003    0x0000_0000   0x0000_0002   second read, bit 1 is no longer cleared
``core_reset``       2057  0x003    0x0000_0004   0x0000_0016   bit 1 still set, the held beat is taken
``cfg_reset``        157   0x000    0x4354_0001   0x4354_0002   ``ID``
``registers``        5     0x003    0x0000_0000   0x0000_0002   second read
``registers``        6     0x000    0x4354_0001   0x4354_0002   ``ID``
``registers``        111   0x000    0x4354_0001   0x4354_0002   ``ID``
``registers``        133   0x003    0x0000_0004   0x0000_0014   the held beat is taken
``split_registers``  5     0x003    0x0000_0000   0x0000_0002   second read
``split_registers``  53    0x003    0x0000_0004   0x0000_0014   the held beat is taken
===================  ====  =======  ============  ============  ==========================================

Line numbers count the header line of ``stimulus.hex``. In ``registers``
the write of 0xFFFF_FFFF to ``STATUS`` clears bit 1, so its later reads of 0
stand. Every beat held through a core reset opens a DMRS symbol, so
``busy`` reads 1 in the reads that follow the enabling commit.

Release 1.6 testbench
---------------------

Release 1.6 mends ten defects of every earlier release (:doc:`design_review`,
DR-27 to DR-36). Its testbench comes from ``eco/repairs.patch``, reads the
same case files as release 1.5 and adds one bit of an operation and three
checks:

====  ==========================  ===================================================================
Code  Operation                   Fields
====  ==========================  ===================================================================
6     configuration reset         with bit 33 set, the read that follows is raised at the ``clk_cfg``
                                  edge where ``rst_cfg_n`` falls, held through the reset and answered
                                  after it; it reads a register of the ``clk_cfg`` side
====  ==========================  ===================================================================

Ports at a reset
   Each reset pin changes just after an edge of its clock, and its
   synchronizer raises the domain's reset two edges later. In every run the
   testbench requires ``pilot_ready`` and ``est_valid`` to be 0 at every
   ``clk_core`` edge from the third after ``rst_core_n`` falls to the second
   after it rises, and ``cfg_ack`` to be 0 at the ``clk_cfg`` edges counted
   the same way from ``rst_cfg_n``. An unknown value is a violation, so the
   four-state runs judge power-up too, and the reset between two cases is
   judged like any other.
Throughput
   A measure of 552 estimates fails the run if it takes more than 6,700
   cycles. The figure counts the cycle of the first accepted beat and that
   of the last estimate. The testbench does not check the conditions of the
   measurement, so a measured case offers every RE in order from subcarrier
   0 and runs without stalls.
Watchdog
   The busy check's own reads of ``STATUS`` no longer count as progress, so
   a stopped stream trips the watchdog after 20,000 cycles in a run with
   ``+busy_check=1``.

``config_tb`` follows the status handshake inside ``config_registers``. The
constraints bound the crossing of ``status_data`` by one ``clk_core``
period, so the word must not change within one core period before the
``clk_cfg`` edge that takes it while the synchronized acknowledge is high
and the synchronized core reset low. A sweep of 512 reads of
``DOPPLER_STEP`` raises the core reset 0 to 15 core cycles after the
acknowledge, for 20 cycles or for 1 to 8. Both clocks run at their rated
periods, and the gap between reads moves their phase as drift would. The
bench fails unless resets meet at least 256 handshakes and every eighth of
the core period at the capture edge.

The release 1.6 cases are new folders in ``tests/cases/`` (its
``README.rst`` on the patched copy describes them), built with
``CaseBuilder(..., release='1.6')``. The model of release 1.6 takes a
pending commit of an enabled tracker once the tracker has been idle for
2^19 cycles (:doc:`specification`, "Configuration and commit"). It keeps a
lower and an upper bound on that count from the operations, and the
generator refuses a case whose bounds lie within 1,024 cycles of the
threshold, or a beat of the old slot right after such a commit. Every other
estimate and read of every case is release 1.5's, which
``python3 model/make_cases.py --release-1.6 DIR`` confirms for the committed
cases.

====================  =============  ==================================================================
Case                  Run            What fails on release 1.5
====================  =============  ==================================================================
``pair_alias``        ``workload``   bundle 42 on take pairs 0 to 10 (DR-27)
``pair_alias_high``   ``workload``   DMRS 11 from pair 525 takes pair 13 (DR-27)
``late_first_pair``   ``workload``   first pair 450: three beats, then the watchdog (DR-28)
``reset_high_pair``   ``workload``   the beat held through a core reset at pair 478 is never processed
                                     (DR-28)
``first_symbol``      ``workload``   6,749 cycles (DR-33)
``steps_pending``     ``workload``   all 80 estimates of DMRS 12 take the old steps (DR-30)
``commit_seed``       ``registers``  six beats, then the stream stops (DR-29)
``commit_seed_map``   ``registers``  the same after a commit of ``DMRS_SYMBOLS`` (DR-29)
``boundary_doppler``  ``registers``  ``DOPPLER_STEP`` without bundle 10 (DR-31)
``boundary_dmrs``     ``registers``  nine one-LSB errors in slot 16 (DR-32)
``idle_commit``       ``registers``  ``COMMIT`` still reads 1 after 2^19 + 4,096 idle cycles (DR-34)
``reset_ports``       ``registers``  ``pilot_ready``, ``est_valid`` and ``cfg_ack`` high at the third
                                     edge (DR-35)
====================  =============  ==================================================================

The cases follow those of the two runs without stalls (``workload`` and
``registers``, seed 11), so that each keeps the timing that it needs, and
the sign-off's limit of twelve runs holds. Every run has ``+busy_check=1``.
On release 1.5's RTL with this testbench, each new case fails as the table
says when run alone, and seven of the twelve runs fail the port check at the
reset between cases. On release 1.6's RTL all twelve runs pass.
``config_tb`` fails on release 1.5's RTL (the reset clears the held word
within a core period of the capture) and passes on release 1.6's.

Release 1.7 adds two cases, built with ``CaseBuilder(..., release='1.7')``.
The model of release 1.7 counts idle cycles while a TRS or other symbol is
open (never a DMRS symbol) and ends that symbol at the idle commit, before
the commit is taken. ``python3 model/make_cases.py --release-1.7 DIR``
builds every case as release 1.7 sees it; every earlier case gives release
1.6's files. Each case is replayed in the generator with bundle 10 of TRS
12 left out, and the generator stops unless the ``DOPPLER_STEP`` read and
the estimates of DMRS 11 change.

=========================  ================  ==============================================================
Case                       Run               What fails on release 1.6
=========================  ================  ==============================================================
``idle_open_trs``          ``registers``     ``DOPPLER_STEP`` reads 0xe30a1d61, the steps without bundle 10,
                                             against 0xe2b61a34 (DR-37)
``idle_open_trs_disable``  ``back_to_back``  ``DOPPLER_STEP`` reads 0xffa60121 against 0xfe8e03e0 (DR-37)
=========================  ================  ==============================================================

``config_tb`` adds a sweep of two 2-cycle core resets 16 to 24 cycles
apart, with a read of ``DOPPLER_STEP`` raised around the first, 288 reads in
all. The bench changes the word at each reset, so that a reload shows, and
judges it with the held-word check above. A read must return the word
between the resets, the word after them or zero, every eighth of the core
period must be met, and at least 64 answers must meet the second reset. On
release 1.6's RTL it fails with 12 captures 161 to 1,015 ps after the word
changed, at spacings of 17 to 21 cycles, and on release 1.7's it passes
with 169 answers met by the second reset. The top-level testbench never
reaches the notice's second raise (the branch after an older acknowledge),
which only ``config_tb`` covers.

Netlist and layout checks
-------------------------

Besides the testbench, the project runs its own checks of the gate netlist and
the layout. Each was seen to fail once on a broken input. On every landing,
``make ci`` runs the reset check on the RTL, the scan shift on the scan-stage
netlist and the floorplan check on its DEF. ``make signoff`` (through
``scripts/own_checks.sh``) runs all of them on the routed layout.

=====================================  ==============================================  ==========
Script                                 Checks                                          Limit
=====================================  ==============================================  ==========
``scripts/reset_x_check.sh``           no control output is unknown after reset        0 unknown
``scripts/scan_shift_check.sh``        a pattern shifts through every scan chain of    0 wrong
                                       the netlist, in a four-state and a two-state
                                       simulation, with the chain order traced from
                                       the netlist
``scripts/check_floorplan.py``         outline, utilization at the floorplan, macros,  52% +- 2
                                       pins, taps and chains
``scripts/slvt_share.py``              SLVT share of the standard cells                <= 32%
``scripts/recurrence_fanout.py``       loads per update-lane register, traced through  <= 24
                                       buffers and inverters
``scripts/stage_slack.tcl``            setup slack spread of the twelve update stages  <= 150 ps
                                       at SS, with extracted parasitics
``scripts/clock_report.tcl``           insertion delay and skew of both clocks at SS   reported
                                       and FF
=====================================  ==============================================  ==========

``make signoff`` then runs the same checks on the release 1.1 ECO's final
database. There the reset check and equivalence read the patched RTL, the
scan shift follows the chain report that the ECO writes, and the floorplan
check reads the ECO's final DEF. Its utilization target is release 1.0's
final utilization plus the area of the cells that the ECO added, with the
same tolerance of 2 points.
