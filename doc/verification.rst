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
