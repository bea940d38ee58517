# Channel tracker, bit-exact: unit functions and the transaction model

from model.arith import rnd, sat, to_signed, pack16, unpack16


# Context state

def pack_state(state):
    word = 0
    for index, field in enumerate(state):
        word |= (field & 0xFFFF) << (16 * index)
    return word


def unpack_state(word):
    return tuple(to_signed(word >> (16 * index), 16) for index in range(8))


def initial_state(p_init):
    p = to_signed(p_init, 16)
    return (0, 0, 0, 0, p, p, 0, 0)


# Reciprocal seed table

def _seed(i):
    # round(2^15 / (1 + (i + 0.5) / 64)) = round(2^22 / (129 + 2 i)), never a tie
    denominator = 129 + 2 * i
    return ((1 << 23) + denominator) // (2 * denominator)


RECIPROCAL_SEED = tuple(_seed(i) for i in range(64))


def reciprocal(S):
    """Return (x1, p) with 1/S = x1 * 2^(-1-p) for S read as Q1.14."""
    p = S.bit_length() - 1
    m = S << (18 - p)
    x0 = RECIPROCAL_SEED[(m >> 12) & 63]
    t = rnd(m * x0, 18)
    x1 = rnd(x0 * (65536 - t), 15)
    if x1 > 32768:
        x1 = 32768
    return x1, p


# Update

def gains(state, r):
    """(K1.re, K1.im, K2.re, K2.im) in Q2.13, or None where the guard of step 3 fires."""
    _, _, _, _, p11, p22, p12re, p12im = state
    d = p11 + p22 + 2 * p12re
    if d <= 0:
        return None

    x1, p = reciprocal(d + r)
    shift = p + 2
    return (sat(rnd((p11 + p12re) * x1, shift)), sat(rnd(p12im * x1, shift)),
            sat(rnd((p22 + p12re) * x1, shift)), sat(rnd(-p12im * x1, shift)))


def update(state, y, present, r):
    g1re, g1im, g2re, g2im, p11, p22, p12re, p12im = state
    if not present:
        return state

    k = gains(state, r)
    if k is None:
        return state
    k1re, k1im, k2re, k2im = k

    ere = y[0] - g1re - g2re
    eim = y[1] - g1im - g2im
    u1re = p11 + p12re
    u1im = p12im
    u2re = p22 + p12re
    u2im = -p12im

    g1re = sat(g1re + rnd(k1re * ere - k1im * eim, 13))
    g1im = sat(g1im + rnd(k1re * eim + k1im * ere, 13))
    g2re = sat(g2re + rnd(k2re * ere - k2im * eim, 13))
    g2im = sat(g2im + rnd(k2re * eim + k2im * ere, 13))

    new_p11 = sat(p11 - rnd(k1re * u1re + k1im * u1im, 13))
    new_p22 = sat(p22 - rnd(k2re * u2re + k2im * u2im, 13))
    new_p12re = sat(p12re - rnd(k1re * u2re + k1im * u2im, 13))
    new_p12im = sat(p12im - rnd(k1im * u2re - k1re * u2im, 13))

    return (g1re, g1im, g2re, g2im, new_p11, new_p22, new_p12re, new_p12im)


def guard_fires(state):
    """True when update step 3 passes a present observation through."""
    return state[4] + state[5] + 2 * state[6] <= 0


# Prediction

def _rotate(re, im, factor):
    c, s = factor
    return sat(rnd(re * c - im * s, 14)), sat(rnd(re * s + im * c, 14))


def predict(state, factor_a, factor_b, factor_ab, q, q_b=None):
    """q_b is point B's q, the same as q when left out."""
    if q_b is None:
        q_b = q
    g1re, g1im, g2re, g2im, p11, p22, p12re, p12im = state
    g1re, g1im = _rotate(g1re, g1im, factor_a)
    g2re, g2im = _rotate(g2re, g2im, factor_b)
    p12re, p12im = _rotate(p12re, p12im, factor_ab)
    return (g1re, g1im, g2re, g2im, sat(p11 + q), sat(p22 + q_b), p12re, p12im)


# CORDIC

