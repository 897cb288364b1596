import collections

# BLOCK CONSTANTS
COPAD_SLOTS = 8
COPAD_TABLE_WORDS = 1536
LCT_TABLE_WORDS = 256
FIFO_DEPTH = 8
LATENCY = 11
OLD_EDGES = 6      # a word leaves at the latest this many edges after it can first be read

CORE_PERIOD_PS = 12475
GEM_PERIOD_PS = 24950
CORE_FIRST_EDGE_PS = 10000

PACKET_KEY = 0b10110
OP_ENCODED = 0
OP_RAW = 1
OP_WRITE = 2
OP_READ = 3
TABLE_COPAD = 0
TABLE_LCT0 = 1
TABLE_LCT1 = 2
TABLE_LCT_BOTH = 3

# REGISTER MAP
REG_ID = 0x00
REG_MATCH_WINDOW = 0x01
REG_COPAD_WINDOW = 0x02
REG_ORBIT_LENGTH = 0x03
REG_COUNTER_CLEAR = 0x04
REG_STATUS = 0x05
ID_VALUE = 0x5C7A05

REGISTER_RESET = {REG_MATCH_WINDOW: 0x7, REG_COPAD_WINDOW: 0x12, REG_ORBIT_LENGTH: 0xDEC}
REGISTER_MASK = {REG_MATCH_WINDOW: 0x7, REG_COPAD_WINDOW: 0x13, REG_ORBIT_LENGTH: 0xFFF}

COUNTER_NAMES = [
    'copad_corrected',
    'copad_double',
    'lct_corrected',
    'lct_double',
    'bad_packet',
    'fifo_overflow',
    'gem_bc0_mismatch',
    'stub_bc0_mismatch',
    'strobe_fault',
    'illegal_pad',
    'displaced',
    'copad_lost',
]
COUNTER_BASE = 0x10
COUNTER_ADDRESS = {name: COUNTER_BASE + i for i, name in enumerate(COUNTER_NAMES)}
COUNTER_MAX = 255

STUB_VALID_MASK = 0x8000800080008000


class ModelError(Exception):
    pass


# CRC-8 AND SEC-DED
def crc8(value, width):
    crc = 0
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


DATA_POSITIONS = [k for k in range(1, 32) if k & (k - 1)]


def parity(value):
    return bin(value).count('1') & 1


def secded_encode(data):
    word = 0
    for i, position in enumerate(DATA_POSITIONS):
        if (data >> i) & 1:
            word |= 1 << position
    syndrome = 0
    for position in range(1, 32):
        if (word >> position) & 1:
            syndrome ^= position
    for j in range(5):
        if (syndrome >> j) & 1:
            word |= 1 << (1 << j)
    word |= parity(word >> 1)
    return word


def secded_data(word):
    data = 0
    for i, position in enumerate(DATA_POSITIONS):
        data |= ((word >> position) & 1) << i
    return data


def secded_decode(word):
    """Return (data, corrected, double)."""
    syndrome = 0
    for position in range(1, 32):
        if (word >> position) & 1:
            syndrome ^= position
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return secded_data(word), False, False
    if overall == 1:
        return secded_data(word ^ (1 << syndrome)), True, False
    return secded_data(word), False, True


# PACKETS
def packet_bits(word):
    return ((word & 0x7FFF)
            | ((word >> 16) & 0x7FFF) << 15
            | ((word >> 32) & 0x7FFF) << 30
            | ((word >> 48) & 0x7FFF) << 45)


def packet_word_from_bits(bits):
    return ((bits & 0x7FFF)
            | ((bits >> 15) & 0x7FFF) << 16
            | ((bits >> 30) & 0x7FFF) << 32
            | ((bits >> 45) & 0x7FFF) << 48)


def packet(opcode, table, address, data, key=PACKET_KEY, check=None):
    bits = (key << 55) | (opcode << 53) | (table << 51) | ((address & 0x7FF) << 40) | ((data & 0xFFFFFFFF) << 8)
    if check is None:
        check = crc8(bits >> 8, 52)
    return packet_word_from_bits(bits | check)


def decode_packet(word):
    """Return (accepted, opcode, table, address, data)."""
    bits = packet_bits(word)
    key = bits >> 55
    opcode = (bits >> 53) & 3
    table = (bits >> 51) & 3
    address = (bits >> 40) & 0x7FF
    data = (bits >> 8) & 0xFFFFFFFF
    check_ok = crc8(bits >> 8, 52) == (bits & 0xFF)
    if opcode in (OP_ENCODED, OP_RAW):
        limit = COPAD_TABLE_WORDS if table == TABLE_COPAD else LCT_TABLE_WORDS
    else:
        limit = 64
    accepted = key == PACKET_KEY and check_ok and address < limit
    return accepted, opcode, table, address, data


def is_packet(word):
    return word != 0 and (word & STUB_VALID_MASK) == 0


# FORMATS
def cluster(eta, pad, size=0, valid=1):
    return (valid << 14) | (size << 11) | (eta << 8) | pad


