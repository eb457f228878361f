#!/usr/bin/env python3
"""ECO reference model self-test"""

import argparse
import filecmp
import importlib.util
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eue_model as model
import gen_cases
import gen_eco_cases


failures = 0


def check(name, actual, expected):
    global failures
    if actual == expected:
        print("test_eco_model: pass  %s" % name)
    else:
        failures += 1
        print("test_eco_model: FAIL  %s: got %r, expected %r"
              % (name, actual, expected))


# A weight set that copies the edge's own state, so y[k] = min(max(x[k], 0), 127)

def copy_words():
    params = model.MlpParams([[1 if c == j else 0 for c in range(24)]
                              for j in range(16)],
                             [[1 if j == k else 0 for j in range(16)]
                              for k in range(8)],
                             [0] * 16, [0] * 8, 1, 0, 1, 0)
    rows = [0] * model.WEIGHT_ROWS
    model.pack_iteration(rows, 0, params)
    return model.rows_to_words(rows)


def one_pass(features, threshold):
    engine = model.Engine()
    engine.load_weights(copy_words())
    engine.write_window(model.SLOT_THRESHOLD, threshold)
    engine.set_edge_count(len(features))
    for edge, feature in enumerate(features):
        engine.load_edge(model.pack_edge(edge, 3, model.pack_state([feature])))
    engine.set_node_count(4)
    engine.clear()
    engine.start(0)
    return engine


# Configuration window

def test_window():
    engine = model.Engine()
    check("CAPS reads revision 2 and 16 lanes",
          engine.read_window(model.SLOT_CAPS), 0x0000_0210)
    check("threshold resets to 0", engine.read_window(model.SLOT_THRESHOLD), 0)
    engine.write_window(model.SLOT_THRESHOLD, 0x1234_56AB)
    check("threshold keeps bits 7:0", engine.read_window(model.SLOT_THRESHOLD),
          0xAB)
    engine.write_window(model.SLOT_CAPS, 0xFFFF_FFFF)
    for slot in range(2, 16):
        engine.write_window(slot, 0xFFFF_FFFF)
    check("CAPS ignores a write", engine.read_window(model.SLOT_CAPS), 0x210)
    check("spare slots read 0",
          [engine.read_window(slot) for slot in range(2, 16)], [0] * 14)
    check("spare writes leave the threshold",
          engine.read_window(model.SLOT_THRESHOLD), 0xAB)
    engine.reset_core()
    check("core reset clears the threshold",
          engine.read_window(model.SLOT_THRESHOLD), 0)


# Threshold against feature 0

def test_threshold():
    engine = one_pass([64, 63, 0, 127], 64)
    check("feature 0 equal to the threshold is sent, one below is not",
          [feature[0] for _, feature in engine.messages], [64, 127])
    check("pruned edges are still written", engine.drain(),
          [model.pack_state([feature]) for feature in (64, 63, 0, 127)])
    check("sum leaves out the pruned messages",
          model.unpack_sum(engine.readout()[3][1])[0], 64 + 127)

    for threshold, sent in ((0, 4), (1, 3), (127, 1), (128, 0), (255, 0)):
        engine = one_pass([64, 63, 0, 127], threshold)
        check("threshold %d sends %d of 4" % (threshold, sent),
              len(engine.messages), sent)

    engine = one_pass([-5, 127], 1)
    check("a negative feature becomes 0 and is pruned at 1",
          [feature[0] for _, feature in engine.messages], [127])


# Generated cases

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream]


def case_folders(cases):
    return sorted(name for name in os.listdir(cases)
                  if os.path.isdir(os.path.join(cases, name))
                  and not name.startswith("bad_"))


def test_reproduction(cases):
    with tempfile.TemporaryDirectory() as scratch:
        gen_eco_cases.generate(scratch)
        generated = sorted(os.path.relpath(os.path.join(root, name), scratch)
                           for root, _, names in os.walk(scratch)
                           for name in names)
        stored = sorted(os.path.relpath(os.path.join(root, name), cases)
                        for root, _, names in os.walk(cases)
                        for name in names
                        if not os.path.relpath(root, cases).startswith("bad_"))
        check("case file list", stored, generated)
        for name in generated:
            same = os.path.exists(os.path.join(cases, name)) and filecmp.cmp(
                os.path.join(scratch, name), os.path.join(cases, name),
                shallow=False)
            check("reproduce %s" % name, same, True)


def test_pruning_cases(cases):
    def features(name):
        return [state & 0xFF for state in
                read_hex(os.path.join(cases, name, "expect_states.hex"))]

    for name in ("threshold0", "threshold64", "threshold255"):
        values = features(name)
        for tile in range(model.TILES):
            check("%s: u_tile%d holds feature 0 of 0, 1, 63, 64, 126 and 127"
                  % (name, tile), {0, 1, 63, 64, 126, 127}
                  <= set(values[tile::model.TILES]), True)

    values = features("prune_tiles")
    check("prune_tiles: every edge of u_tile1 below 64",
          max(values[1::model.TILES]) < 64, True)
    check("prune_tiles: last edges of the four tiles",
          [values[tile::model.TILES][-1] for tile in range(model.TILES)],
          [63, 63, 64, 127])
    check("prune_empty: pruned then sent at the threshold",
          features("prune_empty"), [63, 64])


def load_base_model(base):
    path = os.path.join(base, "model", "eue_model.py")
    spec = importlib.util.spec_from_file_location("base_eue_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_base(base, cases):
    # The base revision's cases stand unchanged in the ECO revision.
    base_cases = os.path.join(base, "tests", "cases")
    for name in case_folders(base_cases):
        for file in sorted(os.listdir(os.path.join(base_cases, name))):
            same = filecmp.cmp(os.path.join(base_cases, name, file),
                               os.path.join(cases, name, file), shallow=False)
            check("base case %s/%s unchanged" % (name, file), same, True)

    # A threshold of 0 gives the base model's results on every case.
    base_model = load_base_model(base)
    for name in case_folders(cases):
        folder = os.path.join(cases, name)
        words = read_hex(os.path.join(folder, "weights.hex"))
        nodes = read_hex(os.path.join(folder, "nodes.hex"))
        edges = read_hex(os.path.join(folder, "edges.hex"))
        iteration = read_hex(os.path.join(folder, "meta.hex"))[2]
        eco = model.run_pass(words, nodes, edges, iteration, threshold=0)
        check("case %s at threshold 0 equals the base model" % name,
              eco == base_model.run_pass(words, nodes, edges, iteration), True)
        check("case %s keeps the states of threshold 0" % name,
              read_hex(os.path.join(folder, "expect_states.hex")), eco[0])


def main():
    parser = argparse.ArgumentParser(
        description="Check the reference model of the ECO revision.")
    parser.add_argument("--cases", default=gen_cases.DEFAULT_OUT,
                        help="case folder to compare (default tests/cases)")
    parser.add_argument("--base", required=True,
                        help="root of the base revision's checkout")
    arguments = parser.parse_args()

    test_window()
    test_threshold()
    test_reproduction(arguments.cases)
    test_pruning_cases(arguments.cases)
    test_base(arguments.base, arguments.cases)

    if failures:
        print("test_eco_model: %d checks failed" % failures)
        sys.exit(1)
    print("test_eco_model: all checks passed")


if __name__ == "__main__":
    main()
