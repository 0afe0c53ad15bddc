#!/usr/bin/env python3
# Scan chain order trial

import argparse
import collections


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            chain, position, x, y, clock = line.split()
            chains[int(chain)].append((int(position), int(x) / 1000, int(y) / 1000, clock))
    for items in chains.values():
        items.sort()
    return chains


def cost(first, second, penalty):
    step = abs(first[1] - second[1]) + abs(first[2] - second[2])
    return step + (penalty if first[3] != second[3] else 0)


def measure(order):
    wire = sum(cost(first, second, 0) for first, second in zip(order, order[1:]))
    hops = sum(first[3] != second[3] for first, second in zip(order, order[1:]))
    return wire, hops


def greedy(items, penalty, same_leaf_reach=None):
    """Nearest next flop, a change of clock net costing penalty um; with same_leaf_reach, the flow's rule instead"""
    current = items[0]
    remaining = list(items[1:-1])
    order = [current]
    while remaining:
        def score(item):
            step = cost(current, item, 0)
            if same_leaf_reach is not None:
                return step if item[3] == current[3] and step <= same_leaf_reach else step + 1e6
            return cost(current, item, penalty)
        best = min(range(len(remaining)), key=lambda index: score(remaining[index]))
        current = remaining.pop(best)
        order.append(current)
    order.append(items[-1])
    return order


def two_opt(order, penalty, passes):
    """Reverse inner stretches while that lowers the cost; both ends stay"""
    for _ in range(passes):
        improved = False
        for i in range(len(order) - 3):
            for j in range(i + 2, len(order) - 1):
                before = cost(order[i], order[i + 1], penalty) + cost(order[j], order[j + 1], penalty)
                after = cost(order[i], order[j], penalty) + cost(order[i + 1], order[j + 1], penalty)
                if after < before - 1e-9:
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    improved = True
        if not improved:
            break
    return order


def main():
    parser = argparse.ArgumentParser(description="Chain wire and clock net changes of alternative scan orders")
    parser.add_argument("table", help="output of scripts/chain_order_dump.tcl")
    parser.add_argument("--penalty", type=float, nargs="*", default=[0, 5, 10, 20, 40])
    parser.add_argument("--passes", type=int, default=3)
    options = parser.parse_args()
    chains = read_chains(options.table)
    nets = sum(len({item[3] for item in items}) - 1 for items in chains.values())
    print(f"chain_order_trial: {sum(len(items) for items in chains.values())} flops in {len(chains)} chains, "
          f"at least {nets} clock net changes")

    # Measure the given order and the flow's rule
    trials = [("given order", lambda items: items),
              ("flow rule (same clock net within 20 um)", lambda items: greedy(items, 0, same_leaf_reach=20))]
    for penalty in options.penalty:
        trials.append((f"nearest, penalty {penalty:g} um",
                       lambda items, penalty=penalty: greedy(items, penalty)))
        trials.append((f"nearest and 2-opt, penalty {penalty:g} um",
                       lambda items, penalty=penalty: two_opt(greedy(items, penalty), penalty, options.passes)))
    for name, build in trials:
        wire = hops = 0
        for items in chains.values():
            order = build(items)
            if sorted(order) != sorted(items) or order[0] != items[0] or order[-1] != items[-1]:
                raise SystemExit(f"chain_order_trial: {name} changed the flops or the ends of a chain")
            chain_wire, chain_hops = measure(order)
            wire += chain_wire
            hops += chain_hops
        print(f"chain_order_trial: {name}: {wire:.0f} um, {hops} clock net changes", flush=True)


if __name__ == "__main__":
    main()
