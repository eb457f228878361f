#!/usr/bin/env python3
"""Test cases of the ECO revision"""

import argparse
import os
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eue_model as model
import gen_cases

ITERATION = 0
SWEEP_THRESHOLDS = (0, 1, 64, 127, 128, 255)
SWEEP_FEATURES = (0, 1, 63, 64, 126, 127)
THRESHOLD = 64


# Edges with a chosen feature 0 of the new state

class EdgeFinder:
    def __init__(self, words, nodes, seed):
        self.nodes = nodes
        self.params = model.unpack_iteration(model.words_to_rows(words),
                                             ITERATION)
        self.random = gen_cases.Random(seed)
        self.pool = gen_cases.random_edges(seed ^ 0x504F4F4C, 512, model.NODES)
        self.next_edge = 0

    def feature0(self, sender, receiver, features):
        # Return feature 0 of the new state, and how far its scaled layer-2
        # sum lies from each side of the clamp, so the walk never meets a
        # flat stretch below zero.
        params = self.params
        inputs = (features + model.unpack_state(self.nodes[sender])
                  + model.unpack_state(self.nodes[receiver]))
        total = params.b2[0]
        for j in range(model.HIDDEN):
            hidden = params.b1[j]
            for c in range(model.INPUTS):
                hidden = model.wrap32(hidden + params.w1[j][c] * inputs[c])
            hidden = model.requant(hidden, params.m1, params.s1)
            total = model.wrap32(total + params.w2[0][j] * hidden)
        scaled = total * params.m2 / (1 << params.s2)
        return model.requant(total, params.m2, params.s2), scaled

    def distance(self, sender, receiver, features, target):
        feature, scaled = self.feature0(sender, receiver, features)
        if feature == target:
            return 0
        return abs(scaled - target) + 1

    def find(self, target, receiver=None):
        # Walk the own state of an edge of the pool that lies near the
        # target, one feature at a time, and try the next such edge when
        # the walk sticks.
        random = self.random
        near = 20
        while True:
            edge = self.pool[self.next_edge % len(self.pool)]
            self.next_edge += 1
            if self.next_edge % len(self.pool) == 0:
                near += 10
            sender, to, state = model.unpack_edge(edge)
            if receiver is not None:
                to = receiver
            features = model.unpack_state(state)
            if abs(self.feature0(sender, to, features)[0] - target) > near:
                continue
            distance = self.distance(sender, to, features, target)
            for _ in range(300):
                if distance == 0:
                    return model.pack_edge(sender, to,
                                           model.pack_state(features))
                trial = list(features)
                k = random.between(0, 7)
                trial[k] = max(-128, min(127, trial[k]
                                         + random.between(-24, 24)))
                trial_distance = self.distance(sender, to, trial, target)
                if trial_distance <= distance:
                    features, distance = trial, trial_distance

    def take(self, accept):
        while True:
            edge = self.pool[self.next_edge % len(self.pool)]
            self.next_edge += 1
            sender, receiver, state = model.unpack_edge(edge)
            feature, _ = self.feature0(sender, receiver,
                                       model.unpack_state(state))
            if accept(feature):
                return edge

    def below(self, threshold):
        return self.take(lambda feature: feature < threshold)

    def at_or_above(self, threshold):
        return self.take(lambda feature: feature >= threshold)


# Edge lists

def sweep_edges(finder):
    # One edge of each feature in every tile's share, then the workload's
    edges = []
    for feature in SWEEP_FEATURES:
        edges += [finder.find(feature) for _ in range(model.TILES)]
    workload = gen_cases.random_edges(0x5357454550000000, 256, model.NODES)
    return edges + workload[len(edges):]


def tile_edges(finder):
    # 62 edges: tiles 0 and 1 hold 16 each, tiles 2 and 3 hold 15 each
    count = 62
    edges = [None] * count
    for edge in range(count):
        tile = edge % model.TILES
        if tile == 1:
            edges[edge] = finder.below(THRESHOLD)
        elif edge % 8 < 4:
            edges[edge] = finder.below(THRESHOLD)
        else:
            edges[edge] = finder.at_or_above(THRESHOLD)

    # Boundary values, and the last edge of each tile
    edges[8] = finder.find(THRESHOLD - 1)
    edges[12] = finder.find(THRESHOLD)
    edges[60] = finder.find(THRESHOLD - 1)
    edges[61] = finder.find(THRESHOLD - 1)
    edges[58] = finder.find(THRESHOLD)
    edges[59] = finder.find(127)

    # Consecutive edges of one tile to one receiver, one of them pruned
    edges[16] = finder.find(THRESHOLD - 1, receiver=700)
    edges[20] = finder.find(THRESHOLD, receiver=700)
    edges[27] = finder.find(THRESHOLD, receiver=701)
    edges[31] = finder.find(THRESHOLD - 1, receiver=701)
    return edges


