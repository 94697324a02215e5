import argparse
import sys

import numpy


def read_boxes(path, fields):
    boxes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != fields:
            sys.exit(f"spare_sites: cannot read the line '{line.strip()}' of {path}")
        boxes.append(words)
    return boxes


def manhattan(points, centres):
    return (numpy.abs(points[:, None, 0] - centres[None, :, 0])
            + numpy.abs(points[:, None, 1] - centres[None, :, 1]))


def main():
    parser = argparse.ArgumentParser(description="Sites of the spare-cell groups: centres that cover every row "
                                                 "within the smallest Manhattan reach.")
    parser.add_argument("--rows", required=True, help="row x0 y0 x1 orientation, in database units")
    parser.add_argument("--blockages", required=True, help="placement blockages x0 y0 x1 y1")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--width", type=int, required=True, help="group width")
    parser.add_argument("--row-height", type=int, required=True)
    parser.add_argument("--site", type=int, required=True, help="site width")
    parser.add_argument("--step", type=int, required=True, help="sample step along the rows")
    parser.add_argument("--iterations", type=int, default=60)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = [(int(x0), int(y0), int(x1)) for x0, y0, x1, _ in read_boxes(arguments.rows, 4)]
    blockages = [tuple(map(int, box)) for box in read_boxes(arguments.blockages, 4)]
    if not rows:
        sys.exit("spare_sites: no rows")
    height = arguments.row_height
    rows_at = {}
    for x0, y0, x1 in rows:
        rows_at.setdefault(y0, []).append((x0, x1))

    def blocked(x0, y0, x1, y1):
        return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in blockages)

    # SAMPLES
    # Every row point that a cell can take stands for the cells that will sit there.
    samples = []
    for x0, y0, x1 in rows:
        for x in range(x0, x1, arguments.step):
            if not blocked(x, y0, x + arguments.step, y0 + height):
                samples.append((x + arguments.step / 2, y0 + height / 2))
    samples = numpy.array(samples, dtype=float)

    # PLACES A GROUP CAN TAKE
    # Three rows on top of each other, each with room for the group's width, clear of every blockage.
    candidates = []
    for y0 in sorted(rows_at):
        if y0 + height not in rows_at or y0 + 2 * height not in rows_at:
            continue
        for x0, x1 in rows_at[y0]:
            for x in range(x0, x1 - arguments.width + 1, arguments.step):
                x = x0 + (x - x0) // arguments.site * arguments.site
                fits = all(any(a <= x and x + arguments.width <= b for a, b in rows_at[y0 + k * height])
                           for k in (1, 2))
                if fits and not blocked(x, y0, x + arguments.width, y0 + 3 * height):
                    candidates.append((x, y0))
    if len(candidates) < arguments.groups:
        sys.exit(f"spare_sites: {len(candidates)} places for {arguments.groups} groups")
    candidate_centres = numpy.array([(x + arguments.width / 2, y + 1.5 * height) for x, y in candidates])

    # CENTRES
    # Farthest-point start, then each centre moves to the middle of its samples' Manhattan extent,
    # which is a box in the coordinates rotated by 45 degrees.
    chosen = [0]
    distance = manhattan(samples, samples[:1]).ravel()
    for _ in range(arguments.groups - 1):
        chosen.append(int(distance.argmax()))
        distance = numpy.minimum(distance, manhattan(samples, samples[chosen[-1]:chosen[-1] + 1]).ravel())
    centres = samples[chosen].copy()
    u = samples[:, 0] + samples[:, 1]
    v = samples[:, 0] - samples[:, 1]
    for _ in range(arguments.iterations):
        nearest = manhattan(samples, centres).argmin(axis=1)
        for index in range(len(centres)):
            members = nearest == index
            if members.any():
                middle_u = (u[members].min() + u[members].max()) / 2
                middle_v = (v[members].min() + v[members].max()) / 2
                centres[index] = ((middle_u + middle_v) / 2, (middle_u - middle_v) / 2)

    # SNAP
    # Each centre takes the nearest free place; places already taken are struck out with a margin.
    taken = numpy.zeros(len(candidates), dtype=bool)
    places = []
    for centre in centres:
        distance = manhattan(candidate_centres, centre[None, :]).ravel()
        distance[taken] = numpy.inf
        best = int(distance.argmin())
        places.append(candidates[best])
        near = manhattan(candidate_centres, candidate_centres[best:best + 1]).ravel()
        taken |= near < arguments.width + 3 * height
    placed_centres = numpy.array([(x + arguments.width / 2, y + 1.5 * height) for x, y in places])
    reach = manhattan(samples, placed_centres).min(axis=1)

    with open(arguments.output, "w") as output:
        output.write(f"# reach from row samples to the nearest group centre: largest {reach.max():.0f}, "
                     f"99th percentile {numpy.percentile(reach, 99):.0f} (database units)\n")
        for index, (x, y) in enumerate(sorted(places, key=lambda place: (place[1], place[0]))):
            output.write(f"{index} {x} {y}\n")
    print(f"spare_sites: {len(places)} groups, reach to the group centres largest {reach.max():.0f}, "
          f"99th percentile {numpy.percentile(reach, 99):.0f}")


if __name__ == "__main__":
    main()
