#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import filecmp
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eue_model as model
import gen_cases

failures = 0


def check(name, actual, expected):
    global failures
    if actual == expected:
        print("test_model: pass  %s" % name)
    else:
        failures += 1
        print("test_model: FAIL  %s: got %r, expected %r"
              % (name, actual, expected))


def zero_params():
    return model.MlpParams([[0] * 24 for _ in range(16)],
                           [[0] * 16 for _ in range(8)],
                           [0] * 16, [0] * 8, 1, 0, 1, 0)


# Requantization

def test_requant():
    check("requant 100 x 3 >> 2", model.requant(100, 3, 2), 75)
    check("requant rounds 2.5 up", model.requant(10, 1, 2), 3)
    check("requant rounds 2.25 down", model.requant(9, 1, 2), 2)
    check("requant rounds 126.5 up", model.requant(253, 1, 1), 127)
    check("requant clamps 127.5", model.requant(255, 1, 1), 127)
    check("requant clamps without shift", model.requant(1000, 1, 0), 127)
    check("requant ReLU", model.requant(-5, 0xFFFF, 0), 0)
    check("requant largest product", model.requant(0x7FFFFFFF, 0xFFFF, 31),
          127)
    check("requant shift 31 to 0", model.requant(0x3FFF, 0xFFFF, 31), 0)
    check("requant shift 31 to 1", model.requant(0x8000, 0xFFFF, 31), 1)


# Sums

def test_sums():
    check("wrap past 2^31", model.wrap32(0x7FFFFFFF + 1), -0x80000000)
    check("saturate high", model.saturate16(300 * 127), 32767)
    check("saturate low", model.saturate16(-40000), -32768)
    check("saturate inside", model.saturate16(1270), 1270)


# Edge update by hand

def test_edge_update():
    params = zero_params()
    params.w1[0][0] = 2
    params.b1[0] = 3
    params.w2[0][0] = 3
    params.b2[0] = -1
    params.m2, params.s2 = 2, 2
    inputs = [5] + [0] * 23

    # a1 = 13, h = 13, a2 = 38, y = (76 + 2) >> 2
    check("two layers by hand", model.edge_update(inputs, params),
          [19, 0, 0, 0, 0, 0, 0, 0])

    params.b1[0] = 0x7FFFFFFF
    params.w1[0][0] = 1
    inputs[0] = 1
    check("layer-1 sum wraps negative", model.edge_update(inputs, params),
          [0] * 8)

    params = zero_params()
    params.w1[3] = [-128] * 24
    params.w2[5][3] = 1
    check("negative inputs times -128",
          model.edge_update([-128] * 24, params),
          [0, 0, 0, 0, 0, 127, 0, 0])


# Weight window layout

def test_layout():
    params = zero_params()
    params.w1[9][4] = 0x55
    params.w2[1][8] = -2
    params.b1[6] = -7
    params.b2[5] = 0x12345678
    params.m1, params.s1, params.m2, params.s2 = 0xABCD, 17, 0x0102, 31
    rows = [0] * model.WEIGHT_ROWS
    model.pack_iteration(rows, 1, params)

    check("W1[9][4] in row 36 byte 9", (rows[36] >> 72) & 0xFF, 0x55)
    check("W2[1][8] in row 56 byte 9", (rows[56] >> 72) & 0xFF, 0xFE)
    check("B1[6] in row 105 word 2", (rows[105] >> 64) & model.MASK32,
          0xFFFFFFF9)
    check("B2[5] in row 109 word 1", (rows[109] >> 32) & model.MASK32,
          0x12345678)
    check("M and S in row 110", rows[110],
          0xABCD | 17 << 32 | 0x0102 << 64 | 31 << 96)
    check("layout round trip", model.unpack_iteration(rows, 1), params)

    words = model.rows_to_words(rows)
    check("word 146 is row 36 bits 95:64", words[146],
          (rows[36] >> 64) & model.MASK32)
    check("words round trip", model.words_to_rows(words), rows)


def test_weight_pairs():
    engine = model.Engine()
    engine.write_weight(0, 0x11111111)
    engine.write_weight(1, 0x22222222)
    engine.write_weight(2, 0x33333333)
    engine.write_weight(3, 0x44444444)
    check("even then odd fills a row", engine.weight_rows[0],
          0x44444444333333332222222211111111)

    # An odd word alone takes the even word last held.
    engine.write_weight(5, 0x55555555)
    check("odd word alone", engine.weight_rows[1],
          0x5555555533333333)


