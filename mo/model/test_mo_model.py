#!/usr/bin/env python3
"""Revision 3 reference model self-test"""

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
import gen_mo_cases


failures = 0


def check(name, actual, expected):
    global failures
    if actual == expected:
        print("test_mo_model: pass  %s" % name)
    else:
        failures += 1
        print("test_mo_model: FAIL  %s: got %r, expected %r"
              % (name, actual, expected))


def copy_words():
    rows = [0] * model.WEIGHT_ROWS
    model.pack_iteration(rows, 0, gen_mo_cases.copy_params())
    return model.rows_to_words(rows)


def one_pass(states, threshold, feature):
    engine = model.Engine()
    engine.load_weights(copy_words())
    engine.write_window(model.SLOT_THRESHOLD, threshold)
    engine.write_window(model.SLOT_FEATURE, feature)
    engine.set_edge_count(len(states))
    for edge, features in enumerate(states):
        engine.load_edge(model.pack_edge(edge, 3, model.pack_state(features)))
    engine.set_node_count(4)
    engine.clear()
    engine.start(0)
    return engine


# Configuration window

def test_window():
    engine = model.Engine()
    check("CAPS reads revision 3 and 16 lanes",
          engine.read_window(model.SLOT_CAPS), 0x0000_0310)
    check("feature select resets to 0",
          engine.read_window(model.SLOT_FEATURE), 0)
    engine.write_window(model.SLOT_FEATURE, 0xA5A5_A5A5)
    check("feature select keeps bits 2:0",
          engine.read_window(model.SLOT_FEATURE), 5)
    engine.write_window(model.SLOT_THRESHOLD, 0xFFFF_FF40)
    check("threshold upper bits leave the feature select",
          engine.read_window(model.SLOT_FEATURE), 5)
    check("feature select leaves the threshold",
          engine.read_window(model.SLOT_THRESHOLD), 0x40)
    for slot in (0,) + tuple(range(3, 16)):
        engine.write_window(slot, 0xFFFF_FFFF)
    check("writes to CAPS and spare slots leave the feature select",
          engine.read_window(model.SLOT_FEATURE), 5)
    check("spare slots 3 to 15 read 0",
          [engine.read_window(slot) for slot in range(3, 16)], [0] * 13)
    check("CAPS ignores a write", engine.read_window(model.SLOT_CAPS), 0x310)
    engine.reset_core()
    check("core reset clears the feature select",
          engine.read_window(model.SLOT_FEATURE), 0)
    check("core reset clears the threshold",
          engine.read_window(model.SLOT_THRESHOLD), 0)


# Selected feature against the threshold

def test_select():
    # Edge e holds values[e] on feature e and 127 less that on the others
    values = [64, 63, 0, 127, 126, 1, 65, 62]
    states = []
    for feature in range(model.FEATURES):
        features = [127 - values[feature]] * model.FEATURES
        features[feature] = values[feature]
        states.append(features)
    for feature in range(model.FEATURES):
        for threshold in (0, 1, 63, 64, 127, 128, 255):
            engine = one_pass(states, threshold, feature)
            expected = [state for state in states
                        if state[feature] >= threshold]
            check("feature %d at threshold %d" % (feature, threshold),
                  [message for _, message in engine.messages], expected)

    engine = one_pass([[-5, 100, 0, 0, 0, 0, 0, 0], [40, -7, 9, 9, 9, 9, 9, 9]],
                      1, 1)
    check("a negative feature becomes 0 and is pruned at 1",
          [message for _, message in engine.messages],
          [[0, 100, 0, 0, 0, 0, 0, 0]])
    check("pruned edges are still written", engine.drain(),
          [model.pack_state([0, 100, 0, 0, 0, 0, 0, 0]),
           model.pack_state([40, 0, 9, 9, 9, 9, 9, 9])])

    engine = model.Engine(threshold=7, feature=3)
    check("Engine takes the feature select",
          [engine.read_window(model.SLOT_THRESHOLD),
           engine.read_window(model.SLOT_FEATURE)], [7, 3])


# Generated cases

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream]


def case_folders(cases):
    return sorted(name for name in os.listdir(cases)
                  if os.path.isdir(os.path.join(cases, name))
                  and not name.startswith("bad_"))


def case_files(folder):
    return sorted(os.path.relpath(os.path.join(root, name), folder)
                  for root, _, names in os.walk(folder)
                  for name in names
                  if not os.path.relpath(root, folder).startswith("bad_"))


