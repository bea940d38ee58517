Verification
============

The Python model in ``model/`` computes every bit that the block delivers.
Its generator (``model/make_cases.py``) writes each test case into
``tests/cases/NAME/`` as two files that the testbench reads with
``$readmemh``. The testbench in ``tb/`` drives the ports from the stimulus,
checks every estimate and register read against the expected values, and adds
random stalls on both streams. It knows nothing of the inside of the block.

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
                                  is offered again once the tracker is enabled
6     configuration reset         bits 31:0 cfg cycles of ``rst_cfg_n`` low, while the stream goes
                                  on; a register read follows in the first cycle after the reset ends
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

Test plan
---------

Every case is a run of the testbench. Each design-review finding (see
:doc:`design_review`) has the run that covers it.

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