# round(atan(2^-i) * 32768 / pi), in the binary angle unit (pi = 32768)
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
              41, 20, 10, 5, 3, 1, 1, 0)

CORDIC_GAIN_INVERSE = 39797


def cordic_rotate(theta):
    """(cos, sin) of a 16-bit binary angle, Q1.14."""
    x = CORDIC_GAIN_INVERSE
    y = 0
    z = theta
    if theta >= 16384:
        x = -CORDIC_GAIN_INVERSE
        z = theta - 32768
    elif theta < -16384:
        x = -CORDIC_GAIN_INVERSE
        z = theta + 32768

    for i, angle in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x = to_signed(x, 18)
        y = to_signed(y, 18)
        z = to_signed(z, 17)

    return sat(rnd(x, 2)), sat(rnd(y, 2))


def cordic_vector(X, Y):
    """Step per symbol from the four-symbol correlation, or None for a zero sum."""
    if X == 0 and Y == 0:
        return None

    shift = 0
    while shift < 26 and not (-32768 <= (X >> shift) <= 32767
                              and -32768 <= (Y >> shift) <= 32767):
        shift += 1
    x = X >> shift
    y = Y >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, -32768

    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z = to_signed(z, 16)

    return to_signed(rnd(z, 2), 16)


def rotation_factors(step_a, step_b, delta):
    phi_a = to_signed(step_a * delta, 16)
    phi_b = to_signed(step_b * delta, 16)
    phi_ab = to_signed(phi_a - phi_b, 16)
    return cordic_rotate(phi_a), cordic_rotate(phi_b), cordic_rotate(phi_ab)


# Gold sequences

def gold_bits(c_init, count):
    """c(0 .. count-1) of the length-31 Gold sequence."""
    length = count + 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    x1.extend([0] * length)
    x2.extend([0] * length)
    for n in range(length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(count)]


def dmrs_c_init(slot, symbol, n_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def trs_c_init(slot, symbol, n_id):
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * n_id + 1) + n_id) % (1 << 31)


def descramble(x, c0, c1):
    """x conj(s) with s = (1 - 2 c0) + j (1 - 2 c1)"""
    s_re = 1 - 2 * c0
    s_im = 1 - 2 * c1
    return x[0] * s_re + x[1] * s_im, x[1] * s_re - x[0] * s_im


# Registers

ID_VALUE = 0x43540001
ID_VALUE_1_5 = 0x43540002

REG_ID = 0x000
REG_CONTROL = 0x001
REG_COMMIT = 0x002
REG_STATUS = 0x003
REG_ALLOCATION = 0x004
REG_NOISE_R = 0x005
REG_NOISE_Q = 0x006
REG_P_INIT = 0x007
REG_DMRS_SYMBOLS = 0x008
REG_TRS_SYMBOLS = 0x009
REG_DMRS_ID = 0x00A
REG_TRS_ID_A = 0x00B
REG_TRS_ID_B = 0x00C
REG_NOISE_Q_B = 0x00E
REG_DOPPLER_STEP = 0x010
REG_SYMBOL_COUNT = 0x011
REG_ESTIMATE_COUNT = 0x012

RELEASES = ('1.0', '1.1', '1.5', '1.6', '1.7')

# Releases with the ID, STATUS and busy of release 1.5
STATUS_RELEASES = ('1.5', '1.6', '1.7')

# Releases with the idle commit
IDLE_COMMIT_RELEASES = ('1.6', '1.7')

# STATUS fields
STATUS_CORE_RESET = 1 << 0
STATUS_CORE_WAS_RESET = 1 << 1
STATUS_ENABLED = 1 << 2
STATUS_SWEEPING = 1 << 3
STATUS_BUSY = 1 << 4