def test_reproduction(cases):
    with tempfile.TemporaryDirectory() as scratch:
        gen_mo_cases.generate(scratch)
        generated = case_files(scratch)
        check("case file list", case_files(cases), generated)
        for name in generated:
            same = os.path.exists(os.path.join(cases, name)) and filecmp.cmp(
                os.path.join(scratch, name), os.path.join(cases, name),
                shallow=False)
            check("reproduce %s" % name, same, True)


def sent_by_tile(states, threshold, feature):
    return [[edge for edge in range(tile, len(states), model.TILES)
             if (states[edge] >> (8 * feature)) & 0xFF >= threshold]
            for tile in range(model.TILES)]


def test_select_cases(cases):
    for name, edges, node_count, threshold, feature, words, _ \
            in gen_mo_cases.cases():
        folder = os.path.join(cases, name)
        check("%s: threshold.hex and feature.hex" % name,
              read_hex(os.path.join(folder, "threshold.hex"))
              + read_hex(os.path.join(folder, "feature.hex")),
              [threshold, feature])
        states = read_hex(os.path.join(folder, "expect_states.hex"))
        if not name.startswith("select_prune"):
            values = [(state >> (8 * feature)) & 0xFF for state in states]
            for tile in range(model.TILES):
                check("%s: u_tile%d holds feature %d of 0, 1, 63, 64, 126 "
                      "and 127" % (name, tile, feature),
                      {0, 1, 63, 64, 126, 127} <= set(values[tile::4]), True)
            check("%s: receivers below the node count" % name,
                  max(model.unpack_edge(edge)[1] for edge in edges)
                  < node_count, True)

        # Every other select sends another set of messages in every tile
        if 0 < threshold < 128:
            sent = sent_by_tile(states, threshold, feature)
            for other in range(model.FEATURES):
                if other == feature:
                    continue
                other_sent = sent_by_tile(states, threshold, other)
                check("%s: feature %d differs in every tile" % (name, other),
                      all(sent[tile] != other_sent[tile]
                          for tile in range(model.TILES)), True)
                nodes = read_hex(os.path.join(folder, "nodes.hex"))
                _, sums = model.run_pass(words, nodes, edges, 0, threshold,
                                         other)
                check("%s: feature %d gives other sums" % (name, other),
                      sums != read_hex(os.path.join(folder,
                                                    "expect_sums.hex")),
                      True)


def load_eco_model(eco):
    path = os.path.join(eco, "model", "eue_model.py")
    spec = importlib.util.spec_from_file_location("eco_eue_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_eco(eco, cases):
    # The ECO revision's cases stand unchanged in revision 3.
    eco_cases = os.path.join(eco, "tests", "cases")
    for name in case_folders(eco_cases):
        for file in sorted(os.listdir(os.path.join(eco_cases, name))):
            same = filecmp.cmp(os.path.join(eco_cases, name, file),
                               os.path.join(cases, name, file), shallow=False)
            check("ECO case %s/%s unchanged" % (name, file), same, True)

    # A feature select of 0 gives the ECO model's results on every case.
    eco_model = load_eco_model(eco)
    check("the ECO model reads revision 2", eco_model.CAPS, 0x0000_0210)
    for name in case_folders(cases):
        folder = os.path.join(cases, name)
        words = read_hex(os.path.join(folder, "weights.hex"))
        nodes = read_hex(os.path.join(folder, "nodes.hex"))
        edges = read_hex(os.path.join(folder, "edges.hex"))
        iteration = read_hex(os.path.join(folder, "meta.hex"))[2]
        threshold = 0
        if os.path.exists(os.path.join(folder, "threshold.hex")):
            threshold = read_hex(os.path.join(folder, "threshold.hex"))[0]
        result = model.run_pass(words, nodes, edges, iteration, threshold, 0)
        check("case %s at feature 0 equals the ECO model" % name,
              result == eco_model.run_pass(words, nodes, edges, iteration,
                                           threshold), True)


def main():
    parser = argparse.ArgumentParser(
        description="Check the reference model of revision 3.")
    parser.add_argument("--cases", default=gen_cases.DEFAULT_OUT,
                        help="case folder to compare (default tests/cases)")
    parser.add_argument("--eco", required=True,
                        help="root of the ECO revision's patched copy")
    arguments = parser.parse_args()

    test_window()
    test_select()
    test_reproduction(arguments.cases)
    test_select_cases(arguments.cases)
    test_eco(arguments.eco, arguments.cases)

    if failures:
        print("test_mo_model: %d checks failed" % failures)
        sys.exit(1)
    print("test_mo_model: all checks passed")


if __name__ == "__main__":
    main()
