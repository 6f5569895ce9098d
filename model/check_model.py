#!/usr/bin/env python3
# Illiniza-RNN model self-check

import argparse
import math
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate
import illiniza_model as model

BAD_CASE = "bad_model"
SIGMOID_TOLERANCE = 0.02
TANH_TOLERANCE = 0.03


class Checker:
    def __init__(self):
        self.failures = 0

    def step(self, title):
        print(f"check: {title}", flush=True)

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"  FAIL {message}", flush=True)
        return condition

    def note(self, message):
        print(f"  {message}", flush=True)


# Hex files as $readmemh reads them

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            for token in text.split():
                try:
                    values.append(int(token, 16))
                except ValueError:
                    raise model.ModelError(f"{path} line {number}: cannot parse {token!r}")
    return values


# PWL tables and accuracy

def table_problems(sigmoid_base, tanh_base, slope):
    sigmoid, tanh, sigmoid_slope, tanh_slope = model.formula_tables()
    problems = []
    for name, typed, derived in (("sigmoid base", sigmoid_base, sigmoid), ("tanh base", tanh_base, tanh),
                                 ("sigmoid slope", slope, sigmoid_slope), ("tanh slope", slope, tanh_slope)):
        for segment, (left, right) in enumerate(zip(typed, derived)):
            if left != right:
                problems.append(f"{name}[{segment}] is {left}, the formula gives {right}")
    return problems


def check_tables(checker):
    checker.step("PWL tables against the formula")
    problems = table_problems(model.SIGMOID_BASE, model.TANH_BASE, model.PWL_SLOPE)
    for problem in problems:
        checker.expect(False, problem)
    if not problems:
        checker.note("48 table entries match")

    # Show that a wrong entry is caught
    wrong = list(model.SIGMOID_BASE)
    wrong[9] += 1
    checker.expect(table_problems(wrong, model.TANH_BASE, model.PWL_SLOPE),
                   "a sigmoid base changed by one was not caught")


def check_accuracy(checker):
    checker.step("PWL accuracy at the segment ends")
    worst_sigmoid = 0.0
    worst_tanh = 0.0
    for segment in range(16):
        for z in ((segment - 8) * 256, (segment - 8) * 256 + 255):
            error = abs(model.pwl_sigmoid(z) / 256 - 1 / (1 + math.exp(-z / 256)))
            worst_sigmoid = max(worst_sigmoid, error)
            checker.expect(error <= SIGMOID_TOLERANCE, f"sigmoid({z}) is off by {error:.4f}")
        for z in ((segment - 8) * 128, (segment - 8) * 128 + 127):
            error = abs(model.pwl_tanh(z) / 128 - math.tanh(z / 256))
            worst_tanh = max(worst_tanh, error)
            checker.expect(error <= TANH_TOLERANCE, f"tanh({z}) is off by {error:.4f}")
    checker.note(f"largest error at segment ends: sigmoid {worst_sigmoid:.4f}, tanh {worst_tanh:.4f}")

    # Scan every input
    overall_sigmoid = 0.0
    overall_tanh = 0.0
    for z in range(-2048, 2048):
        sigmoid = model.pwl_sigmoid(z)
        tanh = model.pwl_tanh(z)
        checker.expect(0 <= sigmoid <= 255, f"sigmoid({z}) = {sigmoid} leaves 0 .. 255")
        checker.expect(-128 <= tanh <= 127, f"tanh({z}) = {tanh} leaves -128 .. 127")
        overall_sigmoid = max(overall_sigmoid, abs(sigmoid / 256 - 1 / (1 + math.exp(-z / 256))))
        overall_tanh = max(overall_tanh, abs(tanh / 128 - math.tanh(z / 256)))
    checker.note(f"largest error over all 4,096 inputs: sigmoid {overall_sigmoid:.4f}, tanh {overall_tanh:.4f}")


# Ranges and packing