# Pass sequencing

def test_pass():
    rows = [0] * model.WEIGHT_ROWS
    params = zero_params()
    params.w1[0][0] = 2
    params.b1[0] = 3
    params.w2[0][0] = 3
    params.b2[0] = -1
    params.m2, params.s2 = 2, 2
    model.pack_iteration(rows, 0, params)
    words = model.rows_to_words(rows)

    engine = model.Engine()
    engine.load_weights(words)
    engine.set_edge_count(6)
    for edge in range(6):
        engine.load_edge(model.pack_edge(edge, 9, model.pack_state([5])))
    check("edge 5 in tile 1 slot 1", engine.edge_lists[1][1], (5, 9))

    engine.load_node(9, model.pack_state([1, 2, 3, 4, 5, 6, 7, 8]))
    engine.set_node_count(10)
    engine.clear()
    engine.start(0)
    check("new states written in place", engine.drain(),
          [model.pack_state([19])] * 6)
    check("node states unchanged", engine.node_states[9],
          model.pack_state([1, 2, 3, 4, 5, 6, 7, 8]))
    check("six messages summed", model.unpack_sum(engine.readout()[9][1]),
          [6 * 19, 0, 0, 0, 0, 0, 0, 0])

    # The second pass reads the states that the first wrote.
    engine.clear()
    engine.start(0)
    check("second pass from new states", model.unpack_state(engine.drain()[0]),
          [model.requant(3 * model.requant(2 * 19 + 3, 1, 0) - 1, 2, 2)]
          + [0] * 7)

    # A threshold above feature 0 stops every message, not the write-back.
    engine = model.Engine(threshold=20)
    engine.load_weights(words)
    engine.set_edge_count(1)
    engine.load_edge(model.pack_edge(0, 9, model.pack_state([5])))
    engine.set_node_count(10)
    engine.start(0)
    check("threshold 20 prunes feature 19", engine.messages, [])
    check("pruned edge still written", engine.drain(),
          [model.pack_state([19])])


def test_saturation():
    rows = [0] * model.WEIGHT_ROWS
    model.pack_iteration(rows, 0, gen_cases.saturating())
    edges = [model.pack_edge(edge % 7, 5, 0) for edge in range(300)]
    states, sums = model.run_pass(model.rows_to_words(rows),
                                  [0] * model.NODES, edges, 0)
    check("saturating weights give 127", set(states),
          {model.pack_state([127] * 8)})
    check("300 x 127 saturates at 32767", model.unpack_sum(sums[5]),
          [32767] * 8)


# Generated cases

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream]


def test_iteration_rows(cases):
    folder = os.path.join(cases, "iteration2")
    words = read_hex(os.path.join(folder, "weights.hex"))
    nodes = read_hex(os.path.join(folder, "nodes.hex"))
    edges = read_hex(os.path.join(folder, "edges.hex"))
    expected = read_hex(os.path.join(folder, "expect_states.hex"))
    for wrong in (0, 1):
        states, _ = model.run_pass(words, nodes, edges, wrong)
        check("iteration2 fails with the rows of iteration %d" % wrong,
              states != expected, True)


def test_reproduction(cases):
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate(scratch)
        generated = sorted(os.path.relpath(os.path.join(root, name), scratch)
                           for root, _, names in os.walk(scratch)
                           for name in names)
        # Leave out the bad inputs of the own checks, which are not generated
        stored = sorted(path for path in
                        (os.path.relpath(os.path.join(root, name), cases)
                         for root, _, names in os.walk(cases)
                         for name in names)
                        if not path.startswith("bad_") and os.sep in path
                        or path == "README.rst")
        check("case file list", stored, generated)
        for name in generated:
            same = os.path.exists(os.path.join(cases, name)) and filecmp.cmp(
                os.path.join(scratch, name), os.path.join(cases, name),
                shallow=False)
            check("reproduce %s" % name, same, True)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--cases", default=gen_cases.DEFAULT_OUT,
                        help="case folder to compare (default tests/cases)")
    cases = parser.parse_args().cases

    test_requant()
    test_sums()
    test_edge_update()
    test_layout()
    test_weight_pairs()
    test_pass()
    test_saturation()
    test_iteration_rows(cases)
    test_reproduction(cases)

    if failures:
        print("test_model: %d checks failed" % failures)
        sys.exit(1)
    print("test_model: all checks passed")


if __name__ == "__main__":
    main()