def cluster_fields(value):
    return (value >> 14) & 1, (value >> 11) & 7, (value >> 8) & 7, value & 0xFF


def gem_bus(layer1=(), layer2=()):
    bus = 0
    for i, value in enumerate(layer1):
        bus |= value << (15 * i)
    for i, value in enumerate(layer2):
        bus |= value << (120 + 15 * i)
    return bus


def bus_layers(bus):
    layer1 = [(bus >> (15 * i)) & 0x7FFF for i in range(8)]
    layer2 = [(bus >> (120 + 15 * i)) & 0x7FFF for i in range(8)]
    return layer1, layer2


def cathode(strip, pattern=0, quality=0):
    return 0x8000 | (strip << 7) | (pattern << 3) | quality


def anode(wire, quality=0):
    return 0x8000 | (wire << 3) | quality


def stub_word(c0=0, c1=0, a0=0, a1=0):
    return c0 | (c1 << 16) | (a0 << 32) | (a1 << 48)


def stub_list(word):
    return [(word >> (16 * i)) & 0xFFFF for i in range(4)]


def copad_entry(centre, half_width, low, span):
    return (centre << 18) | (half_width << 11) | (low << 5) | span


def copad_fields(data):
    return (data >> 18) & 0xFF, (data >> 11) & 0x7F, (data >> 5) & 0x3F, data & 0x1F


def lct_word(quality, pairing, data):
    return (1 << 31) | (quality << 28) | (pairing << 26) | data


def response_word(address, value):
    return (1 << 30) | ((address & 0x3F) << 24) | (value & 0xFFFFFF)


def orbit_length(value):
    return value if value else 4096


# COPAD BUILDER
def pad_gap(pad1, size1, pad2, size2):
    return max(0, pad2 - (pad1 + size1), pad1 - (pad2 + size2))


def usable(value):
    valid, _, _, pad = cluster_fields(value)
    return valid == 1 and pad <= 191


