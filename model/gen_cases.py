#!/usr/bin/env python3
"""Test case generator"""

import argparse
import os
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eue_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPOSITORY, "tests", "cases")


class Random:
    """SplitMix64, so that the cases do not depend on the Python release."""

    def __init__(self, seed):
        self.state = seed & model.MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & model.MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & model.MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & model.MASK64
        return value ^ (value >> 31)

    def between(self, low, high):
        return low + self.next() % (high - low + 1)

    def state64(self):
        return model.pack_state([self.between(-128, 127) for _ in range(8)])


# Weight sets

def trained_like(random, weight_range, bias_range, m1, s1, m2, s2):
    w1 = [[random.between(-weight_range, weight_range)
           for _ in range(model.INPUTS)] for _ in range(model.HIDDEN)]
    w2 = [[random.between(-weight_range, weight_range)
           for _ in range(model.HIDDEN)] for _ in range(model.FEATURES)]
    b1 = [random.between(-bias_range, bias_range) for _ in range(model.HIDDEN)]
    b2 = [random.between(-bias_range, bias_range)
          for _ in range(model.FEATURES)]
    return model.MlpParams(w1, w2, b1, b2, m1, s1, m2, s2)


def saturating():
    # Keep the biases below 2^31 minus the largest dot product, so that
    # the sums stay positive and every feature clamps to 127.
    bias = 0x3FFFFFFF
    w1 = [[127] * model.INPUTS for _ in range(model.HIDDEN)]
    w2 = [[127] * model.HIDDEN for _ in range(model.FEATURES)]
    return model.MlpParams(w1, w2, [bias] * model.HIDDEN,
                           [bias] * model.FEATURES, 0xFFFF, 31, 0xFFFF, 31)


def weight_image():
    random = Random(0x5745494748540000)
    rows = [random.next() | random.next() << 64
            for _ in range(model.WEIGHT_ROWS)]
    parameters = {
        0: trained_like(random, 32, 4000, 96, 14, 80, 12),
        1: saturating(),
        2: trained_like(random, 48, 3000, 77, 15, 45, 11),
    }
    for iteration, params in parameters.items():
        model.pack_iteration(rows, iteration, params)
    return model.rows_to_words(rows)


def node_image():
    random = Random(0x4E4F444553000000)
    return [random.state64() for _ in range(model.NODES)]


# Edge lists

def random_edges(seed, count, nodes):
    random = Random(seed)
    edges = []
    for _ in range(count):
        sender = random.between(0, nodes - 1)
        receiver = random.between(0, nodes - 1)
        edges.append(model.pack_edge(sender, receiver, random.state64()))
    return edges


def saturation_edges():
    random = Random(0x5341545552000000)
    edges = []
    for _ in range(300):
        sender = random.between(0, model.NODES - 1)
        edges.append(model.pack_edge(sender, 5, random.state64()))

    # Give u_tile2 ten edges in a row to node 6, and the other tiles
    # receivers of their own.
    for edge in range(300, 340):
        sender = random.between(0, model.NODES - 1)
        receiver = 6 if edge % 4 == 2 else 200 + edge
        edges.append(model.pack_edge(sender, receiver, random.state64()))
    return edges


def small_edges():
    states = [
        model.pack_state([1, -2, 3, -4, 5, -6, 7, -8]),
        model.pack_state([-128, 127, 0, 64, -64, 32, -32, 16]),
        model.pack_state([0, 0, 0, 0, 0, 0, 0, 0]),
    ]
    return [
        model.pack_edge(1, 2, states[0]),
        model.pack_edge(3, 2, states[1]),
        model.pack_edge(7, 4, states[2]),
    ]


def one_edge():
    return [model.pack_edge(0, 3, model.pack_state([10, 20, 30, 40,
                                                    -10, -20, -30, -40]))]


# Case list

