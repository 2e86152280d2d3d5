#!/usr/bin/env python3
"""Largest number of partial children in one macro-tile, over all edge equations"""

import argparse
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from tiler_model import CHILD, Edge, child_classes, clamp, Primitive, Scissor  # noqa: E402

GRID = 5
CELLS = 16


def corner_points():
    return [(x, y) for y in range(GRID) for x in range(GRID)]


def half_plane_sets(points):
    """Every subset of the points that one closed half-plane cuts out, as bit masks.

    The order of the points along a direction changes only where the direction is normal to the
    line through two points, so one direction inside each arc between those normals, with every
    upper set of its order, gives every cut. The empty and the full set stand for A = B = 0.
    """
    normals = set()
    for first, second in itertools.combinations(points, 2):
        dx = second[0] - first[0]
        dy = second[1] - first[1]
        for sign in (1, -1):
            normals.add(round(math.atan2(sign * dx, -sign * dy) % (2 * math.pi), 12))
    normals = sorted(normals)
    sets = {0, (1 << len(points)) - 1}
    for index, angle in enumerate(normals):
        following = normals[(index + 1) % len(normals)] + (2 * math.pi if index + 1 == len(normals) else 0)
        middle = (angle + following) / 2
        order = sorted(range(len(points)),
                       key=lambda k: -(math.cos(middle) * points[k][0] + math.sin(middle) * points[k][1]))
        mask = 0
        for k in order:
            mask |= 1 << k
            sets.add(mask)
    return sets


def cell_corners(column, row):
    return [(row + dy) * GRID + column + dx for dy in (0, 1) for dx in (0, 1)]


def cell_classes(subset):
    """Children with a corner at or above zero, and children with every corner at or above zero."""
    touched = 0
    inside = 0
    for cell in range(CELLS):
        corners = [(subset >> k) & 1 for k in cell_corners(cell % 4, cell // 4)]
        if any(corners):
            touched |= 1 << cell
        if all(corners):
            inside |= 1 << cell
    return touched, inside


def exhaustive_bound(classes):
    """Largest count of children that no edge rejects and not every edge accepts."""
    classes = sorted(classes)
    best = 0
    witness = None
    for first_index, first in enumerate(classes):
        for second in classes[first_index:]:
            touched = first[0] & second[0]
            if bin(touched).count("1") <= best:
                continue
            inside = first[1] & second[1]
            for third in classes:
                count = bin(touched & third[0] & ~(inside & third[1])).count("1")
                if count > best:
                    best = count
                    witness = (first, second, third)
    return best, witness


def sampled_cross_check(sets, rng, samples):
    """Edges drawn at random must cut only enumerated sets and agree with the reference model."""
    points = corner_points()
    largest = 0
    for sample in range(samples):
        tx = rng.randrange(16)
        ty = rng.randrange(16)
        edges = []
        for index in range(3):
            scale = rng.choice([1, 7, 300, 1 << 20])
            a = rng.randint(-scale, scale)
            b = rng.randint(-scale, scale)
            # Put most lines through the macro-tile, so that the samples hold partial children
            x = 256 * (256 * tx + rng.randrange(-64, 320))
            y = 256 * (256 * ty + rng.randrange(-64, 320))
            edges.append(Edge(a, b, -(a * x + b * y) + rng.randint(-scale, scale), rng.random() < 0.5))
        classes = []
        for edge in edges:
            subset = 0
            for k, (x, y) in enumerate(points):
                if edge.value(256 * tx + CHILD * x, 256 * ty + CHILD * y) >= 0:
                    subset |= 1 << k
            if subset not in sets:
                raise SystemExit(f"partial_bound: FAIL, sample {sample}: edge {edge} cuts a set that the enumeration missed")
            classes.append(cell_classes(subset))
        touched = classes[0][0] & classes[1][0] & classes[2][0]
        inside = classes[0][1] & classes[1][1] & classes[2][1]
        expected = bin(touched & ~inside).count("1")
        prim = Primitive(edges, 256 * tx, 256 * tx + 255, 256 * ty, 256 * ty + 255, 0)
        partial = child_classes(prim, clamp(prim, Scissor()), tx, ty)[0]
        if partial != expected:
            raise SystemExit(f"partial_bound: FAIL, sample {sample}: the model counts {partial} partial children, the enumeration {expected}")
        largest = max(largest, partial)
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=12, help="largest p that the argument may allow")
    parser.add_argument("--samples", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    points = corner_points()
    sets = half_plane_sets(points)
    print(f"partial_bound: {len(sets)} sets of the 5x5 child corners are cut out by one closed half-plane")

    classes = {cell_classes(subset) for subset in sets}
    print(f"partial_bound: {len(classes)} distinct child classifications for one edge")

    print(f"partial_bound: checking {args.samples} random edge triples against the reference model")
    largest = sampled_cross_check(sets, random.Random(args.seed), args.samples)
    print(f"partial_bound: model and enumeration agree on every sample, the largest p among them is {largest}")

    print("partial_bound: searching every triple of edges")
    best, witness = exhaustive_bound(classes)
    print(f"partial_bound: at most {best} partial children, for example with children touched and inside "
          + ", ".join(f"{touched:04x}/{inside:04x}" for touched, inside in witness))
    if best > args.limit:
        print(f"partial_bound: FAIL, {best} partial children exceed the limit of {args.limit}")
        return 1
    print(f"partial_bound: PASS, p is at most {best}, within the limit of {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