def copad_index(value):
    _, size, eta, pad = cluster_fields(value)
    return eta * 192 + min(pad + size // 2, 191)


def build_copads(bus, copad_window, slots=COPAD_SLOTS):
    """Return (slot indices, None where no copad; illegal clusters; copads lost)."""
    layer1, layer2 = bus_layers(bus)
    illegal = sum(1 for value in layer1 + layer2 if (value >> 14) & 1 and (value & 0xFF) > 191)
    largest_gap = copad_window & 3
    adjacent = (copad_window >> 4) & 1
    formed = []
    for value1 in layer1:
        index = None
        if usable(value1):
            _, size1, eta1, pad1 = cluster_fields(value1)
            for value2 in layer2:
                if not usable(value2):
                    continue
                _, size2, eta2, pad2 = cluster_fields(value2)
                if eta2 != eta1 and not (adjacent and abs(eta2 - eta1) == 1):
                    continue
                if pad_gap(pad1, size1, pad2, size2) <= largest_gap:
                    index = copad_index(value1)
                    break
        formed.append(index)
    if slots == 8:
        return formed, illegal, 0
    kept = [index for index in formed if index is not None]
    lost = max(0, len(kept) - slots)
    kept = kept[:slots]
    return kept + [None] * (slots - len(kept)), illegal, lost


def lookup_position(slot, slots=COPAD_SLOTS):
    """Place of a slot in its copy's read order: 0 port 0 A, 1 port 1 A, 2 port 1 B, 3 port 0 B."""
    return slot % (slots // 2)


# MATCH AND LCT RANKING
def best_matches(word, candidates):
    """Per pairing None or (quality, distance, candidate index, bend)."""
    stubs = stub_list(word)
    result = [None] * 4
    for pairing in range(4):
        cathode_stub = stubs[pairing >> 1]
        anode_stub = stubs[2 + (pairing & 1)]
        if not (cathode_stub >> 15) or not (anode_stub >> 15):
            continue
        strip = (cathode_stub >> 7) & 0xFF
        wire = (anode_stub >> 3) & 0x3F
        best = None
        for j, candidate in enumerate(candidates):
            if candidate is None:
                continue
            centre, half_width, low, span = candidate
            distance = abs(strip - centre)
            if distance <= half_width and low <= wire <= low + span:
                if best is None or distance < best[0]:
                    best = (distance, j, strip - centre)
        if best is not None:
            quality = ((cathode_stub & 7) + (anode_stub & 7)) >> 1
            result[pairing] = (quality, best[0], best[1], best[2])
    return result


def rank_key(pairings, pairing):
    return (-pairings[pairing][0], pairings[pairing][1], pairing)


def rank_lcts(pairings):
    """Return (slot 0 pairing, slot 1 pairing), None where empty."""
    formed = [p for p in range(4) if pairings[p] is not None]
    if not formed:
        return None, None
    first = min(formed, key=lambda p: rank_key(pairings, p))
    if pairings[first ^ 3] is not None:
        return first, first ^ 3
    shared = [p for p in (first ^ 1, first ^ 2) if pairings[p] is not None]
    if not shared:
        return first, None
    return first, min(shared, key=lambda p: rank_key(pairings, p))


# CROSSING LABELS
def next_label(valid, label, memory, bc0, length):
    """Return (valid, label, memory, mismatch) for the next crossing or word."""
    if not valid:
        if bc0:
            return True, 0, None, 0
        return False, 0, None, 0
    predicted = (label + 1) % length
    if not bc0:
        return True, predicted, memory, int(predicted == 0)
    if predicted == 0:
        return True, 0, None, 0
    if memory == predicted:
        return True, 0, None, 1
    return True, predicted, predicted, 1


def marker_moves(valid, label, memory, bc0, length):
    """A marker that sets the labels or moves them to a repeated offset."""
    if not bc0:
        return False
    predicted = (label + 1) % length
    return not valid or (predicted != 0 and memory == predicted)


def count_edge(counters, events, clear):
    """Counters after an edge. A clear keeps the events of its own edge."""
    after = dict.fromkeys(COUNTER_NAMES, 0) if clear else dict(counters)
    for name, amount in events.items():
        after[name] = min(COUNTER_MAX, after[name] + amount)
    return after


def align_lost_edge(lost, fall, clear):
    """STATUS[4] after an edge. A clear keeps a fall of its own edge."""
    return fall or (lost and not clear)


def label_offset(head, target, length):
    return (head - target + length // 2) % length - length // 2


# CLOCK EDGES
def core_time(edge):
    return CORE_FIRST_EDGE_PS + CORE_PERIOD_PS * edge


def ceil_div(a, b):
    return -((-a) // b)


# Readings chosen where the interface note leaves the order open. The other reading of
# each is kept so that a case can be checked for its dependence on it.
DEFAULT_OPTIONS = {
    'discard_label': 'current',
    'restart_pop': True,
    'lock_read_side': True,
    'head_bc0_valid': True,
}

KEPT_BY_FLUSH = ('overflow', 'label_count')


class SoraModel:
    """Block model, one run over the rows of core.hex and gem.hex.

    read_delay: core edges after the first core edge that follows a GEM write until the
    synchronized write pointer shows that word; the read side can take it one edge later. write_delay: GEM edges after the first GEM edge that
    follows a pop before the write side sees the free entry. overflow_delay: core edges
    after the first core edge that follows a drop until it is counted."""

    def __init__(self, core_rows, gem_rows, gem_first_edge_ps, read_delay=2, write_delay=2,
                 overflow_delay=2, slots=COPAD_SLOTS, options=None, test_mode_row=None):
        self.core_rows = core_rows
        self.gem_rows = gem_rows
        self.gem_first = gem_first_edge_ps
        self.read_delay = read_delay
        self.write_delay = write_delay
        self.overflow_delay = overflow_delay
        self.slots = slots
        self.test_mode_row = test_mode_row
        self.test_mode = False
        self.options = dict(DEFAULT_OPTIONS)
        if options:
            self.options.update(options)
        offset = (gem_first_edge_ps - CORE_FIRST_EDGE_PS) % CORE_PERIOD_PS
        if offset < 500 or offset > CORE_PERIOD_PS - 500:
            raise ModelError('clk_gem edges too close to clk_core edges')

        self.copad_table = [None] * COPAD_TABLE_WORDS
        self.lct_tables = [[None] * LCT_TABLE_WORDS, [None] * LCT_TABLE_WORDS]
        self.core_sync = [0, 0, 0]
        self.read_stages = [0, 0, 0]
        self.gem_sync = [0, 0]
        self.core_into_gem_sync = [0, 0]
        self.crossing = -1
        self.records = []
        self.outputs = [(0, 0, 0, 0)] * len(core_rows)
        self.output_loaded = None
        self.output_value = (0, 0, 0, 0)
        self.trace = []
        self.fall_edges = []
        self.clear_edges = []
        self.reset_core()
        self.reset_read_side()
        self.reset_write_side()

    # TIME
    def gem_time(self, edge):
        return self.gem_first + GEM_PERIOD_PS * edge

    def first_core_edge_after(self, time):
        return (time - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS + 1

    def first_gem_edge_after(self, time):
        return (time - self.gem_first) // GEM_PERIOD_PS + 1

    def core_reset_low_between(self, start, end):
        first = max(0, ceil_div(start - CORE_FIRST_EDGE_PS, CORE_PERIOD_PS) - 1)
        last = min(len(self.core_rows) - 1, ceil_div(end - CORE_FIRST_EDGE_PS, CORE_PERIOD_PS) - 1)
        return any(not self.core_rows[k][0] for k in range(first, max(first, last) + 1))

    def gem_reset_low_between(self, start, end):
        first = max(0, ceil_div(start - self.gem_first, GEM_PERIOD_PS) - 1)
        last = min(len(self.gem_rows) - 1, ceil_div(end - self.gem_first, GEM_PERIOD_PS) - 1)
        return any(not self.gem_rows[j][0] for j in range(first, max(first, last) + 1))

    def test_mode_at(self, time):
        """test_mode is 1 from the core row test_mode_row on."""
        k = ceil_div(time - CORE_FIRST_EDGE_PS, CORE_PERIOD_PS) - 1
        return self.test_mode_row is not None and k >= self.test_mode_row

    def core_reset_low_at(self, time):
        k = ceil_div(time - CORE_FIRST_EDGE_PS, CORE_PERIOD_PS) - 1
        return k < 0 or not self.core_rows[min(k, len(self.core_rows) - 1)][0]

    def gem_reset_low_at(self, time):
        j = ceil_div(time - self.gem_first, GEM_PERIOD_PS) - 1
        return j < 0 or not self.gem_rows[min(j, len(self.gem_rows) - 1)][0]

    # RESETS
    def reset_core(self):
        self.regs = dict(REGISTER_RESET)
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.align_lost = False
        self.locked = False
        self.next_phase = None
        self.crossing_bad = False
        self.bad_run = 0
        self.stub_valid = False
        self.stub_label = 0
        self.stub_memory = None
        self.stub_before = (False, 0)
        self.stub_confirm = False
        self.window = {}
        self.pending = collections.defaultdict(list)
        self.output_loaded = None
        self.output_value = (0, 0, 0, 0)

    def reset_read_side(self):
        self.fifo = collections.deque()
        self.pop_edges = []
        self.pops_seen = 0
        self.gem_valid = False
        self.gem_label = 0
        self.gem_memory = None
        self.gem_unconfirmed = False
        self.aligned = False

    def reset_write_side(self):
        self.drop_pending = False
        self.written = 0
        self.pops_seen = len(self.pop_edges)

    def flush(self, edge):
        for later in list(self.pending):
            if later >= edge:
                self.pending[later] = [item for item in self.pending[later] if item[0] in KEPT_BY_FLUSH]
        self.window = {}

    def schedule(self, edge, kind, data=None):
        self.pending[edge].append((kind, data))

    # RUN
    def run(self):
        last_time = core_time(len(self.core_rows) - 1)
        events = [(core_time(e), 0, e) for e in range(1, len(self.core_rows))]
        for g in range(1, len(self.gem_rows)):
            if self.gem_time(g) > last_time:
                break
            if self.gem_time(g) > 0:
                events.append((self.gem_time(g), 1, g))
        events.sort()
        for _, kind, index in events:
            if kind == 0:
                self.core_edge(index)
            else:
                self.gem_edge(index)
        return self.outputs

    # GEM WRITE SIDE
    def gem_edge(self, g):
        rst_gem, bc0, bus = self.gem_rows[g - 1]
        self.test_mode = self.test_mode_at(self.gem_time(g))
        # A core reset pulse clears the synchronizer at once, and a release before this edge lets its
        # first stage load 1 at the edge.
        core_pulse = self.core_reset_low_between(self.gem_time(g - 1), self.gem_time(g))
        core_low = self.core_reset_low_at(self.gem_time(g))
        gem_low = not rst_gem
        if gem_low or core_pulse:
            self.reset_write_side()
        if core_pulse:
            self.core_into_gem_sync = [0, 0]
        gem_active = not gem_low and (self.gem_sync[1] or self.test_mode)
        core_active = not core_low and (self.core_into_gem_sync[1] or self.test_mode)
        self.gem_sync = [0, 0] if gem_low else [1, self.gem_sync[0]]
        self.core_into_gem_sync = [0, 0] if core_low else [1, self.core_into_gem_sync[0]]
        if not (gem_active and core_active):
            return

        while (self.pops_seen < len(self.pop_edges)
               and self.first_gem_edge_after(core_time(self.pop_edges[self.pops_seen])) + self.write_delay <= g):
            self.pops_seen += 1
        first_core = self.first_core_edge_after(self.gem_time(g))
        if self.written - self.pops_seen >= FIFO_DEPTH:
            self.schedule(first_core + self.overflow_delay, 'overflow')
            self.trace.append((first_core, 'drop', g))
            self.drop_pending = True
            return
        self.fifo.append({'bus': bus, 'bc0': bc0, 'visible': first_core + self.read_delay + 1, 'gem_edge': g,
                          'after_drop': self.drop_pending})
        self.drop_pending = False
        self.written += 1

    # CORE EDGE
    def core_edge(self, e):
        rst = self.core_rows[e - 1][0]
        self.test_mode = self.test_mode_row is not None and e - 1 >= self.test_mode_row
        low_in_cycle = not rst or self.gem_reset_low_between(core_time(e - 1), core_time(e))
        low_at_edge = not rst or self.gem_reset_low_at(core_time(e))
        if self.test_mode:
            # test_mode takes the read side's clear straight from the pins
            if low_in_cycle:
                self.reset_read_side()
            self.read_stages = [0, 0, 0] if low_at_edge else [1, 1, 1]
            self.core_edge_body(e, not low_at_edge)
            return
        # Either pin clears the first stage of the read side's reset at once, and two stages sample it,
        # so the read side runs at an edge when the last stage was high before it, and is cleared right
        # after an edge at which the last stage takes 0.
        held = 0 if low_in_cycle else self.read_stages[0]
        read_active = bool(self.read_stages[2])
        self.read_stages = [0 if low_at_edge else 1, held, self.read_stages[1]]
        self.core_edge_body(e, read_active)
        if not self.read_stages[2]:
            self.reset_read_side()

    def core_edge_body(self, e, read_active):
        rst, strobe, bc0, word = self.core_rows[e - 1]

        # test_mode bypasses the synchronizers, so the pin clears and releases the core directly
        if self.test_mode and not rst:
            self.reset_core()
            self.set_output(e, None)
            return

        # rst_core_n passes two synchronizer stages and a third register. The core is cleared after the
        # edge at which the third takes 0, and runs again from the edge after the one at which it takes 1.
        # The SRAMs are held off from one edge earlier, so an access never meets the clear.
        if not self.test_mode:
            first, second, third = self.core_sync
            self.core_sync = [int(rst), first, second]
            if not second:
                self.reset_core()
                self.set_output(e, None)
                return
            if not third:
                self.set_output(e, None)
                return

        regs_before = dict(self.regs)
        counters_before = dict(self.counters)
        status_before = (1 | (int(self.stub_valid) << 1) | (int(self.gem_valid) << 2)
                         | (int(self.aligned) << 3) | (int(self.align_lost) << 4))
        events = collections.Counter()

        # crossing phase
        phase = None
        lock_edge = False
        restart = False
        if self.locked:
            phase = self.next_phase
        elif strobe:
            phase = 'A'
            self.locked = True
            lock_edge = True
        if phase == 'A':
            self.crossing += 1
            self.crossing_bad = not strobe
            self.next_phase = 'B'
        elif phase == 'B':
            bad = self.crossing_bad or bool(strobe)
            self.bad_run = self.bad_run + 1 if bad else 0
            self.next_phase = 'A'
            if self.bad_run == 2:
                restart = True
                self.bad_run = 0
                self.locked = False
                self.next_phase = None
                events['strobe_fault'] += 1
                self.flush(e)
                self.trace.append((e, 'restart', self.crossing))
        if lock_edge:
            self.trace.append((e, 'lock', self.crossing))

        items = self.pending.pop(e, [])
        copad_write = None
        for kind, data in items:
            if kind == 'copad_write':
                copad_write = data

        # reads at this edge see the state before it
        for kind, data in items:
            if kind == 'reg_read':
                record, address = data
                record['response'] = (address, self.register_value(address, regs_before, counters_before,
                                                                   status_before))
            elif kind == 'compare':
                self.compare(e, data, regs_before)
            elif kind == 'lct_read':
                self.lct_read(e, data)
            elif kind == 'copad_read_a':
                self.copad_read(data, regs_before, None, (0, 1))
            elif kind == 'copad_read_b':
                self.copad_read(data, regs_before, copad_write, (2, 3))

        # writes and loads
        output_record = None
        clear = False
        length_before = orbit_length(self.regs[REG_ORBIT_LENGTH])
        orbit_reset = False
        for kind, data in items:
            if kind == 'packet_check':
                self.packet_check(e, data, events)
            elif kind == 'reg_write':
                address, value = data
                if address == REG_COUNTER_CLEAR:
                    clear = clear or bool(value & 1)
                elif address in REGISTER_MASK:
                    if address == REG_ORBIT_LENGTH:
                        orbit_reset = self.orbit_reset(value & REGISTER_MASK[address])
                    self.regs[address] = value & REGISTER_MASK[address]
            elif kind == 'lct_write' and not self.test_mode:
                tables, address, value = data
                for slot in (0, 1):
                    if (tables >> slot) & 1:
                        self.lct_tables[slot][address] = value
            elif kind == 'copad_write' and not self.test_mode:
                index, value = data
                self.copad_table[index] = value
            elif kind in ('count', 'label_count'):
                name, amount = data
                events[name] += amount
            elif kind == 'window_write':
                self.window_write(data, events)
            elif kind == 'output':
                output_record = data
            elif kind == 'overflow':
                events['fifo_overflow'] += 1

        # stub sampling and labels
        # A write of ORBIT_LENGTH comes at a phase-A edge. Where it makes the labels invalid, the pop decision
        # at that edge still takes the labels and length in force before it.
        length = orbit_length(self.regs[REG_ORBIT_LENGTH])
        decision = None
        if orbit_reset:
            assert phase == 'A', 'ORBIT_LENGTH written at a phase-B edge %d' % e
            valid, label, _, _ = next_label(self.stub_valid, self.stub_label, self.stub_memory, bc0, length_before)
            decision = (valid, label, length_before)
            self.stub_valid = False
            self.stub_memory = None
        if phase == 'A':
            self.sample(e, word, bc0, length)

        # FIFO read side
        aligned_before = self.aligned
        if (read_active and phase is not None
                and (self.options['lock_read_side'] or not lock_edge)
                and (self.options['restart_pop'] or not restart)):
            self.read_side(e, phase, length, events, deliver=not restart, decision=decision)
        if orbit_reset:
            self.gem_valid = False
            self.gem_memory = None
        # A restart can lengthen or shorten a crossing at the source, so the stub labels wait for the next
        # marker, as after a reset.
        if restart:
            self.stub_valid = False
            self.stub_memory = None
        self.counters = count_edge(self.counters, events, clear)

        # STATUS[3] falls only at a phase-B edge, where the pop decides it. A reset of the read side clears
        # it between edges, which is no fall. A clear comes at a phase-A edge, so the two never meet, and
        # the model refuses a case in which they do.
        fall = phase == 'B' and aligned_before and not self.aligned
        if fall and clear:
            raise ModelError('a clear and a fall of STATUS[3] at edge %d' % e)
        if fall:
            self.fall_edges.append(e)
        if clear:
            self.clear_edges.append(e)
        self.align_lost = align_lost_edge(self.align_lost, fall, clear)

        for old in [position for position in self.window if position < self.crossing - 4]:
            del self.window[old]
        self.set_output(e, None if restart else output_record)

    def orbit_reset(self, value):
        """A write that changes ORBIT_LENGTH while the stub labels are invalid, or to a length at or below a
        label in force, makes both label sets invalid."""
        if value == self.regs[REG_ORBIT_LENGTH]:
            return False
        if not self.stub_valid:
            return True
        return value != 0 and (self.stub_label >= value or (self.gem_valid and self.gem_label >= value))

    def set_output(self, e, record):
        if record is not None:
            if record['response'] is not None:
                word = response_word(*record['response'])
            else:
                word = record['lct_pair']
            self.output_value = (word, 1, record['bc0'], int(record['full']))
            self.output_loaded = e
            record['output_edge'] = e
        elif self.output_loaded == e - 1:
            word, _, bc0, _ = self.output_value
            self.output_value = (word, 0, bc0, 0)
        else:
            self.output_value = (0, 0, 0, 0)
            self.output_loaded = None
        self.outputs[e] = self.output_value

    # REGISTERS AND PACKETS
    def register_value(self, address, regs, counters, status):
        if address == REG_ID:
            return ID_VALUE
        if address in REGISTER_MASK:
            return regs[address]
        if address == REG_STATUS:
            return status
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            return counters[COUNTER_NAMES[address - COUNTER_BASE]]
        return 0

    def packet_check(self, e, record, events):
        accepted, opcode, table, address, data = decode_packet(record['word'])
        record['packet'] = (accepted, opcode, table, address, data)
        if not accepted:
            events['bad_packet'] += 1
            return
        if opcode in (OP_ENCODED, OP_RAW):
            value = secded_encode(data & 0x3FFFFFF) if opcode == OP_ENCODED else data
            if table == TABLE_COPAD:
                self.schedule(e + 2, 'copad_write', (address, value))
            else:
                self.schedule(e + 1, 'lct_write', (table, address, value))
        elif opcode == OP_WRITE:
            self.schedule(e + 1, 'reg_write', (address, data))
        else:
            self.schedule(e + 1, 'reg_read', (record, address))

    # STUB PATH
    def sample(self, e, word, bc0, length):
        self.stub_before = (self.stub_valid, self.stub_label)
        valid, label, memory, mismatch = next_label(self.stub_valid, self.stub_label, self.stub_memory, bc0, length)
        self.stub_valid, self.stub_label, self.stub_memory = valid, label, memory
        self.stub_confirm = bool(bc0) and valid and label == 0
        if mismatch:
            self.schedule(e + 1, 'label_count', ('stub_bc0_mismatch', 1))
        record = {
            'crossing': self.crossing,
            'edge': e,
            'row': e - 1,
            'word': word,
            'bc0': bc0,
            'label': label if valid else None,
            'response': None,
            'lct_pair': 0,
            'full': False,
            'pairings': None,
            'slots': (None, None),
            'output_edge': None,
        }
        self.records.append(record)
        self.schedule(e + LATENCY, 'output', record)
        self.schedule(e + 2, 'compare', record)
        if is_packet(word):
            self.schedule(e + 1, 'packet_check', record)

    def compare(self, e, record, regs):
        n = record['crossing']
        window_enable = regs[REG_MATCH_WINDOW]
        candidates = []
        for offset in range(3):
            entries = self.window.get(n - 1 + offset) or [None] * self.slots
            enabled = (window_enable >> offset) & 1
            candidates.extend(entries if enabled else [None] * self.slots)
        current = self.window.get(n)
        record['full'] = current is not None and all(entry is not None for entry in current)
        record['candidates'] = candidates
        if not (record['word'] & STUB_VALID_MASK):
            return
        pairings = best_matches(record['word'], candidates)
        record['pairings'] = pairings
        record['slots'] = rank_lcts(pairings)
        if any(slot is not None for slot in record['slots']):
            self.schedule(e + 5, 'lct_read', record)

    def lct_read(self, e, record):
        # test_mode holds the SRAM selects off, so the read data would be unknown
        if self.test_mode:
            raise ModelError('crossing %d reads the LCT tables at edge %d in test mode' % (record['crossing'], e))
        pairings = record['pairings']
        words = [0, 0]
        corrected = 0
        double = 0
        for slot, pairing in enumerate(record['slots']):
            if pairing is None:
                continue
            quality, _, _, bend = pairings[pairing]
            stored = self.lct_tables[slot][bend + 128]
            if stored is None:
                raise ModelError('crossing %d reads unwritten LCT table %d word %d' % (record['crossing'], slot, bend + 128))
            data, was_corrected, was_double = secded_decode(stored)
            if was_double:
                double += 1
                continue
            corrected += int(was_corrected)
            words[slot] = lct_word(quality, pairing, data)
        record['lct_pair'] = words[0] | (words[1] << 32)
        if corrected:
            self.schedule(e + 2, 'count', ('lct_corrected', corrected))
        if double:
            self.schedule(e + 2, 'count', ('lct_double', double))

    # COPAD PATH
    def read_side(self, e, phase, length, events, deliver, decision=None):
        head = self.fifo[0] if self.fifo and self.fifo[0]['visible'] <= e else None
        if phase == 'A':
            if head is not None:
                self.read_phase_a(e, head, length, events, decision)
            return
        self.aligned = False
        confirm = self.stub_confirm
        moved = False
        if head is not None:
            moved = self.read_phase_b(e, head, length, events, deliver, confirm)
        # A stub marker that falls on label 0, or sets or moves the stub labels, ends the hold on aligned
        # pops at its phase-B edge, unless a GEM marker sets or moves the GEM labels at the same edge.
        if confirm and not moved:
            self.gem_unconfirmed = False

    def read_phase_a(self, e, head, length, events, decision):
        # A word leaves at the latest at the edge at which its age reaches eight.
        old = e >= head['visible'] + OLD_EDGES
        gem_valid, gem_memory = self.head_labels(head)
        if decision is not None:
            stub_valid, stub_label, length = decision
        elif self.options['discard_label'] == 'current':
            stub_valid, stub_label = self.stub_valid, self.stub_label
        else:
            stub_valid = self.stub_before[0]
            stub_label = (self.stub_before[1] + 1) % length
        state = next_label(gem_valid, self.gem_label, gem_memory, head['bc0'], length)
        valid = state[0] if self.options['head_bc0_valid'] else gem_valid
        behind = stub_valid and valid and label_offset(state[1], (stub_label + 3) % length, length) < 0
        if old or behind:
            self.leave(e, head, state, events, 'discard' if behind else 'old', stub_valid, length)

    def read_phase_b(self, e, head, length, events, deliver, confirm):
        """Pop, discard or hold the head at a phase-B edge. Return whether a word that sets or moves the
        GEM labels leaves."""
        old = e >= head['visible'] + OLD_EDGES
        gem_valid, gem_memory = self.head_labels(head)
        moves = marker_moves(gem_valid, self.gem_label, gem_memory, head['bc0'], length)
        state = next_label(gem_valid, self.gem_label, gem_memory, head['bc0'], length)
        valid, label = state[0], state[1]
        if not self.options['head_bc0_valid']:
            valid = gem_valid
        if not valid or not self.stub_valid:
            self.leave(e, head, state, events, 'unused', self.stub_valid, length)
            return moves
        offset = label_offset(label, (self.stub_label + 3) % length, length)
        if offset > 0:
            if old:
                self.leave(e, head, state, events, 'old', True, length)
                return moves
            return False
        if offset < 0:
            self.leave(e, head, state, events, 'discard', True, length)
            return moves
        # A word whose age has reached eight is never popped as aligned, even on its target.
        if old:
            self.leave(e, head, state, events, 'old', True, length)
            return moves
        if moves or (self.gem_unconfirmed and not confirm):
            self.leave(e, head, state, events, 'held off', True, length)
            return moves
        self.leave(e, head, state, events, 'pop', True, length)
        self.aligned = True
        _, illegal, _ = build_copads(head['bus'], 0, self.slots)
        events['illegal_pad'] += illegal
        if deliver:
            record = {'bus': head['bus'], 'position': self.crossing + 3, 'label': label}
            self.schedule(e + 1, 'copad_read_a', record)
            self.schedule(e + 2, 'copad_read_b', record)
            self.schedule(e + 4, 'window_write', record)
        return False

    def head_labels(self, head):
        """The first word written after a drop starts the GEM labels afresh, as after a reset."""
        if head['after_drop']:
            return False, None
        return self.gem_valid, self.gem_memory

    def leave(self, e, head, state, events, how, stub_valid, length):
        gem_valid, gem_memory = self.head_labels(head)
        predicted = (self.gem_label + 1) % length
        if marker_moves(gem_valid, self.gem_label, gem_memory, head['bc0'], length):
            self.gem_unconfirmed = True
        # A marker word on label 0 that leaves without an aligned pop while the stub labels stand shows an
        # offset between the streams.
        offset_event = head['bc0'] and gem_valid and predicted == 0 and stub_valid and how != 'pop'
        self.fifo.popleft()
        self.pop_edges.append(e)
        self.gem_valid, self.gem_label, self.gem_memory, mismatch = state
        if mismatch or offset_event:
            events['gem_bc0_mismatch'] += 1
        self.trace.append((e, how, self.gem_label if self.gem_valid else None, self.crossing, head['gem_edge']))

    def copad_read(self, record, regs, write, positions):
        if 0 in positions:
            indices, _, lost = build_copads(record['bus'], regs[REG_COPAD_WINDOW], self.slots)
            record['indices'] = indices
            record['lost'] = lost
            record['words'] = [None] * self.slots
            record['displaced'] = [False] * self.slots
        for slot, index in enumerate(record['indices']):
            position = lookup_position(slot, self.slots)
            if index is None or position not in positions:
                continue
            if write is not None and position == 3 and (index >> 9) == (write[0] >> 9):
                record['displaced'][slot] = True
            elif write is not None and position == 2 and index == write[0]:
                record['words'][slot] = write[1]
            elif self.test_mode:
                raise ModelError('GEM crossing at position %d reads copad word %d in test mode'
                                 % (record['position'], index))
            else:
                record['words'][slot] = self.copad_table[index]

    def window_write(self, record, events):
        entries = []
        for slot, index in enumerate(record['indices']):
            if index is None:
                entries.append(None)
                continue
            if record['displaced'][slot]:
                events['displaced'] += 1
                entries.append(None)
                continue
            stored = record['words'][slot]
            if stored is None:
                raise ModelError('GEM crossing at position %d reads unwritten copad word %d'
                                 % (record['position'], index))
            data, corrected, double = secded_decode(stored)
            if double:
                events['copad_double'] += 1
                entries.append(None)
                continue
            events['copad_corrected'] += int(corrected)
            entries.append(copad_fields(data))
        events['copad_lost'] += record['lost']
        self.window[record['position']] = entries


def simulate(core_rows, gem_rows, gem_first_edge_ps, **settings):
    model = SoraModel(core_rows, gem_rows, gem_first_edge_ps, **settings)
    model.run()
    return model


CDC_VARIANTS = [(r, w, o) for r in (2, 3) for w in (2, 3) for o in (2, 3)]


def cdc_runs(core_rows, gem_rows, gem_first_edge_ps, options=None, test_mode_row=None):
    """One run for every synchronizer timing."""
    return [simulate(core_rows, gem_rows, gem_first_edge_ps, read_delay=r, write_delay=w, overflow_delay=o,
                     options=options, test_mode_row=test_mode_row)
            for r, w, o in CDC_VARIANTS]


def unjudged_rows(core_rows, test_mode_row=None):
    """Rows in which the outputs change inside the cycle.

    The core reset reaches the outputs at the third clk_core edge of a run. In test mode the pin clears
    the core at once, so the outputs change inside the cycle in which it falls."""
    result = set()
    for k in range(len(core_rows)):
        test_mode = test_mode_row is not None and k >= test_mode_row
        falls = test_mode and not core_rows[k][0] and (k == 0 or core_rows[k - 1][0])
        if k < 2 or falls:
            result.add(k)
    return result


def agreed_outputs(runs, core_rows, test_mode_row=None):
    """Keep a field checked only where all runs agree.

    A row is (word, strobe, bc0, check low, check high, check control, full)."""
    nominal = runs[0]
    rows = []
    for k, (word, strobe, bc0, full) in enumerate(nominal.outputs):
        others = [run.outputs[k] for run in runs[1:]]
        check_low = all((other[0] & 0xFFFFFFFF) == (word & 0xFFFFFFFF) for other in others)
        check_high = all((other[0] >> 32) == (word >> 32) for other in others)
        check_control = all(other[1:3] == (strobe, bc0) for other in others)
        full_everywhere = all(other[3] == full for other in others)
        rows.append([word, strobe, bc0, check_low, check_high, check_control, full and full_everywhere])
    for k in unjudged_rows(core_rows, test_mode_row):
        rows[k][3] = rows[k][4] = rows[k][5] = False
        rows[k][6] = False
    return rows


def expected_outputs(core_rows, gem_rows, gem_first_edge_ps, options=None, test_mode_row=None):
    """Run every synchronizer timing and keep a field checked only where all runs agree.

    Return (rows, nominal model)."""
    runs = cdc_runs(core_rows, gem_rows, gem_first_edge_ps, options=options, test_mode_row=test_mode_row)
    return agreed_outputs(runs, core_rows, test_mode_row), runs[0]