def check_ranges(checker):
    checker.step("value ranges and word packing")
    worst = 16 * 128 * 128 + 2048 * 16
    checker.expect(worst < 1 << 23, f"worst |a + 16 b| at VLEN 128 is {worst}, not below 2^23")
    hidden = [(gate * tanh) >> 8 for gate in range(256) for tanh in range(-128, 128)]
    checker.expect(min(hidden) == -128 and max(hidden) == 126, f"h spans {min(hidden)} .. {max(hidden)}")
    checker.note(f"worst |a + 16 b| {worst} < 2^23, h spans {min(hidden)} .. {max(hidden)}")

    # Round-trip random words
    random = generate.Random(0x5EED)
    for _ in range(2000):
        weight_word = random.next64() >> 8
        checker.expect(model.pack_weight_word(model.unpack_weight_word(weight_word)) == weight_word,
                       f"weight word {weight_word:#x} does not round-trip")
        state_word = random.next64()
        checker.expect(model.pack_unit_state(*model.unpack_unit_state(state_word)) == state_word,
                       f"unit-state word {state_word:#x} does not round-trip")
        checker.expect(model.pack_bytes(model.unpack_bytes(state_word, 8)) == state_word,
                       f"hidden word {state_word:#x} does not round-trip")
    for config in range(512):
        checker.expect(model.pack_config(*model.unpack_config(config)) == config,
                       f"configuration {config:#x} does not round-trip")

    # Wrap a record within its target
    engine = model.Engine(128)
    engine.load(model.record_beats(5, 62, [1, 2, 3, 4]))
    checker.expect(engine.hidden[62:] == [1, 2] and engine.hidden[:2] == [3, 4], "a hidden record did not wrap at 64")
    checker.note("packing round-trips and record wrap hold")


def check_dense(checker, case):
    checker.step(f"gather against a dense product, case {case.name}")
    engine = generate.build_memories(case)
    sizes = engine.sizes
    random = generate.Random(0xD5)
    vector = [random.between(-128, 127) for _ in range(2 * sizes.vlen)]
    rows = 0
    for layer in range(2):
        for lane in range(4):
            for unit in range(sizes.vlen):
                words = [engine.weights[lane][sizes.weight_address(layer, unit, word)] for word in range(sizes.k)]
                dense = model.dense_row(words, sizes)
                expected = sum(weight * value for weight, value in zip(dense, vector))
                rows += checker.expect(engine.accumulate(lane, layer, unit, vector, None) == expected,
                                       f"layer {layer} lane {lane} unit {unit} gathers a wrong sum")
    checker.note(f"{rows} rows agree")


# Replay of the committed files

def replay_case(folder):
    problems = []
    statistics = model.Statistics()

    def compare(name, expected, found):
        if len(expected) != len(found):
            problems.append(f"{name}: {len(found)} values, the model gives {len(expected)}")
            return
        for index, (left, right) in enumerate(zip(expected, found)):
            if left != right:
                problems.append(f"{name} value {index}: file has {right:08x}, the model gives {left:08x}")

    # Read the files
    files = {name: read_hex(os.path.join(folder, name)) for name in generate.CASE_FILES}
    meta = files["meta.hex"]
    if len(meta) != 5:
        return [f"meta.hex holds {len(meta)} values, not 5"], statistics, None
    load_beats, frames, vlen, first_config, block_beats = meta
    configs = files["configs.hex"]
    sizes = model.Sizes(vlen)
    if len(files["load.hex"]) != load_beats:
        problems.append(f"load.hex holds {len(files['load.hex'])} beats, meta.hex says {load_beats}")
    if len(configs) != frames or not configs or configs[0] != first_config:
        problems.append("configs.hex does not match meta.hex")
    for name in ("features.hex", "results.hex", "cleared.hex"):
        if len(files[name]) != frames * sizes.vector_words:
            problems.append(f"{name} holds {len(files[name])} words, not {frames} x {sizes.vector_words}")
    if len(files["restore.hex"]) != (frames + 1) * block_beats:
        problems.append(f"restore.hex holds {len(files['restore.hex'])} beats, not {frames + 1} x {block_beats}")
    if problems:
        return problems, statistics, None

    # Boot and run every frame
    engine = model.Engine(vlen)
    engine.load(files["load.hex"])
    restore = [model.snapshot_beats(engine)] if block_beats else []
    engine.record_cells(statistics)
    results = []
    for frame, config in enumerate(configs):
        words = files["features.hex"][frame * sizes.vector_words:(frame + 1) * sizes.vector_words]
        hidden = engine.run_frame(config, model.words_to_vector(words, 4), statistics)
        results.extend(model.vector_to_words(hidden, 4))
        if block_beats:
            restore.append(model.snapshot_beats(engine))
    compare("results.hex", results, files["results.hex"])
    compare("restore.hex", [beat for block in restore for beat in block], files["restore.hex"])

    # Run each frame alone from the state that rst_n leaves after the boot load
    cleared = []
    for frame, config in enumerate(configs):
        engine = model.Engine(vlen)
        engine.load(files["load.hex"])
        engine.reset()
        words = files["features.hex"][frame * sizes.vector_words:(frame + 1) * sizes.vector_words]
        cleared.extend(model.vector_to_words(engine.run_frame(config, model.words_to_vector(words, 4)), 4))
    compare("cleared.hex", cleared, files["cleared.hex"])

    # Check that every restore block loads the state it claims
    for block in range(frames + 1 if block_beats else 0):
        beats = files["restore.hex"][block * block_beats:(block + 1) * block_beats]
        targets = sorted(target for target, _, _ in model.parse_beats(beats))
        if targets != [model.UNIT_STATE_TARGET, model.HIDDEN_TARGET]:
            problems.append(f"restore block {block} writes targets {targets}")
    return problems, statistics, files