# shadow configuration of release 1.0: address -> (reset value, writable bits)
CONFIG_REGISTERS = {
    REG_CONTROL: (0x0000_0000, 0x0000_0001),
    REG_ALLOCATION: (0x0111_0000, 0x01FF_01FF),
    REG_NOISE_R: (0x0100, 0xFFFF),
    REG_NOISE_Q: (0x0010, 0xFFFF),
    REG_P_INIT: (0x4000, 0xFFFF),
    REG_DMRS_SYMBOLS: (0x0804, 0x3FFF),
    REG_TRS_SYMBOLS: (0x84, 0xFF),
    REG_DMRS_ID: (0, 0xFFFF),
    REG_TRS_ID_A: (0, 0x3FF),
    REG_TRS_ID_B: (1, 0x3FF),
}

# Release 1.1 adds point B's q in bits 15:0 and separate in bit 16.
NOISE_Q_B_SEPARATE = 1 << 16
CONFIG_REGISTERS_1_1 = dict(CONFIG_REGISTERS)
CONFIG_REGISTERS_1_1[REG_NOISE_Q_B] = (0, 0x1_FFFF)


def config_registers(release):
    if release not in RELEASES:
        raise ValueError('unknown release %r' % (release,))
    return CONFIG_REGISTERS if release == '1.0' else CONFIG_REGISTERS_1_1


# Release 1.6 takes a pending commit of an enabled tracker once the tracker
# has been idle for this many clk_core cycles in a row. The model decides
# only where its bounds on the idle count clear the threshold by the margin,
# which covers the commit's crossing and the cycles the block needs to notice
# that its work has ended.
IDLE_COMMIT_CYCLES = 1 << 19
IDLE_COMMIT_MARGIN = 1024

CONTEXT_ADDRESSES = 138
TRS_SUM_BASE = 138
SWEEP_ADDRESSES = 207
OBSERVATIONS = 12


class TrackerError(Exception):
    pass


def reset_configuration(release='1.1'):
    return {address: value for address, (value, _) in config_registers(release).items()}


class _Symbol:
    def __init__(self, slot, symbol, kind):
        self.slot = slot
        self.symbol = symbol
        self.kind = kind
        self.last_subcarrier = -1
        self.pairs = {}
        self.trs_sums = {}


