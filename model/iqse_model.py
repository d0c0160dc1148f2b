"""Reference model of iqse, bit-accurate and cycle-accurate at the top-level ports.

Each call of Iqse.step() takes the inputs of one clk cycle, returns the outputs
seen during that cycle and then applies the rising edge that ends it. The work
that the hardware spreads over clk_adapt cycles (walk, gradient send, tap
broadcast) is done at one edge, the one at which the specification's schedule
lets its result be seen: the walk at T+10, the update at T+44 and the commit
at T+3 of the following window.
"""

import math
from collections import namedtuple

ID_VALUE = 0x49515345
UNITY_TAP = 256
IDENTITY_ACC = UNITY_TAP << 10
WINDOW = 64
PARTITIONS = 4
SYMBOLS = 8

# Tap order of the TAP registers and of the taps_x/taps_y buses
H_II_NEXT, H_II_CENTRE, H_II_PREVIOUS, H_IQ, H_QQ_NEXT, H_QQ_CENTRE, H_QQ_PREVIOUS, H_QI = range(8)
IDENTITY_TAPS = (0, UNITY_TAP, 0, 0, 0, UNITY_TAP, 0, 0)

# Gradient sums in the order of the adapt_grad words: hII(-1), hII(0), hII(1),
# hQQ(-1), hQQ(0), hQQ(1), hIQ, hQI, EI, EQ
GRADIENT_TO_TAP = (H_II_NEXT, H_II_CENTRE, H_II_PREVIOUS, H_QQ_NEXT, H_QQ_CENTRE,
                   H_QQ_PREVIOUS, H_IQ, H_QI)

# Register addresses
ADDR_ID = 0x000
ADDR_CONTROL = 0x001
ADDR_LOOP_GAIN = 0x002
ADDR_ADAPT_GAIN = 0x003
ADDR_LOG_CONTROL = 0x004
ADDR_LOG_STATUS = 0x005
ADDR_UPDATES = 0x006
ADDR_TAP_X = 0x010
ADDR_TAP_Y = 0x018
ADDR_PHASE_X = 0x020
ADDR_FREQ_X = 0x021
ADDR_PHASE_Y = 0x022
ADDR_FREQ_Y = 0x023
ADDR_LOG = 0x400

OPCODE_NONE, OPCODE_WRITE, OPCODE_READ, OPCODE_RESERVED = range(4)
STATUS_NONE, STATUS_WRITE, STATUS_READ, STATUS_ERROR = range(4)

# Edge offsets from a window start T_V
GRADIENT_FIRST = 18
UPDATE_COMPLETE = 44
LOG_OFFER = 46
COMMIT = 3
WALK_START = 10


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap24(value):
    return value & 0xFFFFFF


def table_entry(angle_index):
    # No entry falls on a half, so Python's round() is plain rounding here
    angle = 2.0 * math.pi * angle_index / 256.0
    return round(128.0 * math.sin(angle)), round(128.0 * math.cos(angle))


SINE_TABLE = tuple(table_entry(k)[0] for k in range(256))
COSINE_TABLE = tuple(table_entry(k)[1] for k in range(256))


def sincos_of_phase(phase):
    index = (phase >> 16) & 0xFF
    return SINE_TABLE[index], COSINE_TABLE[index]


# Data path arithmetic

def rotate(x_i, x_q, sine, cosine):
    r_i = sat((x_i * cosine + x_q * sine + 64) >> 7, 7)
    r_q = sat((x_q * cosine - x_i * sine + 64) >> 7, 7)
    return r_i, r_q


def filter_symbol(taps, previous, centre, following):
    """Output (yI, yQ) of the symbol k at `centre` from rotated slots k-1, k and k+1."""
    sum_i = (taps[H_II_NEXT] * following[0] + taps[H_II_CENTRE] * centre[0]
             + taps[H_II_PREVIOUS] * previous[0] + taps[H_IQ] * centre[1] + 128)
    sum_q = (taps[H_QQ_NEXT] * following[1] + taps[H_QQ_CENTRE] * centre[1]
             + taps[H_QQ_PREVIOUS] * previous[1] + taps[H_QI] * centre[0] + 128)
    return sat(sum_i >> 8, 8), sat(sum_q >> 8, 8)


