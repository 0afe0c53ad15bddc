#!/usr/bin/env python3
# Scan chain order

import collections
import sys

# A change of clock net costs as much as this much wire (um)
NET_CHANGE_COST = 10.0


def cost(first, second):
    step = abs(first[1] - second[1]) + abs(first[2] - second[2])
    return step + (NET_CHANGE_COST if first[3] != second[3] else 0.0)


def nearest_order(items):
    current = items[0]
    remaining = list(items[1:-1])
    order = [current]
    while remaining:
        best = min(range(len(remaining)), key=lambda index: cost(current, remaining[index]))
        current = remaining.pop(best)
        order.append(current)
    order.append(items[-1])
    return order


def two_opt(order, passes=3):
    for _ in range(passes):
        improved = False
        for i in range(len(order) - 3):
            for j in range(i + 2, len(order) - 1):
                before = cost(order[i], order[i + 1]) + cost(order[j], order[j + 1])
                after = cost(order[i], order[j]) + cost(order[i + 1], order[j + 1])
                if after < before - 1e-9:
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    improved = True
        if not improved:
            break
    return order


def main():
    input_path, output_path = sys.argv[1:3]
    chains = collections.defaultdict(list)
    with open(input_path) as handle:
        for line in handle:
            chain, item, x, y, net = line.split()
            chains[int(chain)].append((int(item), float(x), float(y), net))

    # Order each chain, both ends kept
    with open(output_path, "w") as handle:
        for chain in sorted(chains):
            items = sorted(chains[chain])
            order = two_opt(nearest_order(items))
            handle.write(f"{chain} {' '.join(str(item[0]) for item in order)}\n")
            print(f"scan_order: chain {chain}, {len(order)} items", flush=True)


if __name__ == "__main__":
    main()