def case_properties(checker, case, files, statistics):
    sizes = model.Sizes(case.vlen)

    # Keep header codes out of the boot data beats
    records = model.parse_beats(files["load.hex"])
    position = 0
    for target, address, words in records:
        data = files["load.hex"][position + 1:position + 1 + 2 * len(words)]
        checker.expect(not any(beat >> 24 == model.HEADER_CODE for beat in data),
                       f"a data beat of the record at beat {position} carries the header code")
        position += 1 + 2 * len(words)

    # Confirm that the cleared state changes what a busy start gives
    if case.start == "busy":
        checker.expect(files["cleared.hex"][:sizes.vector_words] != files["results.hex"][:sizes.vector_words],
                       "frame 0 gives the same results from the cleared state as from the boot state")

    # Confirm that the boot load writes every word
    written = {target: set() for target in model.TARGET_SIZES}
    for target, address, words in records:
        if target in written:
            size = model.TARGET_SIZES[target]
            written[target].update((address + index) % size for index in range(len(words)))
    for target, size in model.TARGET_SIZES.items():
        checker.expect(len(written[target]) == size, f"the boot load leaves words of target {target} unwritten")

    # Look for the corner weights and offsets
    engine = model.Engine(case.vlen)
    engine.load(files["load.hex"])
    for layer in range(2):
        for lane in range(4):
            entries = [entry for unit in range(sizes.vlen) for word in range(sizes.k)
                       for entry in enumerate(model.unpack_weight_word(
                           engine.weights[lane][sizes.weight_address(layer, unit, word)]))]
            checker.expect(any(weight == -128 for _, (weight, _) in entries),
                           f"layer {layer} lane {lane} has no weight of -128")
            for bank in range(4):
                offsets = {offset for entry_bank, (weight, offset) in entries if entry_bank == bank and weight}
                checker.expect({0, sizes.bank_width - 1} <= offsets,
                               f"layer {layer} lane {lane} bank {bank} misses an end offset")
                if sizes.bank_width < 64:
                    checker.expect(max(offsets) >= sizes.bank_width,
                                   f"layer {layer} lane {lane} bank {bank} has no offset past the bank")

    # Check the spread of the run
    checker.expect(statistics.largest_sum < 1 << 23, "an accumulator exceeds 24 bits")
    checker.expect(statistics.negative_accumulators > 0, "no accumulator goes negative")
    checker.expect(statistics.zero_result_words == 0, f"{statistics.zero_result_words} result words are all zero")
    checker.expect(sum(count > 0 for count in statistics.sigmoid_segments) == 16, "a sigmoid segment is never hit")
    checker.expect(sum(count > 0 for count in statistics.tanh_gate_segments) == 16, "a tanh segment is never hit")
    checker.expect(statistics.z_saturated_low and statistics.z_saturated_high, "z never saturates at both ends")
    if case.start == "busy":
        checker.expect(statistics.cell_saturated_low and statistics.cell_saturated_high,
                       "the cell never saturates at both ends")
    if len(set(case.configs)) == 1:
        layers = 2 if model.unpack_config(case.configs[0])[0] else 1
        for layer in range(layers):
            growth = statistics.mean_cell_magnitude[layer]
            checker.expect(growth == sorted(growth), f"mean |c| of layer {layer} does not grow frame by frame")


def check_committed(checker, cases_folder):
    for case in generate.CASES:
        checker.step(f"replay of the committed case {case.name}")
        folder = os.path.join(cases_folder, case.name)
        try:
            problems, statistics, files = replay_case(folder)
        except (OSError, model.ModelError) as error:
            checker.expect(False, f"{case.name}: {error}")
            continue
        for problem in problems[:10]:
            checker.expect(False, f"{case.name}: {problem}")
        if len(problems) > 10:
            checker.expect(False, f"{case.name}: {len(problems) - 10} more problems")
        if files is None or problems:
            continue
        print(statistics.summary(), flush=True)
        case_properties(checker, case, files, statistics)


