# Illiniza-RNN reference model

import math

HEADER_CODE = 0xA5
FIRST_BEAT = 1 << 32
GATES = "ifgo"
LAYER_WORD_BASE = 512
UNIT_STATE_WORDS = 256
HIDDEN_WORDS = 64
WEIGHT_WORDS = 1024
TARGET_SIZES = {0: WEIGHT_WORDS, 1: WEIGHT_WORDS, 2: WEIGHT_WORDS, 3: WEIGHT_WORDS, 4: UNIT_STATE_WORDS, 5: HIDDEN_WORDS}
UNIT_STATE_TARGET = 4
HIDDEN_TARGET = 5
MAX_RECORD_WORDS = 1024
CELL_MASK = 0xFFFF << 48

# PWL tables as the specification lists them
SIGMOID_BASE = (0, 0, 1, 2, 5, 12, 31, 69, 128, 187, 225, 244, 251, 254, 255, 255)
TANH_BASE = (-128, -128, -127, -126, -123, -116, -97, -59, 0, 59, 97, 116, 123, 126, 127, 127)
PWL_SLOPE = (0, 1, 1, 3, 7, 19, 38, 59, 59, 38, 19, 7, 3, 1, 0, 0)


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Sizes:
    def __init__(self, vlen):
        if vlen not in (96, 128):
            raise ModelError(f"VLEN {vlen} is not 96 or 128")
        self.vlen = vlen
        self.bank_width = vlen // 2
        self.k = vlen // 32
        self.vector_words = vlen // 4
        self.hidden_words = vlen // 8

    def weight_address(self, layer, unit, word):
        return layer * LAYER_WORD_BASE + unit * self.k + word

    def unit_address(self, layer, unit):
        return layer * 128 + unit

    def hidden_address(self, layer, word):
        return layer * 16 + word


# Weight word packing

def pack_weight_word(entries):
    if len(entries) != 4:
        raise ModelError("a weight word holds exactly four entries")
    word = 0
    for bank, (weight, offset) in enumerate(entries):
        if not -128 <= weight <= 127 or not 0 <= offset <= 63:
            raise ModelError(f"entry {weight}, {offset} out of range")
        word |= (offset | (weight & 0xFF) << 6) << (14 * bank)
    return word


def unpack_weight_word(word):
    entries = []
    for bank in range(4):
        field = (word >> (14 * bank)) & 0x3FFF
        entries.append((to_signed(field >> 6, 8), field & 0x3F))
    return entries


# Unit-state word packing

def pack_unit_state(biases, cell):
    word = 0
    for gate, bias in enumerate(biases):
        if not fits_signed(bias, 12):
            raise ModelError(f"bias {bias} does not fit 12 bits")
        word |= (bias & 0xFFF) << (12 * gate)
    if not fits_signed(cell, 16):
        raise ModelError(f"cell {cell} does not fit 16 bits")
    return word | (cell & 0xFFFF) << 48


def unpack_unit_state(word):
    biases = [to_signed(word >> (12 * gate), 12) for gate in range(4)]
    return biases, to_signed(word >> 48, 16)


# Byte vectors in 32- and 64-bit words

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        if not -128 <= value <= 127:
            raise ModelError(f"vector entry {value} is not INT8")
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    return [to_signed(word >> (8 * index), 8) for index in range(count)]


def vector_to_words(values, per_word):
    return [pack_bytes(values[start:start + per_word]) for start in range(0, len(values), per_word)]


def words_to_vector(words, per_word):
    values = []
    for word in words:
        values.extend(unpack_bytes(word, per_word))
    return values


# Ring configuration word

def pack_config(two_layers, shift0, shift1):
    if not (0 <= shift0 <= 15 and 0 <= shift1 <= 15):
        raise ModelError("shifts are 4 bits")
    return int(bool(two_layers)) | shift0 << 1 | shift1 << 5


def unpack_config(word):
    if word >> 9:
        raise ModelError(f"configuration {word:#06x} sets reserved bits")
    return bool(word & 1), (word >> 1) & 0xF, (word >> 5) & 0xF


# Piecewise-linear functions

def sigmoid_segment(z):
    return (z >> 8) + 8, z & 0xFF


def tanh_segment(z):
    clamped = min(max(z, -1024), 1023)
    return (clamped >> 7) + 8, (clamped & 0x7F) * 2


def pwl_sigmoid(z):
    segment, fraction = sigmoid_segment(z)
    return SIGMOID_BASE[segment] + ((PWL_SLOPE[segment] * fraction) >> 8)


def pwl_tanh(z):
    segment, fraction = tanh_segment(z)
    return TANH_BASE[segment] + ((PWL_SLOPE[segment] * fraction) >> 8)


def formula_tables():
    def nearest(value):
        return math.floor(value + 0.5)

    sigmoid = [min(nearest(256 / (1 + math.exp(-(n - 8)))), 255) for n in range(17)]
    tanh = [saturate(nearest(128 * math.tanh((n - 8) / 2)), 8) for n in range(17)]
    sigmoid_slope = [sigmoid[n + 1] - sigmoid[n] for n in range(16)]
    tanh_slope = [tanh[n + 1] - tanh[n] for n in range(16)]
    return sigmoid[:16], tanh[:16], sigmoid_slope, tanh_slope