def slice_component(value):
    """Return (decision, code, error) of one soft component."""
    if value < -16:
        decision, code = -24, 0b00
    elif value < 0:
        decision, code = -8, 0b01
    elif value < 16:
        decision, code = 8, 0b11
    else:
        decision, code = 24, 0b10
    return decision, code, sat(value - decision, 6)


def phase_detect(error_i, error_q, decision_i, decision_q):
    return error_q * (decision_i // 8) - error_i * (decision_q // 8)


# Window words

Word = namedtuple("Word", "r_i_a r_q_a r_i_b r_q_b e_i_a e_q_a e_i_b e_q_b "
                          "d_i_a d_q_a d_i_b d_q_b valid overhead")


def pack_word(word):
    fields = ((word.r_i_a, 0, 7), (word.r_q_a, 7, 7), (word.r_i_b, 14, 7),
              (word.r_q_b, 21, 7), (word.e_i_a, 28, 6), (word.e_q_a, 34, 6),
              (word.e_i_b, 40, 6), (word.e_q_b, 46, 6), (word.d_i_a, 52, 2),
              (word.d_q_a, 54, 2), (word.d_i_b, 56, 2), (word.d_q_b, 58, 2),
              (word.valid, 60, 1), (word.overhead, 61, 1))
    packed = 0
    for value, low, width in fields:
        packed |= (value & ((1 << width) - 1)) << low
    return packed


def unpack_word(packed):
    def field(low, width, is_signed=True):
        value = (packed >> low) & ((1 << width) - 1)
        return signed(value, width) if is_signed else value
    return Word(field(0, 7), field(7, 7), field(14, 7), field(21, 7),
                field(28, 6), field(34, 6), field(40, 6), field(46, 6),
                field(52, 2, False), field(54, 2, False), field(56, 2, False),
                field(58, 2, False), field(60, 1, False), field(61, 1, False))


# Gradient engines

def full_engine(sums, word, use_a):
    if use_a:
        e_i, e_q, r_i, r_q = word.e_i_a, word.e_q_a, word.r_i_a, word.r_q_a
    else:
        e_i, e_q, r_i, r_q = word.e_i_b, word.e_q_b, word.r_i_b, word.r_q_b
    sums[0] += word.e_i_a * word.r_i_b
    sums[1] += e_i * r_i
    sums[2] += word.e_i_b * word.r_i_a
    sums[3] += word.e_q_a * word.r_q_b
    sums[4] += e_q * r_q
    sums[5] += word.e_q_b * word.r_q_a
    sums[6] += e_i * r_q
    sums[7] += e_q * r_i
    sums[8] += word.e_i_a ** 2 + word.e_i_b ** 2
    sums[9] += word.e_q_a ** 2 + word.e_q_b ** 2


def half_engine(sums, word, use_a):
    if use_a:
        e_i, e_q, r_i, r_q = word.e_i_a, word.e_q_a, word.r_i_a, word.r_q_a
    else:
        e_i, e_q, r_i, r_q = word.e_i_b, word.e_q_b, word.r_i_b, word.r_q_b
    sums[1] += e_i * r_i
    sums[4] += e_q * r_q
    sums[6] += e_i * r_q
    sums[7] += e_q * r_i


def contributes(word):
    return word.valid == 1 and word.overhead == 0


def walk(words_x, words_y, grad_engines):
    """Sums of one partition's walk over one window (64 words per polarization)."""
    sums_x = [0] * 10
    sums_y = [0] * 10
    for read in range(32):
        word_x = words_x[2 * read]
        word_y = words_y[2 * read]
        if grad_engines == 1:
            use_a = read % 4 in (0, 1)
            if read % 2 == 0:
                if contributes(word_x):
                    full_engine(sums_x, word_x, use_a)
            elif contributes(word_y):
                full_engine(sums_y, word_y, use_a)
            continue
        use_a = read % 2 == 0
        if contributes(word_x):
            full_engine(sums_x, word_x, use_a)
        if contributes(word_y):
            full_engine(sums_y, word_y, use_a)
        if grad_engines == 3:
            if read % 2 == 0:
                if contributes(word_x):
                    half_engine(sums_x, word_x, not use_a)
            elif contributes(word_y):
                half_engine(sums_y, word_y, not use_a)
        elif grad_engines == 4:
            if contributes(word_x):
                half_engine(sums_x, word_x, not use_a)
            if contributes(word_y):
                half_engine(sums_y, word_y, not use_a)
    for value in sums_x[:8] + sums_y[:8]:
        assert -(1 << 18) <= value < (1 << 18)
    return sums_x, sums_y


def gradient_words(sums_x, sums_y):
    """The ten 38-bit adapt_grad_data words of one partition."""
    words = []
    for sums in (sums_x, sums_y):
        for pair in range(5):
            low = sums[2 * pair] & 0x7FFFF
            high = sums[2 * pair + 1] & 0x7FFFF
            words.append(low | (high << 19))
    return words


def update_integrators(accumulators, gradient, mu):
    """Apply one four-partition gradient (10 sums) to one polarization."""
    updated = list(accumulators)
    for index in range(6):
        tap = GRADIENT_TO_TAP[index]
        updated[tap] = sat(accumulators[tap] - (gradient[index] >> mu), 20)
    symmetric = (gradient[6] + gradient[7]) >> 1
    updated[H_IQ] = sat(accumulators[H_IQ] - (symmetric >> mu), 20)
    updated[H_QI] = sat(accumulators[H_QI] - (symmetric >> mu), 20)
    return updated


def taps_of(accumulators):
    return tuple(acc >> 10 for acc in accumulators)


# Port fields

def unpack_slots(bus):
    slots = []
    for slot in range(10):
        value = (bus >> (12 * slot)) & 0xFFF
        slots.append((signed(value, 6), signed(value >> 6, 6)))
    return slots


def pack_slots(slots):
    bus = 0
    for slot, (value_i, value_q) in enumerate(slots):
        bus |= (((value_q & 63) << 6) | (value_i & 63)) << (12 * slot)
    return bus


def packet_of(rx_x, rx_y):
    return (((rx_y >> 48) & 0xFFFFFF) << 24) | ((rx_x >> 48) & 0xFFFFFF)


def make_packet(opcode, address, data=0, tag=0):
    return (opcode << 46) | ((tag & 7) << 43) | ((address & 0x7FF) << 32) | (data & 0xFFFFFFFF)


def insert_packet(rx_x, rx_y, packet):
    field_mask = 0xFFFFFF << 48
    rx_x = (rx_x & ~field_mask) | ((packet & 0xFFFFFF) << 48)
    rx_y = (rx_y & ~field_mask) | (((packet >> 24) & 0xFFFFFF) << 48)
    return rx_x, rx_y


def answer_bits(x_soft, y_soft):
    """The 64-bit answer carried by soft symbols 3 and 4 of an output overhead cycle."""
    return ((x_soft >> 48) & 0xFFFFFFFF) | (((y_soft >> 48) & 0xFFFFFFFF) << 32)


def split_answer(answer):
    return {"status": answer >> 62, "tag": (answer >> 59) & 7,
            "address": (answer >> 48) & 0x7FF, "zero": (answer >> 32) & 0xFFFF,
            "data": answer & 0xFFFFFFFF}


def skew_readout(taps):
    """Far-end skew in symbols from the TAP register order of one polarization."""
    return (((taps[H_II_NEXT] - taps[H_II_PREVIOUS]) - (taps[H_QQ_NEXT] - taps[H_QQ_PREVIOUS]))
            / (taps[H_II_CENTRE] + taps[H_QQ_CENTRE]))


# Cycle-level model

class Record:
    """One accepted input cycle on its way through the partition pipeline."""

    __slots__ = ("cycle", "valid", "overhead", "slots", "sincos", "window", "index",
                 "restart", "soft", "dec", "words")

    def __init__(self, cycle, valid, overhead, slots, sincos, window, index, restart):
        self.cycle = cycle
        self.valid = valid
        self.overhead = overhead
        self.slots = slots
        self.sincos = sincos
        self.window = window
        self.index = index
        self.restart = restart
        self.soft = None
        self.dec = None
        self.words = None


class Answer:
    """Answer of one input overhead cycle; `known` is cleared if its data is undefined."""

    __slots__ = ("value", "known")

    def __init__(self, value, known=True):
        self.value = value
        self.known = known


NO_ANSWER = Answer(0)


class Outputs:
    __slots__ = ("known", "valid", "overhead", "x_soft", "y_soft", "x_dec", "y_dec", "answer")

    def __init__(self):
        self.known = False
        self.valid = 0
        self.overhead = 0
        self.x_soft = 0
        self.y_soft = 0
        self.x_dec = 0
        self.y_dec = 0
        self.answer = None


class Iqse:
    def __init__(self, grad_engines=2):
        assert grad_engines in (1, 2, 3, 4)
        self.grad_engines = grad_engines
        self.cycle = 0
        self.first_low = None
        self.reset_stages = [0, 0, 0]
        self.divider = 0
        self.tap_log = [None] * 256
        self.error_log = [None] * 256
        self.window_sram = [[[None] * 128 for _ in range(2)] for _ in range(PARTITIONS)]
        self.gradient_trace = []
        self.events = []
        self.unsettled_reads = []
        self.ambiguities = []
        self._reset_state()

    def _reset_state(self):
        self.c0 = None
        self.inflight = {}
        self.answers = {}
        self.errors = {}
        self.out_record = None
        self.answer_register = NO_ANSWER
        self.packet_register = None

        self.prop = [0, 0]
        self.freq = [0, 0]
        self.phase = [0, 0]
        self.sincos = [(0, 128), (0, 128)]
        self.loop_zero_through = None

        self.adapt_enable = 1
        self.log_enable = 0
        self.restart_pending = 0
        self.freq_hold = 0
        self.kp = 8
        self.ki = 1
        self.mu = 4
        self.interval = 0

        self.accumulators = [identity_accumulators(), identity_accumulators()]
        self.active_taps = [IDENTITY_TAPS, IDENTITY_TAPS]
        self.shadow_taps = [IDENTITY_TAPS, IDENTITY_TAPS]
        self.updates = 0
        self.last_restart_window = 0
        self.restart_windows = set()
        self.filled = [[False, False] for _ in range(PARTITIONS)]
        self.pending_gradients = {}

        self.log_count = 0
        self.log_next = 0
        self.log_wrapped = 0
        self.log_overflow = 0
        self.log_buffer = None

    # Window timing

    def window_start(self, window):
        return self.c0 + WINDOW * window

    def window_at_edge(self, edge, offset):
        """Window V whose edge T_V + offset is `edge`, or None."""
        if self.c0 is None:
            return None
        distance = edge - offset - self.c0
        if distance < 0 or distance % WINDOW:
            return None
        return distance // WINDOW

    def clk_adapt_edge(self):
        """True when the edge that ends the current cycle is a clk_adapt edge."""
        return bool(self.divider) or 0 in self.reset_stages

    # Registers as a read in the current cycle sees them

    def register_value(self, address):
        """Return (status, data, data_known)."""
        if address == ADDR_ID:
            return STATUS_READ, ID_VALUE, True
        if address == ADDR_CONTROL:
            value = (self.adapt_enable | (self.log_enable << 1) | (self.restart_pending << 2)
                     | (self.freq_hold << 3))
            return STATUS_READ, value, True
        if address == ADDR_LOOP_GAIN:
            return STATUS_READ, self.kp | (self.ki << 4), True
        if address == ADDR_ADAPT_GAIN:
            return STATUS_READ, self.mu, True
        if address == ADDR_LOG_CONTROL:
            return STATUS_READ, self.interval, True
        if address == ADDR_LOG_STATUS:
            return STATUS_READ, self.log_status(), True
        if address == ADDR_UPDATES:
            return STATUS_READ, self.updates, True
        if ADDR_TAP_X <= address < ADDR_TAP_X + 16:
            polarization, tap = divmod(address - ADDR_TAP_X, 8)
            return STATUS_READ, (self.accumulators[polarization][tap] >> 10) & 0xFFFFFFFF, True
        if ADDR_PHASE_X <= address <= ADDR_FREQ_Y:
            polarization, is_freq = divmod(address - ADDR_PHASE_X, 2)
            value = self.freq[polarization] if is_freq else self.phase[polarization]
            return STATUS_READ, value, True
        if ADDR_LOG <= address <= 0x7FF:
            memory = self.error_log if address & 0x200 else self.tap_log
            word = memory[(address >> 1) & 0xFF]
            if word is None:
                return STATUS_READ, 0, False
            return STATUS_READ, (word >> (32 * (address & 1))) & 0xFFFFFFFF, True
        return STATUS_ERROR, 0, True

    def log_status(self):
        return self.log_next | (self.log_wrapped << 7) | (self.log_overflow << 8)

    def taps(self, polarization):
        return taps_of(self.accumulators[polarization])

    # One clk cycle

    def step(self, rst_n, rx_valid, rx_overhead, rx_x, rx_y):
        """Return the outputs of the current cycle, then apply the edge that ends it."""
        outputs = self._outputs()
        if rst_n == 0 and self.first_low is None:
            self.first_low = self.cycle
        self._edge(rst_n, rx_valid & 1, rx_overhead & 1, rx_x, rx_y)
        self.cycle += 1
        return outputs

    def _outputs(self):
        outputs = Outputs()
        outputs.known = self.first_low is not None and self.cycle >= self.first_low + 4
        record = self.out_record
        if record is None or not record.valid:
            return outputs
        outputs.valid = 1
        outputs.overhead = record.overhead
        outputs.x_soft, outputs.y_soft = record.soft
        outputs.x_dec, outputs.y_dec = record.dec
        if record.overhead:
            field = 0xFFFFFFFF << 48
            answer = self.answer_register.value
            outputs.x_soft = (outputs.x_soft & ~field) | ((answer & 0xFFFFFFFF) << 48)
            outputs.y_soft = (outputs.y_soft & ~field) | ((answer >> 32) << 48)
            outputs.x_dec &= ~(0xFF << 12)
            outputs.y_dec &= ~(0xFF << 12)
            outputs.answer = self.answer_register
        return outputs

    def _edge(self, rst_n, rx_valid, rx_overhead, rx_x, rx_y):
        cycle = self.cycle
        edge = cycle + 1
        in_reset = self.reset_stages[2] == 0
        adapt_edge = self.clk_adapt_edge()
        self.reset_stages = [rst_n, self.reset_stages[0], self.reset_stages[1]]
        if in_reset:
            for read in self.unsettled_reads:
                read[0].known = False
            self.unsettled_reads = []
            self.divider = 0
            self._reset_state()
            return
        self.divider ^= 1
        if self.c0 is None:
            self.c0 = cycle
            self.events.append(("c0", cycle))

        # values of the current cycle that later steps of this edge overwrite
        sincos = tuple(self.sincos)
        restart_window = None
        window = self.window_at_edge(edge, 0)
        if window is not None:
            assert adapt_edge
            if self.restart_pending:
                restart_window = window

        packet = self._serve_packet(edge)
        self._loop_edge(edge, restart_window)
        self._compute_record(cycle - 3)
        self._output_edge(cycle - 7)
        self._window_write(cycle - 8)

        commit_window = self.window_at_edge(edge, COMMIT)
        if commit_window is not None:
            for polarization in range(2):
                if commit_window in self.restart_windows:
                    self.active_taps[polarization] = IDENTITY_TAPS
                else:
                    self.active_taps[polarization] = self.shadow_taps[polarization]

        walk_window = self.window_at_edge(edge, WALK_START)
        if walk_window is not None:
            assert adapt_edge
            self._walk(walk_window - 1)

        update_window = self.window_at_edge(edge, UPDATE_COMPLETE)
        if update_window is not None:
            assert adapt_edge
            self._apply_update(update_window - 2, update_window)
            # the broadcast of this window carries the taps as they stand now
            for polarization in range(2):
                self.shadow_taps[polarization] = self.taps(polarization)

        self._log_edge(edge, packet)

        if restart_window is not None:
            self._restart(restart_window)
        if packet is not None:
            self._packet_write(packet)

        self._capture_input(cycle, rx_valid, rx_overhead, rx_x, rx_y, sincos)
        self._settle_reads(edge)

    # Packets

    def _serve_packet(self, edge):
        """Decode the packet registered at the previous edge and sample its read."""
        if self.packet_register is None:
            return None
        cycle, fields = self.packet_register
        self.packet_register = None
        opcode = fields >> 46
        tag = (fields >> 43) & 7
        address = (fields >> 32) & 0x7FF
        data = fields & 0xFFFFFFFF
        status, read_data, known = STATUS_NONE, 0, True
        if opcode == OPCODE_WRITE:
            status = STATUS_WRITE if writable(address) else STATUS_ERROR
        elif opcode == OPCODE_READ:
            status, read_data, known = self.register_value(address)
        elif opcode == OPCODE_RESERVED:
            status = STATUS_ERROR
        if opcode == OPCODE_NONE:
            answer = Answer(0)
        else:
            answer = Answer((status << 62) | (tag << 59) | (address << 48) | read_data, known)
        self.answers[cycle] = answer
        if opcode == OPCODE_READ and status == STATUS_READ:
            self._note_unsettled(answer, address, read_data, edge - 1)
        return {"opcode": opcode, "status": status, "address": address, "data": data}

    def _note_unsettled(self, answer, address, value, sampled):
        """Hold back reads that may see an update half done.

        The integrators and UPDATES may change anywhere between the first
        gradient word and the completion edge. Such a read is compared only if
        the value that it sampled equals the value once the update has settled.
        LOG_STATUS is never held back: an entry falls due at T + 44 and its
        pointer moves at the edge of its last word's write, both exact.
        """
        offset = (sampled - self.c0) % WINDOW
        updating = sampled - self.c0 >= 2 * WINDOW
        if address == ADDR_UPDATES or ADDR_TAP_X <= address < ADDR_TAP_X + 16:
            if updating and GRADIENT_FIRST <= offset < UPDATE_COMPLETE:
                self.unsettled_reads.append((answer, address, value))

    def _settle_reads(self, edge):
        if not self.unsettled_reads:
            return
        if (edge - self.c0) % WINDOW != UPDATE_COMPLETE:
            return
        for answer, address, value in self.unsettled_reads:
            if self.register_value(address)[1] != value:
                answer.known = False
        self.unsettled_reads = []

    def _packet_write(self, packet):
        if packet["opcode"] != OPCODE_WRITE or packet["status"] != STATUS_WRITE:
            return
        address = packet["address"]
        data = packet["data"]
        self._check_update_settings(address, data)
        if address == ADDR_CONTROL:
            log_enable = (data >> 1) & 1
            if log_enable and not self.log_enable:
                self.log_count = 0
            self.adapt_enable = data & 1
            self.log_enable = log_enable
            self.freq_hold = (data >> 3) & 1
            if (data >> 2) & 1:
                self.restart_pending = 1
        elif address == ADDR_LOOP_GAIN:
            self.kp = data & 0xF
            self.ki = (data >> 4) & 0xF
        elif address == ADDR_ADAPT_GAIN:
            self.mu = data & 0xF
        elif address == ADDR_LOG_CONTROL:
            self.interval = data & 0xF

    def _check_update_settings(self, address, data):
        """Note a write that changes what an update in progress depends on.

        The specification does not say at which edge between the first
        gradient word and the log offer the top samples adapt_enable, mu,
        log_enable and interval, so a case must not change them there.
        """
        edge = self.cycle + 1
        offset = (edge - self.c0) % WINDOW
        if edge - self.c0 < 2 * WINDOW or not GRADIENT_FIRST <= offset <= LOG_OFFER + 1:
            return
        changed = False
        if address == ADDR_CONTROL:
            changed = (data & 1) != self.adapt_enable or ((data >> 1) & 1) != self.log_enable
        elif address == ADDR_ADAPT_GAIN:
            changed = (data & 0xF) != self.mu
        elif address == ADDR_LOG_CONTROL:
            changed = (data & 0xF) != self.interval
        if changed:
            self.ambiguities.append((edge, address, data))

    # Phase loop

    def _loop_edge(self, edge, restart_window):
        error_cycle = edge - 11
        errors = self.errors.pop(error_cycle, (0, 0))
        if self.loop_zero_through is not None and error_cycle <= self.loop_zero_through:
            errors = (0, 0)
        # freq_hold gates ki alone, so LOOP_GAIN still reads back the written ki
        ki = 0 if self.freq_hold else self.ki
        for polarization in range(2):
            error = errors[polarization]
            phase = self.phase[polarization]
            self.sincos[polarization] = sincos_of_phase(phase)
            new_phase = wrap24(phase + self.prop[polarization] + self.freq[polarization])
            new_freq = self.freq[polarization]
            if ki:
                new_freq = wrap24(new_freq + (error << (ki - 1)))
            self.prop[polarization] = wrap24(error << self.kp)
            self.freq[polarization] = new_freq
            self.phase[polarization] = new_phase
            if restart_window is not None:
                self.prop[polarization] = 0
                self.freq[polarization] = 0
                self.phase[polarization] = 0

    # Data path

    def _capture_input(self, cycle, valid, overhead, rx_x, rx_y, sincos):
        offset = cycle - self.c0
        window, index = divmod(offset, WINDOW)
        restart = index == 0 and window in self.restart_windows
        overhead &= valid
        slots = (unpack_slots(rx_x), unpack_slots(rx_y))
        self.inflight[cycle] = Record(cycle, valid, overhead, slots, sincos, window, index, restart)
        if overhead:
            self.packet_register = (cycle, packet_of(rx_x, rx_y))

    def _compute_record(self, cycle):
        record = self.inflight.get(cycle)
        if record is None:
            return
        soft = []
        dec = []
        errors = []
        words = []
        for polarization in range(2):
            sine, cosine = record.sincos[polarization]
            rotated = [rotate(x_i, x_q, sine, cosine) for x_i, x_q in record.slots[polarization]]
            taps = self.active_taps[polarization]
            soft_bus = 0
            dec_bus = 0
            total = 0
            symbols = []
            for symbol in range(SYMBOLS):
                y_i, y_q = filter_symbol(taps, rotated[symbol], rotated[symbol + 1],
                                         rotated[symbol + 2])
                d_i, code_i, e_i = slice_component(y_i)
                d_q, code_q, e_q = slice_component(y_q)
                soft_bus |= (((y_q & 0xFF) << 8) | (y_i & 0xFF)) << (16 * symbol)
                dec_bus |= ((code_q << 2) | code_i) << (4 * symbol)
                total += phase_detect(e_i, e_q, d_i, d_q)
                symbols.append((rotated[symbol + 1], e_i, e_q, code_i, code_q))
            soft.append(soft_bus)
            dec.append(dec_bus)
            errors.append(total if record.valid and not record.overhead else 0)
            word_valid = 0 if record.restart else record.valid
            pair_words = []
            for partition in range(PARTITIONS):
                a = symbols[2 * partition]
                b = symbols[2 * partition + 1]
                pair_words.append(Word(a[0][0], a[0][1], b[0][0], b[0][1], a[1], a[2], b[1], b[2],
                                       a[3], a[4], b[3], b[4], word_valid, record.overhead))
            words.append(pair_words)
        record.soft = tuple(soft)
        record.dec = tuple(dec)
        record.words = words
        self.errors[cycle] = tuple(errors)

    def _output_edge(self, cycle):
        self.out_record = self.inflight.get(cycle)
        self.answer_register = self.answers.pop(cycle, NO_ANSWER)

    def _window_write(self, cycle):
        record = self.inflight.pop(cycle, None)
        if record is None:
            return
        half = record.window % 2
        address = (half << 6) | record.index
        for partition in range(PARTITIONS):
            for polarization in range(2):
                word = pack_word(record.words[polarization][partition])
                self.window_sram[partition][polarization][address] = word
            if record.index == 0 and record.restart:
                self.filled[partition] = [False, False]
            if record.index == WINDOW - 1:
                self.filled[partition][half] = True

    # Adaptation

    def _walk(self, window):
        half = window % 2
        sums = []
        updates = []
        for partition in range(PARTITIONS):
            filled = window >= 0 and self.filled[partition][half]
            updates.append(filled)
            if filled:
                base = half << 6
                memories = self.window_sram[partition]
                sums_x, sums_y = walk([unpack_word(word) for word in memories[0][base:base + WINDOW]],
                                      [unpack_word(word) for word in memories[1][base:base + WINDOW]],
                                      self.grad_engines)
            else:
                sums_x, sums_y = [0] * 10, [0] * 10
            sums.append((sums_x, sums_y))
            self.gradient_trace.append((window, partition, filled, gradient_words(sums_x, sums_y)))
        self.pending_gradients[window] = (all(updates), sums)

    def _apply_update(self, fill, window):
        pending = self.pending_gradients.pop(fill, None)
        if pending is None:
            return
        update, sums = pending
        if not update or not self.adapt_enable or fill < self.last_restart_window:
            return
        energies = []
        for polarization in range(2):
            gradient = [sum(part[polarization][k] for part in sums) for k in range(10)]
            self.accumulators[polarization] = update_integrators(
                self.accumulators[polarization], gradient, self.mu)
            energies.append((min(gradient[8], 0xFFFF), min(gradient[9], 0xFFFF)))
        self.updates = (self.updates + 1) & 0xFFFF
        self.events.append(("update", self.cycle + 1, fill))
        if self.log_enable:
            due = self.log_count % (1 << self.interval) == 0
            self.log_count = (self.log_count + 1) & 0xFFFF
            if due:
                self._log_entry(energies, window)

    def _restart(self, window):
        self.restart_pending = 0
        self.restart_windows.add(window)
        self.last_restart_window = window
        self.accumulators = [identity_accumulators(), identity_accumulators()]
        self.updates = 0
        self.loop_zero_through = self.window_start(window)
        self.events.append(("restart", self.window_start(window), window))

    # Logger

    def _log_entry(self, energies, window):
        if self.log_buffer is not None:
            self.log_overflow = 1
            self.events.append(("log_drop", self.cycle + 1))
            return
        entry = self.log_next
        taps = [self.taps(0), self.taps(1)]
        tap_words = []
        for polarization in range(2):
            word = 0
            for position, tap in enumerate(LOGGED_DIRECT_TAPS):
                word |= (taps[polarization][tap] & 0x3FF) << (10 * position)
            tap_words.append(word | ((self.updates & 0xF) << 60))
        energy_word = 0
        for position, value in enumerate(energies[0] + energies[1]):
            energy_word |= value << (16 * position)
        cross_word = 0
        for position, value in enumerate((taps[0][H_IQ], taps[0][H_QI], taps[1][H_IQ], taps[1][H_QI])):
            cross_word |= (value & 0x3FF) << (10 * position)
        self.log_buffer = {"start": self.window_start(window) + LOG_OFFER, "entry": entry,
                           "words": ([(2 * entry, tap_words[0]), (2 * entry + 1, tap_words[1])],
                                     [(2 * entry, energy_word), (2 * entry + 1, cross_word)])}
        self.events.append(("log_entry", self.cycle + 1, entry))

    def _log_edge(self, edge, packet):
        if self.log_buffer is None or edge < self.log_buffer["start"]:
            return
        blocked = None
        if packet is not None and packet["opcode"] == OPCODE_READ and packet["address"] >= ADDR_LOG:
            blocked = (packet["address"] >> 9) & 1
        for memory_index, memory in enumerate((self.tap_log, self.error_log)):
            words = self.log_buffer["words"][memory_index]
            if words and memory_index == blocked:
                self.events.append(("log_wait", edge, memory_index, words[0][0]))
            elif words:
                address, value = words.pop(0)
                memory[address] = value
                self.events.append(("log_write", edge, memory_index, address))
        # LOG_STATUS advances at the edge where the last word is written
        if not any(self.log_buffer["words"]):
            self.log_next = (self.log_buffer["entry"] + 1) % 128
            if self.log_next == 0:
                self.log_wrapped = 1
            self.log_buffer = None
            self.events.append(("log_advance", edge, self.log_next))


LOGGED_DIRECT_TAPS = (H_II_NEXT, H_II_CENTRE, H_II_PREVIOUS, H_QQ_NEXT, H_QQ_CENTRE, H_QQ_PREVIOUS)


def identity_accumulators():
    return [0, IDENTITY_ACC, 0, 0, 0, IDENTITY_ACC, 0, 0]


def writable(address):
    return address in (ADDR_CONTROL, ADDR_LOOP_GAIN, ADDR_ADAPT_GAIN, ADDR_LOG_CONTROL)


def run(stimulus, grad_engines=2):
    """Run (rst_n, rx_valid, rx_overhead, rx_x, rx_y) tuples; return the model and its outputs."""
    model = Iqse(grad_engines)
    outputs = [model.step(*line) for line in stimulus]
    return model, outputs