class Tracker:
    """Transaction model of the whole block.

    beat() takes accepted beats only. Estimates collect in self.estimates in
    output order as dicts with data, antenna, layer, bundle, slot and symbol.
    A core reset appends a reset marker, a dict with marker True and the other
    keys None.

    release picks the register map and the predictor: '1.0' adds NOISE_Q to
    P11 and P22 and has no register at 0x00E, '1.1' adds NOISE_Q_B, and
    '1.5' is '1.1' with STATUS.core_was_reset write-1-to-clear, STATUS.busy
    and ID 0x4354_0002. '1.6' is '1.5' plus the idle commit: a pending
    commit of an enabled tracker is also taken once the tracker has been
    idle for IDLE_COMMIT_CYCLES. '1.7' is '1.6' with a TRS or other symbol
    that the stream left open counted as idle, and ended by the idle commit
    before the commit is taken.

    STATUS.busy depends on timing that a transaction model does not have.
    status_busy is True or False where the order of operations alone decides
    it, and None elsewhere. The caller reports the points that bound it:
    estimates_taken() once the block has gone quiet with every estimate
    taken, hold_estimates() while est_ready is held low, and hold_core_reset()
    for accesses made while the synchronized core reset is high.

    The idle count of releases 1.6 and 1.7 depends on timing too. The caller
    reports the time between beats with elapse(), as bounds in clk_core
    cycles, and the model keeps bounds on the count. A commit that the count
    may or may not take raises TrackerError.
    """

    def __init__(self, release='1.1'):
        self.release = release
        self.registers = config_registers(release)
        self.estimates = []
        self.shadow = reset_configuration(release)
        # the power-up reset counts as a core reset
        self.core_was_reset = True
        self.commit_pending = None
        self.guard_count = 0
        self.large_k1_count = 0
        self.writebacks = 0
        self.clearing_writebacks = 0
        self.core_reset_sync = False
        self.estimates_held = False
        self._reset_core()

    def _reset_core(self):
        self.config = reset_configuration(self.release)
        self.banks = [[None] * 256 for _ in range(4)]
        self.step_a = 0
        self.step_b = 0
        self.symbol_count = 0
        self.estimate_count = 0
        self.last_slot = None
        self.current = None
        self.previous_dmrs = None
        self.trs_first_slot = None
        self.sweeps = 0
        self.quiet = True
        self.dmrs_since_hold = False
        self.estimates_waiting = 0
        self.idle_low = 0
        self.idle_high = 0
        self.idle_boundary = False

    # Committed configuration

    @property
    def enabled(self):
        return bool(self.config[REG_CONTROL] & 1)

    def _allocation(self):
        word = self.config[REG_ALLOCATION]
        first = word & 0x1FF
        size = (word >> 16) & 0x1FF
        return first, size, (size + 3) // 4

    def _noise_r(self):
        return max(to_signed(self.config[REG_NOISE_R], 16), 1)

    def _noise_q(self):
        return to_signed(self.config[REG_NOISE_Q], 16)

    def _noise_q_b(self):
        word = self.config.get(REG_NOISE_Q_B, 0)
        if word & NOISE_Q_B_SEPARATE:
            return to_signed(word, 16)
        return self._noise_q()

    # Register port

    @property
    def write_one_to_clear(self):
        return self.release in STATUS_RELEASES

    @property
    def idle_commit(self):
        return self.release in IDLE_COMMIT_RELEASES

    @property
    def idle_ends_symbol(self):
        return self.release == '1.7'

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address in self.registers:
            self.shadow[address] = data & self.registers[address][1]
        elif address == REG_COMMIT and data & 1:
            self.commit()
        elif address == REG_STATUS and self.write_one_to_clear:
            # the set of the synchronized reset wins over the clear
            if data & STATUS_CORE_WAS_RESET and not self.core_reset_sync:
                self.core_was_reset = False

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE_1_5 if self.release in STATUS_RELEASES else ID_VALUE
        if address in self.registers:
            return self.shadow[address]
        if address == REG_COMMIT:
            return 1 if self.commit_pending is not None else 0
        if address == REG_STATUS:
            return self._read_status()
        if self.core_reset_sync:
            return 0
        if address == REG_DOPPLER_STEP:
            return (self.step_a & 0xFFFF) | ((self.step_b & 0xFFFF) << 16)
        if address == REG_SYMBOL_COUNT:
            return self.symbol_count & 0xFFFF
        if address == REG_ESTIMATE_COUNT:
            return self.estimate_count & 0xFFFFFFFF
        return 0

    def _read_status(self):
        value = int(self.core_was_reset) * STATUS_CORE_WAS_RESET
        if self.core_reset_sync:
            return value | STATUS_CORE_RESET
        value |= int(self.enabled) * STATUS_ENABLED
        if not self.write_one_to_clear:
            self.core_was_reset = False
            return value
        if self.status_busy:
            value |= STATUS_BUSY
        return value

    @property
    def status_busy(self):
        """STATUS.busy as the order of operations decides it: True, False or None."""
        if self.core_reset_sync:
            return False
        if self._open_dmrs() or (self.estimates_held and self.dmrs_since_hold):
            return True
        return False if self.quiet else None

    def _open_dmrs(self):
        """A DMRS symbol that cannot have made all its estimates yet."""
        current = self.current
        if current is None or current.kind != 'dmrs':
            return False
        _, _, bundles = current.allocation
        return not all(self._pair_known(current, pair)
                       for pair in range(OBSERVATIONS * bundles))

    def estimates_taken(self):
        """The block has been quiet with every estimate made so far taken."""
        if self.estimates_held and self.dmrs_since_hold:
            raise TrackerError('estimates are held, so they cannot all have been taken')
        self.quiet = True

    def hold_estimates(self, held):
        # ESTIMATE_COUNT counts estimates sent, so those made while held count at the release
        self.estimates_held = held
        self.dmrs_since_hold = False
        self.estimate_count += self.estimates_waiting
        self.estimates_waiting = 0

    def hold_core_reset(self, held):
        """Accesses from now on meet the synchronized core reset (True) or not."""
        self.core_reset_sync = held

    def commit(self):
        if self.commit_pending is not None:
            return
        # the commit carries the shadow as it is at the write
        snapshot = dict(self.shadow)
        if self.enabled:
            self.commit_pending = snapshot
            self._take_idle_commit()
        else:
            self._apply(snapshot)

    # Idle commit (releases 1.6 and 1.7)

    def elapse(self, low, high):
        """Between low and high clk_core cycles pass with no beat offered."""
        if not self.idle_commit:
            return
        if low < 0 or high < low:
            raise ValueError('elapse(%d, %d)' % (low, high))
        if not self.enabled:
            self.idle_low = 0
            self.idle_high = 0
            return
        # Only a drain with no beat since tells that the block's work has ended.
        # Release 1.7 counts with a TRS or other symbol open, but never with a
        # DMRS symbol open.
        if self.idle_ends_symbol:
            symbol_settled = self.current is None or self.current.kind != 'dmrs'
        else:
            symbol_settled = self.current is None
        settled = (self.quiet and symbol_settled
                   and not (self.estimates_held and self.dmrs_since_hold))
        self.idle_low = self.idle_low + low if settled else 0
        self.idle_high += high
        self._take_idle_commit()

    def _take_idle_commit(self):
        if not self.idle_commit or self.commit_pending is None or not self.enabled:
            return
        if self.idle_high < IDLE_COMMIT_CYCLES - IDLE_COMMIT_MARGIN:
            return
        if self.idle_low < IDLE_COMMIT_CYCLES + IDLE_COMMIT_MARGIN:
            raise TrackerError('the idle count lies between %d and %d cycles, so the commit '
                               'may or may not be taken' % (self.idle_low, self.idle_high))
        # The old slot ends with the old configuration, the open symbol included.
        if self.idle_ends_symbol:
            self._end_symbol()
        self._apply(self.commit_pending)
        self.idle_boundary = self.enabled

    def _apply(self, snapshot):
        was_enabled = self.enabled
        old_allocation = self.config[REG_ALLOCATION]
        self.config = snapshot
        self.commit_pending = None
        if not self.enabled:
            self.idle_low = 0
            self.idle_high = 0
            return
        if not was_enabled:
            self.last_slot = None
            self.current = None
            self._sweep()
        elif self.config[REG_ALLOCATION] != old_allocation:
            self._sweep()

    def _sweep(self):
        word = pack_state(initial_state(self.config[REG_P_INIT]))
        for bank in self.banks:
            for address in range(CONTEXT_ADDRESSES):
                bank[address] = word
            for address in range(TRS_SUM_BASE, SWEEP_ADDRESSES):
                bank[address] = 0
        self.previous_dmrs = None
        self.trs_first_slot = None
        self.sweeps += 1

    # Resets

    def core_reset(self):
        if self.current is not None and self.current.kind == 'dmrs':
            self._finish_dmrs(self.current, partial=True)
        self.current = None
        self.estimates.append({'marker': True, 'data': None, 'antenna': None,
                               'layer': None, 'bundle': None, 'slot': None,
                               'symbol': None})
        self._reset_core()
        self.core_was_reset = True
        # A commit left waiting meets a disabled core, so it is taken at once.
        if self.commit_pending is not None:
            snapshot = self.commit_pending
            self.commit_pending = None
            self._apply(snapshot)

    def cfg_reset(self):
        self.shadow = reset_configuration(self.release)
        self.commit_pending = None
        self.core_was_reset = False

    # Pilot stream

    def beat(self, slot, symbol, subcarrier, data128, last):
        # Whether a beat of the old slot tag starts a new slot after an idle
        # commit is left open by the rules.
        if self.idle_boundary and slot == self.last_slot:
            raise TrackerError('beat of slot %d right after an idle commit in that slot' % slot)
        self.idle_boundary = False
        self.idle_low = 0
        self.idle_high = 0
        self.quiet = False

        # The first beat after enabling counts as a slot boundary, so that a
        # commit made before any traffic is taken there.
        boundary = self.last_slot is None or slot != self.last_slot
        if boundary and self.commit_pending is not None:
            self._end_symbol()
            self._apply(self.commit_pending)
        if not self.enabled:
            raise TrackerError('beat offered while the tracker is disabled')

        if boundary:
            self._end_symbol()
            if self.trs_first_slot != slot:
                self.trs_first_slot = None
        current = self.current
        if current is None or current.slot != slot or current.symbol != symbol:
            self._end_symbol()
            current = self._start_symbol(slot, symbol)
        if subcarrier <= current.last_subcarrier:
            raise TrackerError('subcarriers must rise within a symbol')
        current.last_subcarrier = subcarrier
        self.last_slot = slot

        if current.kind == 'dmrs':
            self._dmrs_beat(current, subcarrier, data128)
        elif current.kind in ('trs_first', 'trs_second'):
            self._trs_beat(current, subcarrier, data128)
        if last:
            self._end_symbol()

    def end_of_stream(self):
        self._end_symbol()

    def _start_symbol(self, slot, symbol):
        trs = self.config[REG_TRS_SYMBOLS]
        if (self.config[REG_DMRS_SYMBOLS] >> symbol) & 1:
            current = _Symbol(slot, symbol, 'dmrs')
            self._start_dmrs(current)
        elif symbol == trs & 0xF:
            current = _Symbol(slot, symbol, 'trs_first')
            self._start_trs(current)
        elif symbol == (trs >> 4) & 0xF:
            current = _Symbol(slot, symbol, 'trs_second')
            self._start_trs(current)
        else:
            current = _Symbol(slot, symbol, 'other')
        self.current = current
        return current

    def _end_symbol(self):
        current = self.current
        self.current = None
        if current is None:
            return
        if current.kind == 'dmrs':
            self._finish_dmrs(current, partial=False)
        elif current.kind in ('trs_first', 'trs_second'):
            self._finish_trs(current)

    # DMRS symbols

    def symbol_delta(self, slot, symbol):
        if self.previous_dmrs is None:
            return 0
        previous_slot, previous_symbol = self.previous_dmrs
        delta = 14 * ((slot - previous_slot) % 20) + (symbol - previous_symbol)
        if delta <= 0:
            delta += 280
        return delta

    def _start_dmrs(self, current):
        if self.estimates_held:
            self.dmrs_since_hold = True
        delta = self.symbol_delta(current.slot, current.symbol)
        self.previous_dmrs = (current.slot, current.symbol)
        current.delta = delta
        current.factors = rotation_factors(self.step_a, self.step_b, delta)
        current.allocation = self._allocation()
        c_init = dmrs_c_init(current.slot, current.symbol, self.config[REG_DMRS_ID])
        current.gold = gold_bits(c_init, 3277)

    def _dmrs_beat(self, current, k, data128):
        first, size, _ = current.allocation
        prb = k // 12 - first
        if k & 1 or prb < 0 or prb >= size:
            return
        offset = k % 12
        pair = 3 * prb + offset // 4
        c0 = current.gold[k]
        c1 = current.gold[k + 1]
        res = [descramble(unpack16(data128 >> (32 * a)), c0, c1) for a in range(4)]
        current.pairs.setdefault(pair, [None, None])[(offset % 4) // 2] = res

    def _pair_known(self, current, pair):
        first, size, _ = current.allocation
        if pair >= 3 * size or pair in current.pairs and None not in current.pairs[pair]:
            return True
        second_re = 12 * (first + pair // 3) + 4 * (pair % 3) + 2
        return second_re <= current.last_subcarrier

    def _observations(self, current, pair):
        """Per antenna (y0, y1), or None for a missing pair."""
        first, size, _ = current.allocation
        entry = current.pairs.get(pair)
        if pair >= 3 * size or entry is None or None in entry:
            return None
        result = []
        for a in range(4):
            d0 = entry[0][a]
            d1 = entry[1][a]
            y0 = (sat(rnd(d0[0] + d1[0], 2)), sat(rnd(d0[1] + d1[1], 2)))
            y1 = (sat(rnd(d0[0] - d1[0], 2)), sat(rnd(d0[1] - d1[1], 2)))
            result.append((y0, y1))
        return result

    def _finish_dmrs(self, current, partial):
        _, _, bundles = current.allocation
        factor_a, factor_b, factor_ab = current.factors
        q = self._noise_q()
        q_b = self._noise_q_b()
        r = self._noise_r()

        for bundle in range(bundles):
            pairs = range(OBSERVATIONS * bundle, OBSERVATIONS * (bundle + 1))
            if partial and not all(self._pair_known(current, pair) for pair in pairs):
                return
            observations = [self._observations(current, pair) for pair in pairs]
            for antenna in range(4):
                bank = self.banks[antenna]
                for layer in range(2):
                    address = 2 * bundle + layer
                    if bank[address] is None:
                        raise TrackerError('context read before the sweep')
                    state = predict(unpack_state(bank[address]),
                                    factor_a, factor_b, factor_ab, q, q_b)
                    for observation in observations:
                        if observation is None:
                            continue
                        if guard_fires(state):
                            self.guard_count += 1
                            continue
                        # K1.re of 1.0 or more, or below -1.0
                        if not -8192 <= gains(state, r)[0] < 8192:
                            self.large_k1_count += 1
                        state = update(state, observation[antenna][layer], True, r)
                    word = pack_state(state)
                    if bank[address] & ~word:
                        self.clearing_writebacks += 1
                    self.writebacks += 1
                    bank[address] = word
                    self.estimates.append({
                        'data': word & ((1 << 64) - 1),
                        'antenna': antenna,
                        'layer': layer,
                        'bundle': bundle,
                        'slot': current.slot,
                        'symbol': current.symbol,
                    })
                    if self.estimates_held and self.dmrs_since_hold:
                        self.estimates_waiting += 1
                    else:
                        self.estimate_count += 1

        if not partial:
            self.symbol_count += 1

    # TRS symbols and the Doppler estimate

    def _start_trs(self, current):
        current.allocation = self._allocation()
        current.gold = []
        for register in (REG_TRS_ID_A, REG_TRS_ID_B):
            c_init = trs_c_init(current.slot, current.symbol, self.config[register])
            current.gold.append(gold_bits(c_init, 1638))

    def _trs_beat(self, current, k, data128):
        first, size, _ = current.allocation
        prb = k // 12 - first
        if k & 1 or prb < 0 or prb >= size:
            return
        point = (k % 4) // 2
        m = k // 4
        gold = current.gold[point]
        bundle = prb // 4
        for a in range(4):
            d = descramble(unpack16(data128 >> (32 * a)), gold[2 * m], gold[2 * m + 1])
            key = (bundle, a, point)
            total = current.trs_sums.get(key, (0, 0))
            current.trs_sums[key] = (total[0] + d[0], total[1] + d[1])

    def _bundle_sum(self, current, bundle, antenna, point):
        total = current.trs_sums.get((bundle, antenna, point), (0, 0))
        return sat(rnd(total[0], 4)), sat(rnd(total[1], 4))

    def _finish_trs(self, current):
        _, _, bundles = current.allocation
        # Every bundle of the allocation is written, with zero where no TRS RE
        # was taken, so no sum of an earlier slot is left behind.
        if current.kind == 'trs_first':
            for bundle in range(bundles):
                for antenna in range(4):
                    va = self._bundle_sum(current, bundle, antenna, 0)
                    vb = self._bundle_sum(current, bundle, antenna, 1)
                    self.banks[antenna][TRS_SUM_BASE + bundle] = pack16(*va) | (pack16(*vb) << 32)
            self.trs_first_slot = current.slot
            return

        sums = [[0, 0], [0, 0]]
        if self.trs_first_slot == current.slot:
            for bundle in range(bundles):
                for antenna in range(4):
                    word = self.banks[antenna][TRS_SUM_BASE + bundle]
                    for point in range(2):
                        v1 = unpack16(word >> (32 * point))
                        v2 = self._bundle_sum(current, bundle, antenna, point)
                        sums[point][0] += v2[0] * v1[0] + v2[1] * v1[1]
                        sums[point][1] += v2[1] * v1[0] - v2[0] * v1[1]
        step = cordic_vector(*sums[0])
        if step is not None:
            self.step_a = step
        step = cordic_vector(*sums[1])
        if step is not None:
            self.step_b = step