# Weight-load records

def record_beats(target, address, words):
    if not 1 <= len(words) <= MAX_RECORD_WORDS:
        raise ModelError(f"a record carries 1 to 1,024 words, not {len(words)}")
    if not (0 <= target <= 15 and 0 <= address <= 1023):
        raise ModelError("target or address out of range")
    beats = [FIRST_BEAT | HEADER_CODE << 24 | target << 20 | address << 10 | (len(words) - 1)]
    for word in words:
        beats.append(word & 0xFFFFFFFF)
        beats.append((word >> 32) & 0xFFFFFFFF)
    return beats


def parse_beats(beats):
    records = []
    position = 0
    while position < len(beats):
        header = beats[position]
        if header >> 24 != FIRST_BEAT >> 24 | HEADER_CODE:
            raise ModelError(f"beat {position} is {header:#011x} where a header is due")
        target = (header >> 20) & 0xF
        address = (header >> 10) & 0x3FF
        count = (header & 0x3FF) + 1
        end = position + 1 + 2 * count
        if end > len(beats):
            raise ModelError(f"record at beat {position} runs past the end of the stream")
        data = beats[position + 1:end]
        if any(beat >> 32 for beat in data):
            raise ModelError(f"record at beat {position} has a data beat with weight_first high")
        words = [data[2 * index] | data[2 * index + 1] << 32 for index in range(count)]
        records.append((target, address, words))
        position = end
    return records


# Statistics of a run

class Statistics:
    def __init__(self):
        self.sigmoid_segments = [0] * 16
        self.tanh_gate_segments = [0] * 16
        self.tanh_cell_segments = [0] * 16
        self.z_saturated_low = 0
        self.z_saturated_high = 0
        self.tanh_gate_clamped = 0
        self.tanh_cell_clamped = 0
        self.cell_saturated_low = 0
        self.cell_saturated_high = 0
        self.negative_accumulators = 0
        self.accumulators = 0
        self.largest_accumulator = 0
        self.largest_sum = 0
        self.mean_cell_magnitude = [[], []]
        self.zero_result_words = 0
        self.minus_128_products = 0

    def summary(self):
        lines = [
            "  sigmoid segments   " + " ".join(f"{count:4d}" for count in self.sigmoid_segments),
            "  tanh gate segments " + " ".join(f"{count:4d}" for count in self.tanh_gate_segments),
            "  tanh cell segments " + " ".join(f"{count:4d}" for count in self.tanh_cell_segments),
            f"  z saturated {self.z_saturated_low} low, {self.z_saturated_high} high; "
            f"tanh input clamped {self.tanh_gate_clamped} gate, {self.tanh_cell_clamped} cell; "
            f"cell saturated {self.cell_saturated_low} low, {self.cell_saturated_high} high",
            f"  accumulators {self.accumulators}, negative {self.negative_accumulators}, "
            f"largest |a| {self.largest_accumulator}, largest |a + 16 b| {self.largest_sum}, "
            f"products of -128 x -128 {self.minus_128_products}",
            "  mean |c| at start and after each frame, layer 0: "
            + " ".join(f"{value:.0f}" for value in self.mean_cell_magnitude[0])
            + "; layer 1: " + " ".join(f"{value:.0f}" for value in self.mean_cell_magnitude[1]),
            f"  all-zero result words {self.zero_result_words}",
        ]
        return "\n".join(lines)


# Memory-level engine