def empty_tile_edges(finder):
    return [finder.find(THRESHOLD - 1), finder.find(THRESHOLD)]


# Case list

def cases(words, nodes):
    finder = EdgeFinder(words, nodes, 0x50525500000000)
    workload = gen_cases.random_edges(0x45444745530000, 1024, model.NODES)
    sweep = sweep_edges(finder)
    case_list = [
        ("prune1024", workload, model.NODES, THRESHOLD,
         "the edges of workload1024"),
        ("prune2048", workload + workload, model.NODES, THRESHOLD,
         "the edges of workload2048"),
    ]
    for threshold in SWEEP_THRESHOLDS:
        case_list.append((
            "threshold%d" % threshold, sweep, model.NODES, threshold,
            "256 edges. Each tile holds one edge with each feature 0 of "
            "0, 1, 63, 64, 126 and 127"))
    case_list += [
        ("prune_tiles", tile_edges(finder), model.NODES, THRESHOLD,
         "62 edges. Every edge of u_tile1 is pruned, and so is the last "
         "edge of u_tile0. The last edges of u_tile2 and u_tile3 are sent "
         "with feature 0 of 64 and 127. u_tile0 and u_tile3 each send "
         "consecutive edges to one receiver, one of them pruned"),
        ("prune_empty", empty_tile_edges(finder), model.NODES, THRESHOLD,
         "two edges: u_tile0's is pruned and u_tile1's is sent with "
         "feature 0 equal to the threshold. u_tile2 and u_tile3 have none"),
    ]
    return case_list


# Files

def write_readme(path, base_list, eco_list):
    gen_cases.write_readme(path, base_list)
    lines = [
        "",
        "ECO revision",
        "------------",
        "",
        "The cases below are written by ``model/gen_eco_cases.py`` of the",
        "ECO revision. Each holds one more file, ``threshold.hex`` (one line",
        "of 2 digits), the pruning threshold to write to slot 1 of the tile",
        "configuration window before the pass. Its ``expect_sums.hex``",
        "leaves out every message whose feature 0 is below the threshold.",
        "Every case uses iteration 0 and the weights and node states of the",
        "cases above.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - edges",
        "     - threshold",
        "     - messages sent",
        "     - content",
    ]
    for name, edges, _, threshold, sent, content in eco_list:
        lines += [
            "   * - ``%s``" % name,
            "     - %d" % len(edges),
            "     - %d" % threshold,
            "     - %d" % sent,
        ]
        lines += textwrap.wrap(content, 75, initial_indent="     - ",
                               subsequent_indent="       ")
    with open(path, "a", newline="\n") as stream:
        stream.write("\n".join(lines) + "\n")


def generate(out):
    gen_cases.generate(out)
    words = gen_cases.weight_image()
    nodes = gen_cases.node_image()

    written = []
    for name, edges, node_count, threshold, content in cases(words, nodes):
        engine = model.Engine()
        engine.load_weights(words)
        for index, state in enumerate(nodes):
            engine.load_node(index, state)
        engine.set_edge_count(len(edges))
        for el_data in edges:
            engine.load_edge(el_data)
        engine.set_node_count(node_count)
        engine.write_window(model.SLOT_THRESHOLD, threshold)
        engine.clear()
        engine.start(ITERATION)
        states = engine.drain()
        sums = [value for _, value in engine.readout()]
        sent = len(engine.messages)
        print("gen_eco_cases: %-13s %4d edges, threshold %3d, %4d messages "
              "sent" % (name, len(edges), threshold, sent), flush=True)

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
        written.append((name, edges, node_count, threshold, sent, content))

    write_readme(os.path.join(out, "README.rst"), gen_cases.cases(), written)
    print("gen_eco_cases: wrote %d cases to %s" % (len(written), out))


def main():
    parser = argparse.ArgumentParser(
        description="Write the test cases of both revisions.")
    parser.add_argument("--out", default=gen_cases.DEFAULT_OUT,
                        help="folder to write (default tests/cases)")
    generate(parser.parse_args().out)


if __name__ == "__main__":
    main()