def check_bad_case(checker, cases_folder):
    checker.step(f"rejection of the deliberate bad input {BAD_CASE}")
    try:
        problems, _, _ = replay_case(os.path.join(cases_folder, BAD_CASE))
    except (OSError, model.ModelError) as error:
        checker.expect(False, f"{BAD_CASE} could not be replayed: {error}")
        return
    for problem in problems:
        checker.note(f"rejected: {problem}")
    checker.expect(len(problems) == 1 and problems[0].startswith("results.hex value 0:"),
                   f"{BAD_CASE} should fail on results.hex value 0 alone")


def check_fresh(checker, cases_folder):
    checker.step("regeneration from the seeds against the committed files")
    with tempfile.TemporaryDirectory() as scratch:
        for case in generate.CASES:
            texts, _ = generate.build_case(case)
            generate.write_case(os.path.join(scratch, case.name), texts)
            for name in generate.CASE_FILES:
                committed = os.path.join(cases_folder, case.name, name)
                if not checker.expect(os.path.exists(committed), f"{case.name}/{name} is missing"):
                    continue
                with open(committed) as handle:
                    checker.expect(handle.read() == texts[name],
                                   f"{case.name}/{name} is stale; run model/generate.py")
            checker.note(f"{case.name}: {len(generate.CASE_FILES)} files compared")


# Files through Verilator's $readmemh

def check_verilator(checker, cases_folder):
    checker.step("reading every file with Verilator's $readmemh")
    if not checker.expect(shutil.which("verilator") is not None, "verilator is not on PATH"):
        return
    probe = os.path.join(os.path.dirname(os.path.abspath(__file__)), "readmem_probe.sv")
    with tempfile.TemporaryDirectory() as scratch:
        build = subprocess.run(["verilator", "--binary", "-j", "2", "--Mdir", scratch, "-o", "probe", probe],
                               capture_output=True, text=True)
        if not checker.expect(build.returncode == 0, "the probe did not build:\n" + build.stderr[-2000:]):
            return
        folders = [case.name for case in generate.CASES] + [BAD_CASE]
        for folder in folders:
            for name in generate.CASE_FILES:
                path = os.path.join(cases_folder, folder, name)
                values = read_hex(path)
                run = subprocess.run([os.path.join(scratch, "probe"), f"+file={path}"],
                                     capture_output=True, text=True, timeout=60)
                lines = [line.split() for line in run.stdout.splitlines() if line.startswith("PROBE ")]
                if not checker.expect(run.returncode == 0 and len(lines) == 1,
                                      f"{folder}/{name}: the probe failed\n{run.stdout}{run.stderr}"):
                    continue
                count = int(lines[0][1])
                checksum = int(lines[0][2], 16)
                expected = sum(value * (index + 1) for index, value in enumerate(values)) & 0xFFFFFFFF
                checker.expect(count == len(values) and checksum == expected,
                               f"{folder}/{name}: Verilator read {count} words, sum {checksum:08x}; "
                               f"expected {len(values)}, {expected:08x}")
            checker.note(f"{folder}: {len(generate.CASE_FILES)} files read alike")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and the committed test vectors.")
    parser.add_argument("--cases", default=generate.CASES_FOLDER, help="folder of the committed cases")
    parser.add_argument("--verilator", action="store_true", help="also read every file with Verilator")
    arguments = parser.parse_args()

    checker = Checker()
    steps = [
        check_tables,
        check_accuracy,
        check_ranges,
        lambda checker: check_dense(checker, generate.case_by_name("two_layer")),
        lambda checker: check_dense(checker, generate.case_by_name("two_layer_96")),
        lambda checker: check_fresh(checker, arguments.cases),
        lambda checker: check_committed(checker, arguments.cases),
        lambda checker: check_bad_case(checker, arguments.cases),
    ]
    if arguments.verilator:
        steps.append(lambda checker: check_verilator(checker, arguments.cases))
    for step in steps:
        try:
            step(checker)
        except Exception as error:
            checker.expect(False, f"the step stopped: {type(error).__name__}: {error}")

    if checker.failures:
        print(f"check_model: FAIL, {checker.failures} problem" + "s" * (checker.failures > 1))
        return 1
    print("check_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
