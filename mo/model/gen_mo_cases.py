#!/usr/bin/env python3
"""Test cases of revision 3"""

import argparse
import os
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eue_model as model
import gen_cases
import gen_eco_cases

ITERATION = 0
WORKLOAD_FEATURE = 6
WORKLOAD_THRESHOLD = 20
SWEEP_THRESHOLDS = (0, 1, 64, 127, 128, 255)
SWEEP_NODES = 64

# Own input of the selected feature in each tile's edges. The copy weights
# clamp it to 0..127, so -100 gives 0 and 100 stays 100.
SWEEP_INPUTS = (0, 1, 63, 64, 126, 127, -100, 100)


# Weights that copy the edge's own state, y[k] = min(max(x[k], 0), 127)

def copy_params():
    w1 = [[1 if c == j else 0 for c in range(model.INPUTS)]
          for j in range(model.HIDDEN)]
    w2 = [[1 if j == k else 0 for j in range(model.HIDDEN)]
          for k in range(model.FEATURES)]
    return model.MlpParams(w1, w2, [0] * model.HIDDEN, [0] * model.FEATURES,
                           1, 0, 1, 0)


def sweep_words():
    rows = model.words_to_rows(gen_cases.weight_image())
    model.pack_iteration(rows, ITERATION, copy_params())
    return model.rows_to_words(rows)


# Edge lists

def clamp(value):
    return max(0, min(127, value))


def select_edges(feature):
    # Every tile holds one edge with each input of SWEEP_INPUTS on the
    # selected feature, in its own order, so that the last edges differ.
    # Every other feature holds 127 less the selected one, so a compare on
    # any other feature decides otherwise at thresholds 1, 64 and 127.
    random = gen_cases.Random(0x53454C4543540000 | feature)
    count = model.TILES * len(SWEEP_INPUTS)
    edges = [None] * count
    for tile in range(model.TILES):
        shift = 2 * tile + 1
        inputs = SWEEP_INPUTS[shift:] + SWEEP_INPUTS[:shift]
        for index, value in enumerate(inputs):
            features = [127 - clamp(value)] * model.FEATURES
            features[feature] = value
            sender = random.between(0, model.NODES - 1)
            receiver = random.between(0, SWEEP_NODES - 1)
            edges[model.TILES * index + tile] = model.pack_edge(
                sender, receiver, model.pack_state(features))
    return edges


# Case list: name, edges, node count, threshold, feature, weights, content

def cases():
    words = gen_cases.weight_image()
    workload = gen_cases.random_edges(0x45444745530000, 1024, model.NODES)
    case_list = [
        ("select_prune1024", workload, model.NODES, WORKLOAD_THRESHOLD,
         WORKLOAD_FEATURE, words, "the edges of workload1024"),
        ("select_prune2048", workload + workload, model.NODES,
         WORKLOAD_THRESHOLD, WORKLOAD_FEATURE, words,
         "the edges of workload2048"),
    ]
    copy = sweep_words()
    for feature in range(model.FEATURES):
        edges = select_edges(feature)
        for threshold in SWEEP_THRESHOLDS:
            case_list.append((
                "select%d_threshold%d" % (feature, threshold), edges,
                SWEEP_NODES, threshold, feature, copy,
                "32 edges with the copy weights. Each tile holds feature %d "
                "of 0, 1, 63, 64, 126, 127, 0 (from -100) and 100"
                % feature))
    return case_list


# Files

def write_readme(path, mo_list):
    lines = [
        "",
        "Revision 3",
        "----------",
        "",
        "The cases below are written by ``model/gen_mo_cases.py`` of",
        "revision 3. Each holds two more files, ``threshold.hex`` (one line",
        "of 2 digits) and ``feature.hex`` (one line of 1 digit), to write to",
        "slots 1 and 2 of the tile configuration window before the pass. Its",
        "``expect_sums.hex`` leaves out every message whose selected feature",
        "is below the threshold. Every case uses iteration 0. The",
        "``select*_threshold*`` cases replace the rows of iteration 0 in",
        "``weights.hex`` with weights that copy the edge's own state",
        "(``W1`` and ``W2`` one on the diagonal, biases 0, ``M`` 1, ``S``",
        "0), so that each new feature is the edge's own feature clamped to",
        "0..127. Their senders lie anywhere and their receivers below 64.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - edges",
        "     - threshold",
        "     - feature",
        "     - messages sent",
        "     - content",
    ]
    for name, edges, _, threshold, feature, sent, content in mo_list:
        lines += [
            "   * - ``%s``" % name,
            "     - %d" % len(edges),
            "     - %d" % threshold,
            "     - %d" % feature,
            "     - %d" % sent,
        ]
        lines += textwrap.wrap(content, 75, initial_indent="     - ",
                               subsequent_indent="       ")
    with open(path, "a", newline="\n") as stream:
        stream.write("\n".join(lines) + "\n")


def generate(out):
    gen_eco_cases.generate(out)
    nodes = gen_cases.node_image()

    written = []
    for name, edges, node_count, threshold, feature, words, content in cases():
        engine = model.Engine()
        engine.load_weights(words)
        for index, state in enumerate(nodes):
            engine.load_node(index, state)
        engine.set_edge_count(len(edges))
        for el_data in edges:
            engine.load_edge(el_data)
        engine.set_node_count(model.NODES)
        engine.write_window(model.SLOT_THRESHOLD, threshold)
        engine.write_window(model.SLOT_FEATURE, feature)
        engine.clear()
        engine.start(ITERATION)
        states = engine.drain()
        sums = [value for _, value in engine.readout()]
        sent = len(engine.messages)
        print("gen_mo_cases: %-21s %4d edges, threshold %3d, feature %d, "
              "%4d messages sent" % (name, len(edges), threshold, feature,
                                     sent), flush=True)

        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        gen_cases.write_hex(os.path.join(folder, "meta.hex"),
                            [len(edges), node_count, ITERATION], 4)
        gen_cases.write_hex(os.path.join(folder, "weights.hex"), words, 8)
        gen_cases.write_hex(os.path.join(folder, "nodes.hex"), nodes, 16)
        gen_cases.write_hex(os.path.join(folder, "edges.hex"), edges, 21)
        gen_cases.write_hex(os.path.join(folder, "expect_states.hex"),
                            states, 16)
        gen_cases.write_hex(os.path.join(folder, "expect_sums.hex"), sums, 32)
        gen_cases.write_hex(os.path.join(folder, "threshold.hex"),
                            [threshold], 2)
        gen_cases.write_hex(os.path.join(folder, "feature.hex"), [feature], 1)
        written.append((name, edges, node_count, threshold, feature, sent,
                        content))

    write_readme(os.path.join(out, "README.rst"), written)
    print("gen_mo_cases: wrote %d cases to %s" % (len(written), out))


def main():
    parser = argparse.ArgumentParser(
        description="Write the test cases of the three revisions.")
    parser.add_argument("--out", default=gen_cases.DEFAULT_OUT,
                        help="folder to write (default tests/cases)")
    generate(parser.parse_args().out)


if __name__ == "__main__":
    main()
