#!/usr/bin/env python3
# Illiniza-RNN test vector generator

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import illiniza_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
CASE_FILES = ("meta.hex", "configs.hex", "load.hex", "features.hex", "results.hex", "restore.hex", "cleared.hex")


class Random:
    """SplitMix64, so that the files do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & ((1 << 64) - 1)

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & ((1 << 64) - 1)
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def pick(self, choices):
        return choices[self.below(len(choices))]

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]

    def sample(self, population, count):
        items = list(population)
        self.shuffle(items)
        return items[:count]


class Case:
    def __init__(self, name, vlen, configs, parameter_seed, feature_seed, start, weight_scales, bias_range):
        self.name = name
        self.vlen = vlen
        self.configs = configs
        self.parameter_seed = parameter_seed
        self.feature_seed = feature_seed
        self.start = start
        self.weight_scales = weight_scales
        self.bias_range = bias_range


CASES = (
    Case("two_layer", 128,
         [model.pack_config(True, 5, 4)] * 4,
         parameter_seed=0x1111, feature_seed=0x2111, start="busy",
         weight_scales=(16, 48, 128), bias_range=1200),
    Case("one_layer", 128,
         [model.pack_config(False, 4, 9)] * 3,
         parameter_seed=0x1222, feature_seed=0x2222, start="quiet",
         weight_scales=(16, 32, 96), bias_range=900),
    Case("config_change", 128,
         [model.pack_config(True, 5, 4), model.pack_config(False, 6, 11),
          model.pack_config(True, 4, 5), model.pack_config(False, 9, 2), model.pack_config(True, 5, 9)],
         parameter_seed=0x1111, feature_seed=0x2111, start="busy",
         weight_scales=(16, 48, 128), bias_range=1200),
    Case("two_layer_96", 96,
         [model.pack_config(True, 5, 4)] * 2,
         parameter_seed=0x1444, feature_seed=0x2444, start="busy",
         weight_scales=(16, 48, 128), bias_range=1200),
)


def case_by_name(name):
    for case in CASES:
        if case.name == name:
            return case
    raise model.ModelError(f"no case named {name}")


def has_header_byte(word):
    return (word >> 24) & 0xFF == model.HEADER_CODE or (word >> 56) & 0xFF == model.HEADER_CODE


# Weight rows

def draw_row(random, sizes, scale):
    width = sizes.bank_width
    banks = []
    for bank in range(4):
        # Choose the true nonzeros of the bank
        nonzeros = sizes.k if random.chance(7, 8) else random.between(0, sizes.k - 1)
        if nonzeros >= 2 and random.chance(1, 4):
            offsets = [0, width - 1] + random.sample(range(1, width - 1), nonzeros - 2)
        else:
            offsets = random.sample(range(width), nonzeros)
        entries = []
        for offset in offsets:
            weight = 0
            while weight == 0:
                weight = random.between(-scale, scale - 1)
            if random.chance(1, 24):
                weight = -128
            entries.append((weight, offset))

        # Pad with zero weights
        while len(entries) < sizes.k:
            entries.append((0, random.below(64)))

        # Point an entry past the bank at VLEN 96
        if width < 64 and random.chance(1, 6):
            entries[-1] = (random.between(-scale, scale - 1) or 1, random.between(width, 63))

        random.shuffle(entries)
        banks.append(entries)
    return [model.pack_weight_word([banks[bank][word] for bank in range(4)]) for word in range(sizes.k)]


def draw_junk_weight(random):
    entries = [(random.between(-128, 127), random.below(64)) for _ in range(4)]
    return model.pack_weight_word(entries)


def draw_clean(draw):
    while True:
        value = draw()
        words = value if isinstance(value, list) else [value]
        if not any(has_header_byte(word) for word in words):
            return value


# Memory images at boot

def build_memories(case):
    sizes = model.Sizes(case.vlen)
    random = Random(case.parameter_seed)
    engine = model.Engine(case.vlen)

    # Fill the weight memories
    for layer in range(2):
        for lane in range(4):
            for unit in range(sizes.vlen):
                scale = random.pick(case.weight_scales)
                words = draw_clean(lambda: draw_row(random, sizes, scale))
                for word, packed in enumerate(words):
                    engine.weights[lane][sizes.weight_address(layer, unit, word)] = packed
    row_addresses = {sizes.weight_address(layer, unit, word)
                     for layer in range(2) for unit in range(sizes.vlen) for word in range(sizes.k)}
    for lane in range(4):
        for address in range(model.WEIGHT_WORDS):
            if address not in row_addresses:
                engine.weights[lane][address] = draw_clean(lambda: draw_junk_weight(random))

    # Fill the unit-state memory
    for layer in range(2):
        for unit in range(128):
            engine.unit_state[sizes.unit_address(layer, unit)] = draw_clean(
                lambda: draw_unit_state(random, case, layer, unit, unit < sizes.vlen))

    # Fill the hidden memory
    for address in range(model.HIDDEN_WORDS):
        layer, word = divmod(address, 16)
        used = layer < 2 and word < sizes.hidden_words
        engine.hidden[address] = draw_clean(lambda: draw_hidden_word(random, case, layer, used))
    return engine


def draw_unit_state(random, case, layer, unit, used):
    if not used:
        return random.next64()
    limit = case.bias_range
    biases = [random.between(-limit, limit) for _ in range(4)]

    # Keep most forget gates open so that cells grow
    if random.chance(3, 4):
        biases[1] = random.between(limit, 2047)
    if random.chance(1, 2):
        biases[2] = random.pick((-1, 1)) * random.between(limit // 2, 2047)
    if unit % 37 == 5:
        biases = [random.pick((-2048, 2047)) for _ in range(4)]

    # Start the cells
    if case.start == "quiet" and layer == 0:
        cell = 0
    elif unit % 16 == 3:
        # Drive a cell into each limit
        sign = random.pick((-1, 1))
        cell = sign * random.between(30000, 32767) - (sign < 0)
        biases[0] = 2047
        biases[1] = 2047
        biases[2] = sign * 2047 - (sign < 0)
    else:
        cell = random.between(-4000, 4000)
    return model.pack_unit_state(biases, cell)


def draw_hidden_word(random, case, layer, used):
    if not used:
        return random.next64()
    if case.start == "quiet" and layer == 0:
        return 0
    values = [random.between(-128, 127) for _ in range(8)]
    if random.chance(1, 4):
        values[random.below(8)] = random.pick((-128, 127))
    return model.pack_bytes(values)


# Features

def build_features(case):
    random = Random(case.feature_seed)
    frames = []
    for frame in range(len(case.configs)):
        limit = random.pick((48, 96, 128))
        values = [random.between(-limit, limit - 1) for _ in range(case.vlen)]

        # Put extremes at the ends of every bank
        width = case.vlen // 2
        for start in (0, width):
            values[start] = random.pick((-128, 127))
            values[start + width - 1] = random.pick((-128, 127))
        frames.append(values)
    return frames


# Boot load records

def boot_records(engine):
    plan = [
        (4, 128, model.UNIT_STATE_WORDS),
        (0, 0, 1024),
        (1, 0, 512),
        (1, 512, 512),
        (6, 0, 2),
        (2, 700, 1024),
        (3, 0, 1),
        (3, 1, 300),
        (3, 301, 723),
        (15, 1023, 1),
        (5, 60, model.HIDDEN_WORDS),
    ]
    records = []
    for target, address, count in plan:
        memory = engine.memory(target)
        if memory is None:
            words = [0x0102030405060708 * (index + 1) for index in range(count)]
        else:
            size = model.TARGET_SIZES[target]
            words = [memory[(address + index) % size] for index in range(count)]
        records.append((target, address, words))
    return records


def restore_records(unit_state, hidden):
    return [(model.UNIT_STATE_TARGET, 0, unit_state), (model.HIDDEN_TARGET, 0, hidden)]


# File text

def hex_file(title, blocks, digits=8):
    lines = [f"// {title}"]
    for comment, values in blocks:
        if comment:
            lines.append(f"// {comment}")
        lines.extend(f"{value:0{digits}x}" for value in values)
    return "\n".join(lines) + "\n"


def record_blocks(records):
    blocks = []
    for target, address, words in records:
        blocks.append((f"target {target}, address {address}, {len(words)} word" + "s" * (len(words) > 1),
                       model.record_beats(target, address, words)))
    return blocks


def build_case(case):
    sizes = model.Sizes(case.vlen)
    engine = build_memories(case)
    features = build_features(case)
    statistics = model.Statistics()
    engine.record_cells(statistics)
    banner = f"Generated by model/generate.py (case {case.name}); do not edit"

    # Record the boot load and the starting state
    load = record_blocks(boot_records(engine))
    load_beats = sum(len(beats) for _, beats in load)
    restore = [("block 0, starting state", restore_records(*engine.snapshot()))]

    # Run each frame alone from the state that rst_n leaves after the boot load
    cleared = []
    for frame, (config, values) in enumerate(zip(case.configs, features)):
        fresh = copy.deepcopy(engine)
        fresh.reset()
        cleared.append(model.vector_to_words(fresh.run_frame(config, values), 4))

    # Run the frames
    results = []
    for frame, (config, values) in enumerate(zip(case.configs, features)):
        hidden = engine.run_frame(config, values, statistics)
        results.append(model.vector_to_words(hidden, 4))
        restore.append((f"block {frame + 1}, after frame {frame}", restore_records(*engine.snapshot())))

    # Flatten the restore blocks
    restore_blocks = []
    block_beats = None
    for comment, records in restore:
        blocks = record_blocks(records)
        blocks[0] = (f"{comment}; {blocks[0][0]}", blocks[0][1])
        beats = sum(len(values) for _, values in blocks)
        if block_beats not in (None, beats):
            raise model.ModelError("restore blocks differ in length")
        block_beats = beats
        restore_blocks.extend(blocks)

    meta = [load_beats, len(case.configs), case.vlen, case.configs[0], block_beats]
    texts = {
        "meta.hex": hex_file(banner, [("beats in load.hex, frames, VLEN, first configuration, beats per restore block", meta)]),
        "configs.hex": hex_file(banner, [(None, case.configs)], digits=4),
        "load.hex": hex_file(banner, load, digits=9),
        "features.hex": hex_file(banner, [(f"frame {frame}", model.vector_to_words(values, 4))
                                          for frame, values in enumerate(features)]),
        "results.hex": hex_file(banner, [(f"frame {frame}", words) for frame, words in enumerate(results)]),
        "restore.hex": hex_file(banner, restore_blocks, digits=9),
        "cleared.hex": hex_file(banner, [(f"frame {frame} from the cleared state", words)
                                         for frame, words in enumerate(cleared)]),
    }
    if statistics.zero_result_words:
        raise model.ModelError(f"case {case.name} has {statistics.zero_result_words} all-zero result words")
    return texts, statistics


def write_case(folder, texts):
    os.makedirs(folder, exist_ok=True)
    for name in CASE_FILES:
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(texts[name])


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of every case.")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder that receives one subfolder a case")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    names = arguments.cases or [case.name for case in CASES]
    for name in names:
        case = case_by_name(name)
        print(f"generate: case {case.name}, VLEN {case.vlen}, {len(case.configs)} frames", flush=True)
        texts, statistics = build_case(case)
        write_case(os.path.join(arguments.out, case.name), texts)
        print(statistics.summary(), flush=True)
    print(f"generate: wrote {len(names)} cases to {arguments.out}")


if __name__ == "__main__":
    main()
