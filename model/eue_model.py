"""Wavellite-EUE reference model"""

NODES = 1024
MAX_EDGES = 2048
TILES = 4
SLOTS = 512
FEATURES = 8
INPUTS = 24
HIDDEN = 16
ITERATIONS = 3
WEIGHT_ROWS = 128
WEIGHT_WORDS = 512
LANES = 16

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return signed(value, 32)


def saturate16(value):
    return max(-32768, min(32767, value))


def requant(accumulator, multiplier, shift):
    product = (max(wrap32(accumulator), 0) * (multiplier & 0xFFFF)) & MASK48
    if shift > 0:
        product = (product + (1 << (shift - 1))) >> shift
    return min(product, 127)


# States and sums

def pack_state(features):
    value = 0
    for k, feature in enumerate(features):
        value |= (feature & 0xFF) << (8 * k)
    return value


def unpack_state(value):
    return [signed(value >> (8 * k), 8) for k in range(FEATURES)]


def pack_sum(features):
    value = 0
    for k, feature in enumerate(features):
        value |= (feature & 0xFFFF) << (16 * k)
    return value


def unpack_sum(value):
    return [signed(value >> (16 * k), 16) for k in range(FEATURES)]


def pack_edge(sender, receiver, state):
    return (state & MASK64) << 20 | (receiver & 0x3FF) << 10 | (sender & 0x3FF)


def unpack_edge(value):
    return value & 0x3FF, (value >> 10) & 0x3FF, (value >> 20) & MASK64


# MLP parameters of one iteration

class MlpParams:
    def __init__(self, w1, w2, b1, b2, m1, s1, m2, s2):
        self.w1 = [list(row) for row in w1]
        self.w2 = [list(row) for row in w2]
        self.b1 = list(b1)
        self.b2 = list(b2)
        self.m1 = m1
        self.s1 = s1
        self.m2 = m2
        self.s2 = s2

    def __eq__(self, other):
        return vars(self) == vars(other)


def edge_update(inputs, params):
    hidden = []
    for j in range(HIDDEN):
        total = params.b1[j]
        for c in range(INPUTS):
            total = wrap32(total + params.w1[j][c] * inputs[c])
        hidden.append(requant(total, params.m1, params.s1))

    outputs = []
    for k in range(FEATURES):
        total = params.b2[k]
        for j in range(HIDDEN):
            total = wrap32(total + params.w2[k][j] * hidden[j])
        outputs.append(requant(total, params.m2, params.s2))
    return outputs


# Weight window layout

def pack_row(values, bits):
    row = 0
    for index, value in enumerate(values):
        row |= (value & ((1 << bits) - 1)) << (bits * index)
    return row


def unpack_row(row, bits, count):
    return [signed(row >> (bits * index), bits) for index in range(count)]


def pack_iteration(rows, iteration, params):
    base = 32 * iteration
    for c in range(INPUTS):
        rows[base + c] = pack_row([params.w1[b][c] for b in range(LANES)], 8)
    for c in range(8):
        lanes = [params.w2[b][c] for b in range(8)]
        lanes += [params.w2[b][c + 8] for b in range(8)]
        rows[base + 24 + c] = pack_row(lanes, 8)

    base = 96 + 8 * iteration
    for r in range(4):
        rows[base + r] = pack_row(params.b1[4 * r:4 * r + 4], 32)
    for r in range(2):
        rows[base + 4 + r] = pack_row(params.b2[4 * r:4 * r + 4], 32)
    rows[base + 6] = pack_row([params.m1 & 0xFFFF, params.s1 & 0x1F,
                               params.m2 & 0xFFFF, params.s2 & 0x1F], 32)


def unpack_iteration(rows, iteration):
    base = 32 * iteration
    w1 = [[0] * INPUTS for _ in range(HIDDEN)]
    for c in range(INPUTS):
        lanes = unpack_row(rows[base + c], 8, LANES)
        for b in range(LANES):
            w1[b][c] = lanes[b]
    w2 = [[0] * HIDDEN for _ in range(FEATURES)]
    for c in range(8):
        lanes = unpack_row(rows[base + 24 + c], 8, LANES)
        for b in range(8):
            w2[b][c] = lanes[b]
            w2[b][c + 8] = lanes[b + 8]

    base = 96 + 8 * iteration
    b1 = []
    for r in range(4):
        b1 += unpack_row(rows[base + r], 32, 4)
    b2 = []
    for r in range(2):
        b2 += unpack_row(rows[base + 4 + r], 32, 4)
    words = [(rows[base + 6] >> (32 * q)) & MASK32 for q in range(4)]
    return MlpParams(w1, w2, b1, b2, words[0] & 0xFFFF, words[1] & 0x1F,
                     words[2] & 0xFFFF, words[3] & 0x1F)


