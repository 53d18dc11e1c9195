#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ccp_model import (MODEL_SIZE, Descriptor, GroupSums, apply_sample, assemble, chroma_location,
                       group_of, luma_location, regions, sample_terms, solve)
from gen_cases import Picture


# MAP CHECKS
def check_maps(units=40):
    """Every resident luma and chroma sample has its own word lane, and a front-end read hits 12 banks."""
    failures = 0
    for unit in range(1, units):
        seen = {}
        for ly in range(-12, 64):
            for lx in range(-12, 128):
                location = luma_location(unit, lx, ly)
                owner = (unit + lx // 64, lx % 64, ly)
                if seen.setdefault(location, owner) != owner:
                    failures += 1
        for g in range(22 * unit - 4, 22 * unit + 43):
            for q in range(4, 75):
                banks = {(row + 6 * (column % 8)) % 16 for row in range(q, q + 6) for column in (g, g + 1)}
                failures += len(banks) != 12
        for component in range(2):
            seen = set()
            for cy in range(-6, 32):
                for cx in range(-6, 64 if cy < 0 else 32):
                    location = chroma_location(unit, component, cx, cy)
                    failures += location in seen
                    seen.add(location)
    return failures


# FLOAT REFERENCE
def float_coefficients(sums, model, kept=None):
    """Least squares of the regularized system in floating point, on the kept terms only if given."""
    n = MODEL_SIZE[model]
    a, bb, br = assemble(sums, n)
    kept = list(range(n)) if kept is None else kept
    matrix = numpy.array(a, dtype=numpy.float64)[numpy.ix_(kept, kept)]
    result = []
    for b in (bb, br):
        solution = numpy.zeros(7)
        right = numpy.array(b, dtype=numpy.float64)[kept]
        solution[kept] = numpy.linalg.lstsq(matrix, right, rcond=None)[0]
        result.append(list(solution))
    return result


def float_prediction(coefficients, terms):
    value = coefficients[0] * 512 + sum(coefficients[i + 1] * terms[i] for i in range(6))
    return min(max(int(numpy.floor(value + 0.5)), 0), 1023)


# BLOCKS FROM A PICTURE
def picture_block(picture, generator):
    size = generator.choice((4, 8, 16, 32))
    x0 = generator.randrange(0, 33 - size, 4)
    y0 = generator.randrange(0, 33 - size, 4)
    model = generator.randrange(3)
    descriptor = Descriptor(x0, y0, size, size, model, generator.choice((1, 2)), generator.randrange(4),
                            above=True, left=True, above_right=generator.random() < 0.6,
                            below_left=generator.random() < 0.6)
    if descriptor.below_left and y0 + 2 * size > 32:
        descriptor.below_left = False
    if descriptor.above_right and x0 + 2 * size > 32 and y0 > 0:
        descriptor.above_right = False
    origin_x = 64 * generator.randrange(1, picture.units_wide - 1)
    origin_y = 64 * generator.randrange(1, picture.unit_rows - 1)

    def luma(lx, ly):
        return picture.luma[origin_y + ly][origin_x + lx]

    def chroma(component, cx, cy):
        return picture.chroma[component][origin_y // 2 + cy][origin_x // 2 + cx]
    return descriptor, luma, chroma


def random_block(generator):
    """Random luma and chroma without structure; chroma is a noisy random linear map of the terms."""
    size = generator.choice((4, 8, 16))
    model = generator.randrange(3)
    descriptor = Descriptor(8, 8, size, size, model, generator.choice((1, 2)), generator.randrange(4),
                            above=True, left=True, above_right=size <= 8, below_left=size <= 8)
    luma_table = {}
    chroma_table = {}
    gain = [generator.uniform(-1, 1) for _ in range(2)]
    offset = [generator.uniform(-200, 200) for _ in range(2)]

    def luma(lx, ly):
        return luma_table.setdefault((lx, ly), generator.randrange(1024))

    def chroma(component, cx, cy):
        def value():
            local = (luma(2 * cx, 2 * cy) + luma(2 * cx + 1, 2 * cy + 1)) / 2
            return min(max(int(512 + gain[component] * (local - 512) + offset[component]
                               + generator.gauss(0, 20)), 0), 1023)
        return chroma_table.setdefault((component, cx, cy), value())
    return descriptor, luma, chroma


def compare_block(descriptor, luma, chroma):
    d = descriptor
    reference = []
    for name, rx0, ry0, rw, rh in regions(d):
        for y in range(ry0, ry0 + rh):
            for x in range(rx0, rx0 + rw):
                reference.append((sample_terms(luma, (rx0, ry0, rw, rh), x, y, d.x0, d.y0, d.model, d.filter),
                                  chroma(0, x, y), chroma(1, x, y)))
    count = len(reference)
    total = sum(terms[0] for terms, cb, cr in reference)
    sums = [GroupSums(), GroupSums()]
    for terms, cb, cr in reference:
        sums[group_of(terms[0], count, total, d.groups)].add(terms, cb, cr)
    fixed = [None, None]
    floating = [None, None]
    kept_floating = [None, None]
    for group in range(2):
        if sums[group].K:
            trace = {}
            fixed[group] = solve(sums[group], d.model, trace)
            floating[group] = float_coefficients(sums[group], d.model)
            kept = [i for i, zero in enumerate(trace["zero"]) if not zero]
            kept_floating[group] = float_coefficients(sums[group], d.model, kept)
    for group in range(2):
        if fixed[group] is None:
            fixed[group] = fixed[1 - group]
            floating[group] = floating[1 - group]
            kept_floating[group] = kept_floating[1 - group]

    differences = []
    kept_differences = []
    rect = (d.x0, d.y0, d.width, d.height)
    for y in range(d.y0, d.y0 + d.height):
        for x in range(d.x0, d.x0 + d.width):
            terms = sample_terms(luma, rect, x, y, d.x0, d.y0, d.model, d.filter)
            group = group_of(terms[0], count, total, d.groups)
            for component in range(2):
                prediction = apply_sample(fixed[group][component], terms)
                differences.append(abs(prediction - float_prediction(floating[group][component], terms)))
                kept_differences.append(abs(prediction
                                            - float_prediction(kept_floating[group][component], terms)))
    return {"descriptor": d, "groups": [s.K for s in sums], "full": differences, "kept": kept_differences}


def report(title, results, key, examples):
    differences = [value for result in results for value in result[key]]
    ranked = sorted(results, key=lambda result: -max(result[key]))
    worsts = [max(result[key]) for result in ranked]
    print(f"{title}: {len(results)} blocks, {len(differences)} predicted samples, "
          f"worst {worsts[0]} LSB, median block worst {worsts[len(worsts) // 2]} LSB")
    shares = [100 * sum(1 for value in differences if value > limit) / len(differences) for limit in (1, 4, 16)]
    print(f"  samples off by more than 1, 4, 16 LSB: {shares[0]:.2f} %, {shares[1]:.2f} %, {shares[2]:.2f} %")
    for model in range(3):
        worst = [max(result[key]) for result in results if result["descriptor"].model == model]
        print(f"  model {model}: {len(worst)} blocks, worst {max(worst)} LSB, "
              f"{sum(1 for value in worst if value > 4)} blocks over 4 LSB")
    for result in ranked[:examples]:
        print(f"    {max(result[key]):4d} LSB  {result['descriptor']}  group sizes {result['groups']}")


def main():
    parser = argparse.ArgumentParser(description="Fixed-point solver against floating-point least squares.")
    parser.add_argument("--blocks", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--examples", type=int, default=3, help="worst blocks to print")
    arguments = parser.parse_args()

    failures = check_maps()
    print(f"memory maps: {failures} collisions or bank conflicts")

    generator = random.Random(arguments.seed)
    picture = Picture(3, 3, seed=arguments.seed + 100)
    content = {"picture": [], "random": []}
    for _ in range(arguments.blocks):
        content["picture"].append(compare_block(*picture_block(picture, generator)))
        content["random"].append(compare_block(*random_block(generator)))
    for name, results in content.items():
        report(f"{name} content against float least squares", results, "full", arguments.examples)
        report(f"{name} content against float on the terms left after zero pivots", results, "kept",
               arguments.examples)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