class Engine:
    def __init__(self, vlen):
        self.sizes = Sizes(vlen)
        self.weights = [[0] * WEIGHT_WORDS for _ in range(4)]
        self.unit_state = [0] * UNIT_STATE_WORDS
        self.hidden = [0] * HIDDEN_WORDS

    def memory(self, target):
        if target < 4:
            return self.weights[target]
        if target == UNIT_STATE_TARGET:
            return self.unit_state
        if target == HIDDEN_TARGET:
            return self.hidden
        return None

    def write_record(self, target, address, words):
        memory = self.memory(target)
        if memory is None:
            return
        size = TARGET_SIZES[target]
        for index, word in enumerate(words):
            memory[(address + index) % size] = word & ((1 << 64) - 1)

    def load(self, beats):
        for target, address, words in parse_beats(beats):
            self.write_record(target, address, words)

    def reset(self):
        self.unit_state = [word & ~CELL_MASK for word in self.unit_state]
        self.hidden = [0] * HIDDEN_WORDS

    def snapshot(self):
        return list(self.unit_state), list(self.hidden)

    def hidden_vector(self, layer):
        sizes = self.sizes
        words = [self.hidden[sizes.hidden_address(layer, word)] for word in range(sizes.hidden_words)]
        return words_to_vector(words, 8)

    def record_cells(self, statistics):
        sizes = self.sizes
        for layer in range(2):
            cells = [unpack_unit_state(self.unit_state[sizes.unit_address(layer, unit)])[1]
                     for unit in range(sizes.vlen)]
            statistics.mean_cell_magnitude[layer].append(sum(abs(cell) for cell in cells) / len(cells))

    def accumulate(self, lane, layer, unit, vector, statistics):
        sizes = self.sizes
        total = 0
        for word in range(sizes.k):
            entries = unpack_weight_word(self.weights[lane][sizes.weight_address(layer, unit, word)])
            for bank, (weight, offset) in enumerate(entries):
                if offset >= sizes.bank_width:
                    continue
                operand = vector[bank * sizes.bank_width + offset]
                total += weight * operand
                if statistics and weight == -128 and operand == -128:
                    statistics.minus_128_products += 1
        return total

    def run_layer(self, layer, shift, vector, statistics=None):
        sizes = self.sizes
        new_hidden = []
        for unit in range(sizes.vlen):
            address = sizes.unit_address(layer, unit)
            biases, cell = unpack_unit_state(self.unit_state[address])

            # Rescale the four gate sums
            z = []
            for lane in range(4):
                accumulator = self.accumulate(lane, layer, unit, vector, statistics)
                biased = accumulator + biases[lane] * 16
                if not fits_signed(accumulator, 24) or not fits_signed(biased, 24):
                    raise ModelError(f"accumulator of layer {layer} unit {unit} lane {lane} exceeds 24 bits")
                z.append(saturate(biased >> shift, 12))
                if statistics:
                    statistics.accumulators += 1
                    statistics.negative_accumulators += accumulator < 0
                    statistics.largest_accumulator = max(statistics.largest_accumulator, abs(accumulator))
                    statistics.largest_sum = max(statistics.largest_sum, abs(biased))
                    statistics.z_saturated_low += (biased >> shift) < -2048
                    statistics.z_saturated_high += (biased >> shift) > 2047

            # Evaluate the gates
            input_gate = pwl_sigmoid(z[0])
            forget_gate = pwl_sigmoid(z[1])
            candidate = pwl_tanh(z[2])
            output_gate = pwl_sigmoid(z[3])

            # Update the cell
            cell_sum = ((forget_gate * cell) >> 8) + ((input_gate * candidate) >> 3)
            new_cell = saturate(cell_sum, 16)
            cell_input = new_cell >> 4
            hidden = (output_gate * pwl_tanh(cell_input)) >> 8
            if not -128 <= hidden <= 126:
                raise ModelError(f"hidden value {hidden} out of range")
            self.unit_state[address] = (self.unit_state[address] & ~CELL_MASK) | (new_cell & 0xFFFF) << 48
            new_hidden.append(hidden)

            # Count segments and clamps
            if statistics:
                for gate_z in (z[0], z[1], z[3]):
                    statistics.sigmoid_segments[sigmoid_segment(gate_z)[0]] += 1
                statistics.tanh_gate_segments[tanh_segment(z[2])[0]] += 1
                statistics.tanh_cell_segments[tanh_segment(cell_input)[0]] += 1
                statistics.tanh_gate_clamped += not -1024 <= z[2] <= 1023
                statistics.tanh_cell_clamped += not -1024 <= cell_input <= 1023
                statistics.cell_saturated_low += cell_sum < -32768
                statistics.cell_saturated_high += cell_sum > 32767

        # Save the new hidden vector
        for word, packed in enumerate(vector_to_words(new_hidden, 8)):
            self.hidden[sizes.hidden_address(layer, word)] = packed
        return new_hidden

    def run_frame(self, config, features, statistics=None):
        sizes = self.sizes
        two_layers, shift0, shift1 = unpack_config(config)
        if len(features) != sizes.vlen:
            raise ModelError(f"frame has {len(features)} features, not {sizes.vlen}")

        # Run layer 0, then layer 1 on h0(t)
        hidden = self.run_layer(0, shift0, list(features) + self.hidden_vector(0), statistics)
        if two_layers:
            hidden = self.run_layer(1, shift1, hidden + self.hidden_vector(1), statistics)

        # Track cell growth and zero words
        if statistics:
            self.record_cells(statistics)
            statistics.zero_result_words += sum(word == 0 for word in vector_to_words(hidden, 4))
        return hidden


def snapshot_beats(engine):
    return (record_beats(UNIT_STATE_TARGET, 0, engine.unit_state)
            + record_beats(HIDDEN_TARGET, 0, engine.hidden))


# Row-level reference

def row_entries(words):
    banks = [[] for _ in range(4)]
    for word in words:
        for bank, entry in enumerate(unpack_weight_word(word)):
            banks[bank].append(entry)
    return banks


def dense_row(words, sizes):
    row = [0] * (2 * sizes.vlen)
    for bank, entries in enumerate(row_entries(words)):
        for weight, offset in entries:
            if offset < sizes.bank_width:
                row[bank * sizes.bank_width + offset] += weight
    return row
