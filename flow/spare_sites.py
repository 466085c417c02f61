#!/usr/bin/env python3
"""Centres of the spare-cell clusters, from the rows and the first placement's cell density."""

import argparse
import math
import sys


def read_layout(path):
    rows, cells, bands, blocked = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "row" and len(fields) == 5:
                    rows.append(tuple(int(value) for value in fields[1:]))
                elif fields[0] == "cell" and len(fields) == 4:
                    cells.append((int(fields[1]), int(fields[2]), float(fields[3])))
                elif fields[0] == "blocked" and len(fields) == 5:
                    blocked.append(tuple(int(value) for value in fields[1:]))
                elif fields[0] == "band" and len(fields) == 6:
                    bands.append((fields[1], *(int(value) for value in fields[2:])))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"spare_sites: {path} line {number} not understood: {line.strip()}")
    if not rows or not cells:
        sys.exit(f"spare_sites: {path} has no rows or no cells")
    return rows, cells, bands, blocked


# Sample points
# A point every step along every row segment, on every fourth row. Each
# point's weight is the cell density of the window around it, as the first
# placement leaves it, with a floor so that sparse stretches still count.
def sample_points(rows, cells, step, window):
    bin_size = window / 2
    cell_area = {}
    for x, y, area in cells:
        key = (int(x // bin_size), int(y // bin_size))
        cell_area[key] = cell_area.get(key, 0.0) + area
    row_area = {}
    points = []
    row_heights = sorted({y1 - y0 for _, y0, _, y1 in rows})
    height = row_heights[0]
    for x0, y0, x1, y1 in rows:
        for x in range(x0, x1, int(step / 4)):
            key = (int(x // bin_size), int(y0 // bin_size))
            row_area[key] = row_area.get(key, 0.0) + step / 4 * height
        if (y0 // height) % 4:
            continue
        x = x0 + step // 2
        while x < x1:
            points.append((x, y0 + height // 2))
            x += step
    weights = []
    for x, y in points:
        bx, by = int(x // bin_size), int(y // bin_size)
        used = sum(cell_area.get((bx + i, by + j), 0.0) for i in (-1, 0, 1) for j in (-1, 0, 1))
        free = sum(row_area.get((bx + i, by + j), 0.0) for i in (-1, 0, 1) for j in (-1, 0, 1))
        weights.append(max(0.2, min(1.5, used / free if free else 0.0)))
    return points, weights


def nearest(points, centres):
    """Index of and distance to the nearest centre, for each point."""
    result = []
    for x, y in points:
        best, best_index = math.inf, -1
        for index, (cx, cy) in enumerate(centres):
            distance = (x - cx) ** 2 + (y - cy) ** 2
            if distance < best:
                best, best_index = distance, index
        result.append((best_index, math.sqrt(best)))
    return result


def choose(points, weights, count, iterations, free):
    # Weighted farthest-first start, then Lloyd steps that pull each centre to
    # the weighted mean of its points, snapped back onto a row.
    first = max(free, key=lambda index: (weights[index], -index))
    centres = [points[first]]
    distance = [math.dist(point, centres[0]) for point in points]
    while len(centres) < count:
        index = max(free, key=lambda i: (weights[i] * distance[i], -i))
        centres.append(points[index])
        distance = [min(d, math.dist(point, points[index])) for d, point in zip(distance, points)]

    for _ in range(iterations):
        sums = [[0.0, 0.0, 0.0] for _ in centres]
        for (index, _), (x, y), weight in zip(nearest(points, centres), points, weights):
            sums[index][0] += weight * x
            sums[index][1] += weight * y
            sums[index][2] += weight
        moved = []
        for (sx, sy, total), centre in zip(sums, centres):
            target = (sx / total, sy / total) if total else centre
            moved.append(min((points[i] for i in free), key=lambda point: (math.dist(point, target), point)))
        if moved == centres:
            break
        centres = moved
    return centres


def fill_gaps(points, centres, reach, free, within=None):
    """Adds a centre at the free point nearest the worst-served point until every point lies within reach."""
    chosen = [index for index, point in enumerate(points) if within is None or within(point)]
    distance = {index: d for index, (_, d) in zip(range(len(points)), nearest(points, centres))}
    while chosen:
        worst = max(chosen, key=lambda index: (distance[index], -index))
        if distance[worst] <= reach:
            break
        site = min((points[i] for i in free), key=lambda point: (math.dist(point, points[worst]), point))
        if site in centres:
            sys.exit(f"spare_sites: no free site brings ({points[worst][0]}, {points[worst][1]}) within reach")
        centres.append(site)
        for index in chosen:
            distance[index] = min(distance[index], math.dist(points[index], site))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="rows, cells and bands as the spare stage writes them, in database units")
    parser.add_argument("out", help="centres, one 'x y' line each, in database units")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--count", type=int, required=True, help="clusters placed by density before the gaps are filled")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a sample point to a cluster, um")
    parser.add_argument("--band-minimum", type=int, default=0, help="least clusters in each listed band")
    parser.add_argument("--iterations", type=int, default=12)
    args = parser.parse_args()

    rows, cells, bands, blocked = read_layout(args.layout)
    step = round(1.08 * args.dbu)
    points, weights = sample_points(rows, cells, step, round(5.4 * args.dbu))

    # Clusters stay out of blockages, but the rows under them must be reached.
    free = [index for index, (x, y) in enumerate(points)
            if not any(x0 - step <= x < x1 + step and y0 - step <= y < y1 + step for x0, y0, x1, y1 in blocked)]
    centres = choose(points, weights, args.count, args.iterations, free)
    centres = fill_gaps(points, centres, args.reach * args.dbu, free)

    # Bands that need a least count get clusters at their worst-served points.
    for name, x0, y0, x1, y1 in bands:
        def inside(point, box=(x0, y0, x1, y1)):
            return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]
        while sum(inside(centre) for centre in centres) < args.band_minimum:
            members = [points[index] for index in free if inside(points[index])]
            if not members:
                sys.exit(f"spare_sites: band {name} has no free rows")
            served = nearest(members, centres)
            worst = max(range(len(members)), key=lambda index: (served[index][1], -index))
            centres.append(members[worst])

    centres = sorted(set(centres))
    with open(args.out, "w") as handle:
        for x, y in centres:
            handle.write(f"{x} {y}\n")
    served = nearest(points, centres)
    print(f"spare_sites: {len(centres)} clusters, {len(points)} sample points, "
          f"largest distance {max(d for _, d in served) / args.dbu:.2f} um")


if __name__ == "__main__":
    main()
