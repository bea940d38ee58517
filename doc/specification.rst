Channel tracker specification
=============================

The channel tracker follows the path gains of two transmission points that
reach the handset with opposite Doppler on a high-speed-train network. For
every receive antenna, layer and 4-PRB bundle it keeps a Kalman state of two
complex gains (g1 for point A, g2 for point B) and their 2x2 Hermitian
covariance. TRS symbols give each point a phase step per symbol, DMRS symbols
give the observations, and the equalizer receives one pair of gains per context
and DMRS symbol. The block is one flat macro, ``channel_tracker``, clocked at
983.04 MHz (1.01725 ns) on ``clk_core``, with a register port on a 200 MHz
``clk_cfg``.

Ports, registers and every ordering rule that a testbench needs are in
:doc:`interface`. The floorplan, clocking and the derived sizes are in
:doc:`plan`. The Python model in ``model/`` is the reference for every bit,
and this document says what it computes.

This document covers releases 1.0 to 1.5 (release 1.4 has release 1.3's
function, with spare cells in its layout; release 1.5's register changes are
in section "Release 1.5: status register changes"). Release 1.1 gives point B a
process noise of its own and is built as an ECO on release 1.0's routed
layout. Releases 1.2 and 1.3 have release 1.1's function and are laid out
anew; release 1.3 also gates the SRAMs' clocks (section "Release 1.3: SRAM
clock gates"), which no port or register shows. The two differ only in the ``q`` that the
predictor adds to P22 and in the register that holds it, and the model
computes either (``Tracker(release='1.0')`` or ``'1.1'``).

Sizes
-----

===============================================  ==========  =====================================
Quantity                                         Value       Derivation
===============================================  ==========  =====================================
Carrier                                          273 PRB     3,276 subcarriers at 30 kHz
Bundles per antenna                              69          273 / 4, rounded up
Contexts per antenna                             138         69 bundles x 2 layers
Contexts                                         552         4 antennas x 138
Observations per context and DMRS symbol         12          3 OCC pairs per PRB x 4 PRB
Update slots per full-band DMRS symbol           6,624       552 x 12
Groups per full-band DMRS symbol                 46          552 / 12
Core cycles per slot                             491,520     0.5 ms at 983.04 MHz
===============================================  ==========  =====================================

Number formats
--------------

Pilots, observations and gains are signed 16-bit Q2.13 (LSB 2^-13).
Covariance terms, ``r``, ``q`` and the rotation factors are signed 16-bit Q1.14
(LSB 2^-14). A complex value is packed with its real part in the low 16 bits
and its imaginary part in the high 16 bits.

Two operators are used throughout:

``rnd(x, s)``
   Rounds the integer ``x`` right by ``s`` bits to nearest, ties away from
   zero: ``sign(x) * floor((|x| + 2^(s-1)) / 2^s)``. ``rnd(x, 0) = x``.

``sat(x)``
   Saturates to the signed 16-bit range [-32768, 32767].

Every product is formed exactly, summed exactly where a complex product needs
two terms, rounded once by ``rnd`` and saturated by ``sat``. Additions are
exact unless the text says ``sat``. Arithmetic shifts written ``>>>`` floor
(they are used only inside the CORDIC).

Context state
-------------

A context is one (bundle, antenna, layer). Its state is one 128-bit word, the
same in the state bank and in the update lane:

========  =========  ========================================
Bits      Field      Format
========  =========  ========================================
15:0      g1.re      Q2.13
31:16     g1.im      Q2.13
47:32     g2.re      Q2.13
63:48     g2.im      Q2.13
79:64     P11        Q1.14
95:80     P22        Q1.14
111:96    P12.re     Q1.14
127:112   P12.im     Q1.14
========  =========  ========================================

The initialization sweep writes g1 = g2 = 0, P11 = P22 = ``P_INIT`` and
P12 = 0 into every context address (0 to 137) and zero into every TRS-sum
address (138 to 206) of all four banks.