def cases():
    workload = random_edges(0x45444745530000, 1024, model.NODES)
    return [
        ("workload1024", workload, 1024, 0,
         "1,024 random edges over 1,024 nodes"),
        ("workload2048", workload + workload, 1024, 0,
         "the 1,024 edges of workload1024 twice over"),
        ("saturation", saturation_edges(), 1024, 1,
         "Every new feature is 127. 300 edges to node 5 saturate its sum "
         "at 32,767, and ten edges in a row in u_tile2 give node 6 a sum "
         "of 1,270"),
        ("iteration2", random_edges(0x4954455232000000, 512, 512), 512, 2,
         "512 random edges over nodes 0 to 511. The rows of iterations 0 "
         "and 1 give other results"),
        ("small3", small_edges(), 8, 0,
         "three edges, two of them to node 2 from different tiles"),
        ("one1", one_edge(), 4, 0,
         "one edge, to the last node read out"),
    ]


# File writers

def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as stream:
        for value in values:
            stream.write(format(value, "0%dx" % digits) + "\n")


def write_readme(path, case_list):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in the case folders below is generated by",
        "``model/gen_cases.py``. Run ``python3 model/gen_cases.py`` from the",
        "repository root to write them again, byte for byte. Do not edit them",
        "by hand. The folders named ``bad_*`` hold the bad inputs of the",
        "project's own checks, or the scripts that make them from a built layout,",
        "each described in its own README.",
        "",
        "A case folder holds the inputs of one pass and its results, as",
        "lowercase hexadecimal with one value a line for ``$readmemh``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - lines",
        "     - digits",
        "     - content",
        "   * - ``meta.hex``",
        "     - 3",
        "     - 4",
        "     - edge count, node count (for ``NODE_COUNT``), iteration",
        "   * - ``weights.hex``",
        "     - 512",
        "     - 8",
        "     - word ``w`` of the weight window, written in order of ``w``",
        "   * - ``nodes.hex``",
        "     - 1,024",
        "     - 16",
        "     - state of each node",
        "   * - ``edges.hex``",
        "     - edge count",
        "     - 21",
        "     - ``el_data`` of each edge in load order",
        "   * - ``expect_states.hex``",
        "     - edge count",
        "     - 16",
        "     - new state of each edge after one pass, in drain order",
        "   * - ``expect_sums.hex``",
        "     - 1,024",
        "     - 32",
        "     - sum of each node after a CLEAR and one pass",
        "",
        "``weights.hex`` and ``nodes.hex`` are the same in every case, so you",
        "can load them once. The weight image holds three iterations:",
        "iteration 0 with small trained-like weights, iteration 1 with every",
        "weight 127 and large biases, and iteration 2 with a second",
        "trained-like set. Unused rows hold a fixed pattern. Every sender",
        "and receiver of a case is below its node count, so a readout of",
        "``NODE_COUNT`` sums covers every node that a message reaches.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - edges",
        "     - nodes",
        "     - iteration",
        "     - content",
    ]
    for name, edges, node_count, iteration, content in case_list:
        lines += [
            "   * - ``%s``" % name,
            "     - %d" % len(edges),
            "     - %d" % node_count,
            "     - %d" % iteration,
        ]
        lines += textwrap.wrap(content, 75, initial_indent="     - ",
                               subsequent_indent="       ")
    with open(path, "w", newline="\n") as stream:
        stream.write("\n".join(lines) + "\n")


def generate(out):
    os.makedirs(out, exist_ok=True)
    words = weight_image()
    nodes = node_image()
    case_list = cases()

    for name, edges, node_count, iteration, _ in case_list:
        print("gen_cases: %-13s %4d edges, iteration %d"
              % (name, len(edges), iteration), flush=True)
        states, sums = model.run_pass(words, nodes, edges, iteration)

        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "meta.hex"),
                  [len(edges), node_count, iteration], 4)
        write_hex(os.path.join(folder, "weights.hex"), words, 8)
        write_hex(os.path.join(folder, "nodes.hex"), nodes, 16)
        write_hex(os.path.join(folder, "edges.hex"), edges, 21)
        write_hex(os.path.join(folder, "expect_states.hex"), states, 16)
        write_hex(os.path.join(folder, "expect_sums.hex"), sums, 32)

    write_readme(os.path.join(out, "README.rst"), case_list)
    print("gen_cases: wrote %d cases to %s" % (len(case_list), out))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--out", default=DEFAULT_OUT,
                        help="folder to write (default tests/cases)")
    generate(parser.parse_args().out)


if __name__ == "__main__":
    main()