def rows_to_words(rows):
    return [(rows[w // 4] >> (32 * (w % 4))) & MASK32
            for w in range(WEIGHT_WORDS)]


def words_to_rows(words):
    rows = [0] * WEIGHT_ROWS
    for w, word in enumerate(words):
        rows[w // 4] |= (word & MASK32) << (32 * (w % 4))
    return rows


# Block as seen at its ports and registers

class Engine:
    def __init__(self, threshold=0):
        self.node_states = [0] * NODES
        self.edge_lists = [[(0, 0)] * SLOTS for _ in range(TILES)]
        self.edge_states = [[0] * SLOTS for _ in range(TILES)]
        self.weight_rows = [0] * WEIGHT_ROWS
        self.held_word = 0
        self.sums = [[0] * FEATURES for _ in range(NODES)]
        self.edge_count = 0
        self.node_count = 0
        self.load_count = 0
        self.threshold = threshold & 0xFF
        self.messages = []

    # Loads

    def write_weight(self, word_index, value):
        # The macro word is 64 bits with no write mask, so an odd word
        # writes both halves with the even word last held.
        value &= MASK32
        if word_index % 2 == 0:
            self.held_word = value
            return
        row = word_index // 4
        shift = 64 * ((word_index // 2) % 2)
        pair = self.held_word | value << 32
        self.weight_rows[row] &= ~(MASK64 << shift)
        self.weight_rows[row] |= pair << shift

    def load_weights(self, words):
        for word_index, value in enumerate(words):
            self.write_weight(word_index, value)

    def load_node(self, index, state):
        self.node_states[index & 0x3FF] = state & MASK64

    def set_edge_count(self, count):
        assert 0 <= count <= MAX_EDGES
        self.edge_count = count
        self.load_count = 0

    def set_node_count(self, count):
        assert 0 <= count <= NODES
        self.node_count = count

    def load_edge(self, el_data):
        assert self.load_count < self.edge_count, "el_ready is low"
        sender, receiver, state = unpack_edge(el_data)
        tile, slot = self.load_count % TILES, self.load_count // TILES
        self.edge_lists[tile][slot] = (sender, receiver)
        self.edge_states[tile][slot] = state
        self.load_count += 1

    # Commands

    def clear(self):
        self.sums = [[0] * FEATURES for _ in range(NODES)]

    def start(self, iteration):
        assert 0 <= iteration < ITERATIONS
        params = unpack_iteration(self.weight_rows, iteration)

        # Read every input before any write-back.
        jobs = []
        for edge in range(self.edge_count):
            tile, slot = edge % TILES, edge // TILES
            sender, receiver = self.edge_lists[tile][slot]
            inputs = (unpack_state(self.edge_states[tile][slot])
                      + unpack_state(self.node_states[sender])
                      + unpack_state(self.node_states[receiver]))
            jobs.append((tile, slot, receiver, inputs))

        self.messages = []
        for tile, slot, receiver, inputs in jobs:
            new_state = edge_update(inputs, params)
            self.edge_states[tile][slot] = pack_state(new_state)
            if new_state[0] >= self.threshold:
                self.messages.append((receiver, new_state))

        # Every feature is 0 to 127, so the order of the adds is free.
        for receiver, new_state in self.messages:
            total = self.sums[receiver]
            for k in range(FEATURES):
                total[k] = saturate16(total[k] + new_state[k])

    def readout(self):
        return [(node, pack_sum(self.sums[node]))
                for node in range(self.node_count)]

    def drain(self):
        return [self.edge_states[edge % TILES][edge // TILES]
                for edge in range(self.edge_count)]


def run_pass(words, node_states, edges, iteration, threshold=0):
    engine = Engine(threshold)
    engine.load_weights(words)
    for index, state in enumerate(node_states):
        engine.load_node(index, state)
    engine.set_edge_count(len(edges))
    for el_data in edges:
        engine.load_edge(el_data)
    engine.set_node_count(NODES)
    engine.clear()
    engine.start(iteration)
    return engine.drain(), [value for _, value in engine.readout()]