Context index and bank address
   Within a DMRS symbol the contexts are numbered ``c = 8 b + 2 a + l`` for
   bundle ``b``, antenna ``a`` and layer ``l``. Context (b, a, l) lives in
   state bank ``a`` at address ``2 b + l``. The TRS sums of bundle ``b`` and
   antenna ``a`` live in bank ``a`` at address ``138 + b``.

Allocation
   The allocation is a first PRB ``F`` (0 to 272) and a size ``N`` (1 to 273,
   with ``F + N <= 273``). Bundles count from ``F``: bundle ``b`` holds the
   allocation's PRBs ``4 b`` to ``4 b + 3``, that is carrier PRBs ``F + 4 b``
   onward. There are ``B = ceil(N / 4)`` bundles and ``8 B`` contexts.

Pilot stream
------------

Each accepted beat carries one subcarrier ``k`` (0 to 3275 on the carrier) of
one OFDM symbol, for all four antennas. Antenna ``a``'s received RE is
``pilot_data[32a+15:32a]`` (real) and ``pilot_data[32a+31:32a+16]``
(imaginary), Q2.13. Within a symbol the subcarriers of accepted beats rise
strictly, and subcarriers may be left out. The last beat of a symbol carries
``pilot_last``. A beat whose slot or symbol tag differs from the previous
accepted beat's also starts a new symbol, and ends the previous one as if its
last beat had carried ``pilot_last``. In release 1.7 an idle commit also ends
an open TRS symbol (section "Configuration and commit").

The symbol number decides what the tracker does with a symbol:

* DMRS symbol: its bit is set in ``DMRS_SYMBOLS``. The default is symbols 2
  and 11.
* TRS symbol: it equals ``TRS_SYMBOLS.first`` or ``TRS_SYMBOLS.second``. The
  defaults are 4 and 8. The two must be four symbols apart.
* Any other symbol is accepted and dropped.

A symbol that is both is treated as DMRS.

Gold sequences
--------------

Every pilot sequence is the length-31 Gold sequence of TS 38.211, section
5.2.1: ``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2``, with
``x1(n+31) = (x1(n+3) + x1(n)) mod 2``, ``x1(0) = 1`` and
``x1(1..30) = 0``, ``x2(n+31) = (x2(n+3) + x2(n+2) + x2(n+1) + x2(n)) mod 2``
and ``x2(0..30)`` the bits of ``c_init``, LSB first. Each sequence restarts at
every symbol. ``n_slot`` is the beat's slot tag and ``l`` its symbol tag.

DMRS
   ``c_init = (2^17 (14 n_slot + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31``, with
   ``N_ID`` from ``DMRS_ID``. The RE at (even) subcarrier ``k`` uses
   ``c(k)`` and ``c(k + 1)``.

TRS of point p (A or B)
   ``c_init = (2^10 (14 n_slot + l + 1)(2 n_ID + 1) + n_ID) mod 2^31``, with
   ``n_ID`` from ``TRS_ID_A`` or ``TRS_ID_B``. Point A's TRS REs lie at
   ``k = 4 m``, point B's at ``k = 4 m + 2``, and RE ``m`` uses
   ``c(2m)`` and ``c(2m + 1)``.

The sequence is indexed from subcarrier 0 of the carrier, not from the
allocation, so the generators must reach the index of the first pilot that a
symbol delivers however far into the carrier it lies.

Descrambling
   With ``s = (1 - 2 c(i)) + j (1 - 2 c(i + 1))`` for the RE's sequence index
   ``i``, the descrambled RE is ``d = x * conj(s)``, exactly (18 bits each
   part). As ``s`` only takes the values +-1 +-j, this is sign changes and one
   addition.

DMRS observations
-----------------

DMRS uses CDM group 0 of type 1 (every even subcarrier) with ports 0 and 1.
OCC pair ``j`` of carrier PRB ``p`` (``j`` = 0, 1, 2) is the two REs at
``k0 = 12 p + 4 j`` and ``k1 = k0 + 2``. For each antenna the two layers'
observations are

* ``y0 = sat(rnd(d(k0) + d(k1), 2))``,
* ``y1 = sat(rnd(d(k0) - d(k1), 2))``,

each part separately. A pair is present only when both of its REs were
accepted. Within the allocation, pair ``j`` of allocation PRB ``p'``
(carrier PRB ``F + p'``) has the pair index ``q = 3 p' + j``. Observation
``o`` (0 to 11) of every context of bundle ``b`` is pair ``q = 12 b + o``.
An observation is missing if its pair lies beyond the allocation (the last
bundle of an allocation whose size is no multiple of 4) or was not delivered.

A missing observation gives an empty slot, which passes the state through the
update unchanged. An observation is known to be missing as soon as a beat with
a higher subcarrier, or a beat of another symbol, has been accepted, or the
symbol's ``pilot_last`` has been accepted.

Schedule of a DMRS symbol
-------------------------

A DMRS symbol updates every context of the allocation exactly once per
observation, 12 times, in context order. The contexts are cut into groups of
12 (the last group may be shorter). A group runs in lock-step for 144 update
slots: slot ``t`` of a group (0 to 143) carries observation ``floor(t / 12)``
of the group's context ``t mod 12``. With one lane, context ``c`` enters its
first update as predicted from the bank, its result returns to the lane's
first stage 12 cycles later for the next observation, and after its twelfth
update it is written back and sent to the equalizer. So estimates leave in
context order, one per context and DMRS symbol.

The loop holds only when a slot is due and its observation has neither
arrived nor been found missing. An observation has arrived once its
reorder-buffer write has committed or can be forwarded from the write queue.

Throughput
   A 273-PRB symbol takes 46 groups x 144 = 6,624 slots. The throughput figure
   counts from the first accepted beat of the symbol to the last of its 552
   estimates, with every RE offered in order (one beat a cycle from
   subcarrier 0), ``est_ready`` high and its first beat offered at least 300
   cycles after the end of a second TRS symbol, and must not exceed 6,700
   cycles. A symbol offered sooner first waits for the new steps. The
   first group needs pair 0 of bundle 1, whose second RE is subcarrier 50, by
   its ninth slot, so about 60 cycles of fill and 16 of drain remain.

Prediction
----------

Each context is predicted when it is read from the bank for a DMRS symbol,
with the rotation factors ``R_A``, ``R_B`` and ``R_AB`` of that symbol:

* ``g1' = sat(rnd(g1 * R_A, 14))``, ``g2' = sat(rnd(g2 * R_B, 14))``,
* ``P12' = sat(rnd(P12 * R_AB, 14))``,
* ``P11' = sat(P11 + q_A)``, ``P22' = sat(P22 + q_B)``,

with complex products ``(a + jb)(c + js) = (ac - bs) + j(as + bc)``.

Process noise per point
   ``q_A`` and ``q_B`` are the process noise of points A and B, signed Q1.14.
   In release 1.0 both are ``NOISE_Q``. In release 1.1 ``q_A`` is
   ``NOISE_Q``, and ``q_B`` is bits 15:0 of ``NOISE_Q_B`` while its bit 16
   (``separate``) is set and ``NOISE_Q`` while it is clear. Since
   ``separate`` resets to 0, release 1.1 predicts exactly as release 1.0
   until software sets it. For example, with ``NOISE_Q`` = 0x0040 and
   ``NOISE_Q_B`` = 0x1_FF00, the predictor adds 64 LSB to P11 and takes 256
   from P22 of every context.

Rotation factors
   Let ``step_A`` and ``step_B`` be the phase steps per symbol (16-bit binary
   angles, pi = 32768) and ``D`` the symbols elapsed since the previous DMRS
   symbol: ``D = 14 ((n_slot - n_prev) mod 20) + (l - l_prev)``, plus 280 if
   that is zero or less, taken from the tags of the DMRS symbol's first
   offered beat. The first DMRS symbol after an initialization sweep has
   ``D = 0``. Gaps of a frame (280 symbols) or more are not tracked, and the
   tracker must be enabled again after one: software disables the tracker
   and enables it again, by two commits made before the first beat after
   the gap is offered, and waits for ``COMMIT`` to read 0 after each. The
   stream has then been idle for longer than the count of section
   "Configuration and commit", so in releases 1.6 and 1.7 each commit takes
   effect at once (in release 1.7 the disabling one first ends an open TRS
   symbol, within 300 cycles). Releases 1.0 to 1.5 take the disabling commit only at a slot
   boundary, so software resets the core there instead (section "Resets"). Then
   ``phi_A = (step_A D) mod 2^16``, ``phi_B = (step_B D) mod 2^16`` and
   ``phi_AB = (phi_A - phi_B) mod 2^16``, each read as a signed 16-bit angle,
   and each factor is ``cordic_rotate(phi)``.

``cordic_rotate(theta)``
   Start with ``x = 39797`` (0.6072529 in Q1.16), ``y = 0``, ``z = theta``.
   If ``theta >= 16384`` set ``x = -39797`` and ``z = theta - 32768``; if
   ``theta < -16384`` set ``x = -39797`` and ``z = theta + 32768``. Then for
   ``i`` = 0 to 15: if ``z >= 0``, ``x, y, z = x - (y >>> i), y + (x >>> i),
   z - A[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, with
   ``A[i] = round(atan(2^-i) * 32768 / pi)`` (8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0). ``x`` and ``y`` are
   18-bit signed, ``z`` 17-bit signed. The factor is
   ``(sat(rnd(x, 2)), sat(rnd(y, 2)))`` as (cos, sin) in Q1.14.

The factors of a DMRS symbol are made before its first beat is accepted.
``pilot_ready`` stays low until they are ready.

Update
------

One update takes the predicted or returning state and one observation ``y``
of the context, with ``H = [1 1]``:

1. ``e = y - g1 - g2`` (exact, complex).
2. ``u1 = P11 + P12`` and ``u2 = P22 + conj(P12)``, exact and complex (the
   real parts add P11 or P22 to ``P12.re``, the imaginary parts are
   ``P12.im`` and ``-P12.im``).
3. ``D = P11 + P22 + 2 P12.re``. If ``D <= 0`` or the slot is empty, the state
   passes unchanged. Otherwise ``S = D + r`` (``r >= 1``, so ``S >= 2``).
4. Reciprocal. Let ``p = floor(log2 S)`` and ``m = S * 2^(18 - p)``, so that
   ``2^18 <= m < 2^19``. The seed is ``x0 = T[(m >> 12) & 63]`` with
   ``T[i] = round(2^15 / (1 + (i + 0.5) / 64))``. One Newton correction gives
   ``t = rnd(m x0, 18)``, ``x1 = rnd(x0 (65536 - t), 15)``, clamped to at most
   32768. Read as a Q1.14 number, ``S`` then has the reciprocal
   ``x1 * 2^(-1 - p)``.
5. Gains. ``K1 = sat(rnd(u1 x1, p + 2))`` and ``K2 = sat(rnd(u2 x1, p + 2))``,
   each part separately, in Q2.13.
6. State. ``g1 = sat(g1 + rnd(K1 e, 13))``, ``g2 = sat(g2 + rnd(K2 e, 13))``,
   ``P11 = sat(P11 - rnd(Re(K1 conj(u1)), 13))``,
   ``P22 = sat(P22 - rnd(Re(K2 conj(u2)), 13))`` and
   ``P12 = sat(P12 - rnd(K1 conj(u2), 13))``.

Each ``rnd`` of a complex product rounds its real and imaginary sums
separately. The update uses 22 real products: two in the Newton step, four for
the gains, eight for ``K e`` and eight for the covariance.

The guard in step 3 covers a case that rounding creates at low noise. The
rounding of ``K u`` can take slightly more from P11, P22 and P12 than the exact
update would, and at low ``q`` and ``r`` D then reaches zero or goes below it,
although the true D is never below zero. S would then fall below r, or to
zero, where the reciprocal is undefined. From P11 = P22 = 16384 and P12 = 0,
with q = 1 and r = 2, the guard fires from the second DMRS symbol on.

Pipeline of the update lane
   The update is cut into 12 register stages by delay, about 750 ps of RVT
   logic at the slow corner each, so that the twelve stages end within 150 ps
   of each other in setup slack. The rounding and saturation of step 6 sit in
   the last stage, ahead of the return to stage 1. The stage budgets from the
   first synthesis are in :doc:`plan`.

Doppler estimate
----------------

For each TRS symbol, point and antenna, the descrambled TRS REs of each
bundle are summed exactly and reduced to ``v = sat(rnd(sum, 4))`` (complex).
A bundle's sum covers the TRS REs of its four PRBs that were accepted. The
first TRS symbol of a slot writes ``v`` of every bundle into the TRS-sum
address of its bank: bits 15:0 and 31:16 hold point A's ``v``, bits 47:32 and
63:48 point B's, and bits 127:64 are zero.

The second TRS symbol of the same slot forms, for each bundle, antenna and
point, ``v2 * conj(v1)`` exactly, with ``v1`` read back from the bank, and
sums these products over bundles and antennas into one exact complex sum
``(X, Y)`` per point. Bundles whose first-symbol sums were not written in this
slot (the first TRS symbol was missed) are left out, and without a first TRS
symbol in the slot nothing is summed.

Once the second TRS symbol has ended, each point's step is made from its sum:

``cordic_vector(X, Y)``
   If ``X = Y = 0`` the step is left as it was. Otherwise let ``s`` be the
   smallest shift from 0 to 26 for which ``X >>> s`` and ``Y >>> s`` both lie
   in [-32768, 32767], and start with ``x = X >>> s``, ``y = Y >>> s``,
   ``z = 0``. If ``x < 0``, set ``x = -x``, ``y = -y`` and ``z = -32768``.
   Then for ``i`` = 0 to 15: if ``y >= 0``, ``x, y, z = x + (y >>> i),
   y - (x >>> i), z + A[i]``, else ``x, y, z = x - (y >>> i), y + (x >>> i),
   z - A[i]``, where ``z`` wraps as a signed 16-bit number. The angle over the
   four symbols is ``z``, and the new step is ``rnd(z, 2)`` as a signed
   16-bit number.

The new steps are made at most 300 cycles after the second TRS symbol has
ended, that is, after its ``pilot_last`` or the next symbol's first beat has
been accepted, or an idle commit has ended it, and every later DMRS symbol uses them: a DMRS symbol whose
first beat comes sooner waits for them. The first TRS symbol
writes the sums of the bundles of the allocation that received TRS REs and
records for each bundle that it did. The record is cleared by a slot change,
a sweep or a core reset, and the second symbol's products use only recorded
bundles. TRS and DMRS REs outside the allocation are ignored.

The steps reset to zero with the core and are kept by
the initialization sweep. ``DOPPLER_STEP`` reads them.

Configuration and commit
------------------------

The register port writes a shadow configuration on ``clk_cfg``. A write of 1
to ``COMMIT`` hands the shadow to the core by a four-phase handshake, and
``COMMIT`` reads 1 until the core has taken it.

* While the tracker is disabled and the core is out of reset, a commit takes
  effect within two ``clk_cfg`` cycles of its ``cfg_ack``.
* While it is enabled, a commit takes effect at the next slot boundary: the
  first offered beat (``pilot_valid`` high, accepted or not) whose slot tag
  differs from the slot of the last processed beat. A beat of a new slot that
  waits unprocessed in the skid buffer is still the boundary, so a commit that
  reaches the core meanwhile takes effect before it. ``pilot_ready`` stays low
  from that beat on until every update, write-back and Doppler access of the
  old slot has finished, so that the old slot ends with the old
  configuration.
* In releases 1.6 and 1.7 an enabled tracker also takes a pending commit
  once it has been idle for 524,288 (2^19) ``clk_core`` cycles in a row, if
  no slot boundary has come first. A cycle is idle when no beat is offered,
  no accepted beat is held, no DMRS symbol is open and ``est_valid`` is low.
  A slot lasts 491,520 cycles, so a stream that has stopped this long has
  ended its slot. Once the count is complete with a commit pending, a TRS
  symbol that the stream left open (no ``pilot_last``) ends as if its last
  beat had carried ``pilot_last``, and the commit is taken when every update,
  write-back and Doppler access of the old slot has finished, the sums or
  the steps of that symbol included. The count runs whether or not a commit
  is pending, so a commit made after such a pause takes effect within 300
  cycles of reaching the core. The next beat must start another slot than
  the last accepted one, which any stream does that paused for less than a
  frame (see "Rotation factors" for longer pauses). Release 1.6 counts a
  cycle as idle only if the Doppler estimator also has no bundle, bank
  access or product in hand, and takes the commit with a TRS symbol still
  open, whose last bundle a sweep then loses.
  Releases 1.0 to 1.5 take a commit of an enabled tracker only at a slot
  boundary.
* A commit that enables a disabled tracker, or that changes the first PRB or
  the size of an enabled one, runs the initialization sweep before the next
  beat is accepted. The sweep writes all 207 addresses of the four banks in
  207 cycles. While it runs, ``pilot_ready`` is low.
* A commit that disables the tracker stops it at the slot boundary.
  ``pilot_ready`` is low while the tracker is disabled. Beats that the skid
  buffer took before the tracker stopped are kept, and are processed after
  the next enabling commit's sweep.
* ``NOISE_R``, ``NOISE_Q``, ``P_INIT`` and bits 15:0 of ``NOISE_Q_B`` are
  signed. ``NOISE_R`` reads back as written, and the core uses the larger of
  ``r`` and 1.
* In release 1.1 ``NOISE_Q_B`` belongs to the shadow configuration and
  follows every rule of this section. Like a change of ``NOISE_Q``, a commit
  that changes only ``NOISE_Q_B`` runs no sweep.
* A commit carries the shadow registers as they are when 1 is written to
  ``COMMIT``.
* While the tracker is enabled and no beat has been accepted since, the first
  offered beat counts as a slot boundary.
* The sweep uses the new ``P_INIT``, forgets the previous DMRS symbol (so the
  next one has D = 0) and keeps the Doppler steps.
* ``SYMBOL_COUNT`` counts a DMRS symbol once all its estimates are made. A
  symbol cut short by a core reset is not counted.

Resets
------

Each domain has its own active-low reset, synchronized in its own domain and
then used as a synchronous reset. Every clock gate is open while its
domain's reset is asserted.

Core reset alone
   From the third ``clk_core`` edge after ``rst_core_n`` falls until two
   cycles after it rises, ``pilot_ready`` and ``est_valid`` are low. A beat
   or estimate transferred at the first two edges is lost with the rest of
   the work in flight, and every update, estimate and Doppler step in flight
   is lost. Releases 1.0 to 1.5 lower the two outputs one edge later, so a
   transfer at the third edge is lost too. The core comes out disabled, with the
   reset values of its configuration, and the bank contents are undefined.
   ``STATUS.core_reset`` reads 1 while the core is in reset and
   ``STATUS.core_was_reset`` is set until read (in release 1.5, until a
   clearing write, section "Release 1.5: status register changes"). Power-up
   counts as a core reset, and a configuration reset clears the bit. After a
   core reset that overlaps a configuration reset, as at power-up, the bit may
   read 0 or 1. Register reads of core
   values are answered during the reset (with zero), never left hanging.
   Software must commit again to enable the tracker, which runs the sweep.
   A commit that is still pending when the core reset ends is taken at once.
   The pass-through registers have no reset, so the equalizer's bus is not
   interrupted.

Configuration reset alone
   From the third ``clk_cfg`` edge after ``rst_cfg_n`` falls until two
   cycles after it rises, ``cfg_ack`` is low and no request is taken. A
   request answered at the first two edges is answered as usual. Releases
   1.0 to 1.5 lower ``cfg_ack`` one edge later.
   The shadow registers return to their reset values, a commit in progress is
   dropped and the core keeps its last committed configuration and runs on.

Modes
-----

============  ========  ==============================  ===============
Mode          Name      Clocks                          Held
============  ========  ==============================  ===============
Functional    func      both at speed                   ``scan_en`` = 0
Scan shift    shift     both at 100 MHz                 ``scan_en`` = 1
============  ========  ==============================  ===============

Scan is full, with eight chains stitched after placement. Chains 0 to 6 hold
the ``clk_core`` registers and chain 7 the ``clk_cfg`` registers, and no chain
ends on a synchronizer's first stage. Every clock gate passes the clock while
``scan_en`` is high. The SRAM enables are forced off while ``scan_en`` is
high.

Release 1.3: SRAM clock gates
-----------------------------

In release 1.3 each SRAM wrapper (``sram_256x64``, ``sram_256x128``) clocks
its macro through a ``clock_gate`` of its own. The gate's enable is the
macro's chip enable, ``enable & ~scan_en``, which also still drives the
macro's ``ce_in``; its test enable is ``scan_en``.

Functional mode
   The macro sees a rising clock edge only in a cycle whose chip enable is
   high, and a read or write still needs the enable in its own cycle, as
   before. In a disabled cycle the macro is not clocked, so its read data
   holds the last word read; the wrapper's read register takes the data only
   in the cycle after a read, so nothing at a port or register changes.
Scan shift
   ``scan_en`` opens the gate, so the macro is clocked in every shift cycle
   with ``ce_in`` low: it is neither read nor written, and its pins are timed
   in shift mode as in functional mode.
Capture
   With ``scan_en`` low the gate follows the chip enable as in functional
   mode, whose value then comes from the scan state.
Reset
   The SRAM gates have no reset and are not opened by a reset, unlike the
   register gates (section "Resets"): during a core reset each follows its
   chip enable as in any other cycle. No register is behind them, and the
   bank contents are undefined after a core reset in every release.

Release 1.5: status register changes
------------------------------------

Release 1.5 changes the register port in three ways and nothing else. It is
built as a metal-only change on release 1.4's layout (:doc:`plan`).

``ID``
   Reads 0x4354_0002. The low half counts revisions of the register map:
   releases 1.0 to 1.4 read 0x4354_0001, and release 1.5 is the first in
   which an existing field behaves differently, so a driver tells the two
   maps apart by it.

``STATUS.core_was_reset`` (bit 1), write-1-to-clear
   A read no longer clears the flag. A write to ``STATUS`` with bit 1 high
   clears it; every other bit of the write is ignored, and a write with bit 1
   low changes nothing. A configuration reset clears it, and power-up counts
   as a core reset, as before.

   The flag is set at every ``clk_cfg`` edge while the synchronized core
   reset is high, and once more at the edge where the core's reset notice
   arrives. The set wins over a clearing write in the same cycle, so a
   clearing write has no effect (it is acknowledged as usual):

   * while ``STATUS.core_reset`` reads 1: from two ``clk_cfg`` edges after
     the core reset starts (``rst_core_n`` low, through the core's two-stage
     synchronizer) until two ``clk_cfg`` edges after it ends. A request that
     the block takes in the first ``clk_cfg`` cycle after ``rst_core_n``
     rises falls in this window;
   * in the ``clk_cfg`` cycle in which the reset notice arrives, two or three
     ``clk_cfg`` edges after the core reset starts, which lies inside the
     window above for any reset longer than three ``clk_cfg`` cycles. In
     release 1.7 the notice of a core reset that starts less than 30
     ``clk_core`` cycles after another has ended can arrive up to eight
     ``clk_cfg`` edges after ``rst_core_n`` rises. A ``STATUS`` read
     requested after that rise is answered with ``core_reset`` = 1, or only
     once the notice has arrived.

   A driver that finds bit 1 set waits until ``STATUS.core_reset`` reads 0,
   then writes 0x2 to ``STATUS``. A flag that is set again later shows a
   later core reset.

``STATUS.busy`` (bit 4), read-only
   Reads 1 while the block holds work that a core reset would lose: an
   accepted beat that the ingress has not yet processed, or a DMRS symbol
   whose estimates have not all been taken at the estimate port. It is the
   OR, in the core, of

   * the ingress's held beats: its pin, spare and head registers, the stage
     register in the cycle after a beat is processed, and the start of a
     DMRS symbol on its way to the scheduler (the cycle after that);
   * the scheduler's open DMRS symbol, from the cycle after its start until
     the cycle after its last write-back;
   * ``est_valid``, which is high whenever the egress holds an estimate.

   It rises in the ``clk_core`` cycle after the first beat is accepted and
   has no gap until the cycle in which the symbol's last estimate is
   transferred (``est_valid`` and ``est_ready`` high); it is 0 in the cycle
   after that, unless more beats have been accepted. Like ``enabled`` and
   ``sweeping`` it is sampled in the core when the read reaches it, and it
   reads 0 while the core is in reset (``STATUS.core_reset`` = 1). It does
   not cover a Doppler step being computed from a TRS symbol that has been
   processed, nor the sweep, which has its own bit; a beat of a TRS or data
   symbol counts only until the cycle after it is processed.

   Software polls ``busy`` before a core reset or a disable; once it reads 0
   with no beat offered, no accepted beat or estimate is lost by the reset.

Outcomes where a clearing write meets a reset
   ==================================================  ===========================================
   Requests that meet                                  Outcome
   ==================================================  ===========================================
   Clearing write while ``core_reset`` reads 1         No effect; bit 1 reads 1 after it.
   Clearing write in the first ``clk_cfg`` cycle       No effect (the synchronized reset is still
   after ``rst_core_n`` rises                          high); bit 1 reads 1.
   Clearing write after ``core_reset`` reads 0         Clears the flag; the next read gives 0 (for
                                                       release 1.7 after two close core resets, see
                                                       ``core_was_reset`` above).
   Core reset starting in the cycle of a clearing      The write clears the flag at that edge; the
   write                                               synchronized reset sets it again a few
                                                       ``clk_cfg`` edges later, so reads during the
                                                       reset give 0x3.
   Configuration reset                                 Clears the flag, as in every release.
   ==================================================  ===========================================

RTL freeze
----------

The RTL in ``rtl/`` is frozen at commit ``434c26a``, the last change to it. A
whole layout and sign-off run of that RTL called for no further change. From
here on, an RTL change needs a reason from a report, a review finding or a
failing test, and is listed in this section with that reason.

Release 1.1 leaves ``rtl/`` as it is. Its RTL and testbench changes are one
patch, ``eco/noise.patch``, which the build applies to a copy in
``build/noise/``. The patch adds ``NOISE_Q_B`` to the register block and
point B's ``q`` to the predictor, for the per-point process noise that
release 1.1 adds to the function.

Release 1.3 leaves ``rtl/`` and ``eco/noise.patch`` as they are. Its RTL
change is a patch of its own, ``eco/sram_gating.patch``, which the build
applies after ``eco/noise.patch`` to a copy in ``build/sram_gating/``. It
puts the SRAM clock gates into the two SRAM wrappers, for the SRAM clock
power that release 1.2's record found (``runs/release_1_2.rst``). The
testbench runs unchanged on that copy.

Release 1.5 leaves ``rtl/`` and both earlier patches as they are. Its RTL,
testbench and case changes are a patch of its own, ``eco/status.patch``,
which the build applies after the other two to a copy in ``build/status/``.
It makes ``STATUS.core_was_reset`` write-1-to-clear, adds ``STATUS.busy`` and
changes ``ID``, for the register-port changes that software asked for and
findings DR-25 and DR-26 (:doc:`design_review`).

Release 1.6 leaves ``rtl/`` and the three earlier patches as they are. Its
RTL and testbench changes are ``eco/repairs.patch``, which the build applies
after the other three to a copy in ``build/repairs/``, and its cases are new
folders in ``tests/cases/``. It mends ten defects that cases at the ports
showed in every earlier release, findings DR-27 to DR-36
(:doc:`design_review`), and adds the idle commit and the reset gating of
the ports above. The register map and ``ID`` are release 1.5's.

Release 1.7 leaves ``rtl/`` and release 1.6's four patches as they are. Its
RTL and unit-bench changes are ``eco/mends.patch``, which the build applies
after the other four to a copy in ``build/mends/``, and its cases are new
folders in ``tests/cases/``. It mends two paths that release 1.6's own
mends left open, findings DR-37 and DR-38 (:doc:`design_review`): the idle
commit ends an open TRS symbol first (section "Configuration and commit"),
and the core's reset notice closes only on an acknowledge that rose after
the core saw it low. The register map and ``ID`` are release 1.6's.
