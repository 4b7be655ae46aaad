import sys

import numpy

# A group spans about 20 um west and 25 um east of its site, and two rows from the row nearest the site
GROUP_WEST = 25.0
GROUP_EAST = 30.0
GROUP_BELOW = 4.0
GROUP_ABOVE = 8.0
GROUP_SPACING_X = 60.0
GROUP_SPACING_Y = 12.0
GRID = 10.0


def read_areas(path):
    areas = {"core": [], "macro": [], "band": []}
    with open(path) as handle:
        for line in handle:
            kind, *box = line.split()
            areas[kind].append([float(value) for value in box])
    if len(areas["core"]) != 1:
        raise SystemExit(f"spare_sites: {path} must give the core once")
    return areas


def allowed(points, areas):
    """Points whose group would lie in free rows, clear of every SRAM band."""
    left, bottom, right, top = areas["core"][0]
    keep = ((points[:, 0] - GROUP_WEST >= left) & (points[:, 0] + GROUP_EAST <= right)
            & (points[:, 1] - GROUP_BELOW >= bottom) & (points[:, 1] + GROUP_ABOVE <= top))
    for box_left, box_bottom, box_right, box_top in areas["macro"] + areas["band"]:
        keep &= ~((points[:, 0] + GROUP_EAST > box_left) & (points[:, 0] - GROUP_WEST < box_right)
                  & (points[:, 1] + GROUP_ABOVE > box_bottom) & (points[:, 1] - GROUP_BELOW < box_top))
    return points[keep]


def grid(areas):
    left, bottom, right, top = areas["core"][0]
    xs, ys = numpy.meshgrid(numpy.arange(left + GRID, right, GRID), numpy.arange(bottom + GRID, top, GRID))
    return numpy.column_stack([xs.ravel(), ys.ravel()])


def choose_sites(registers, sites, reach, uncovered, chosen):
    """Greedy cover: each site is the candidate whose reach holds most of the registers still uncovered.

    Groups are fixed where they are made, so no site is taken within one group's size of a chosen one."""
    distance = (numpy.abs(sites[:, None, 0] - registers[None, :, 0])
                + numpy.abs(sites[:, None, 1] - registers[None, :, 1]))
    covers = distance <= reach
    free = numpy.ones(len(sites), dtype=bool)
    for x, y in chosen:
        free &= ~((numpy.abs(sites[:, 0] - x) < GROUP_SPACING_X) & (numpy.abs(sites[:, 1] - y) < GROUP_SPACING_Y))
    while uncovered.any():
        gain = numpy.where(free, covers[:, uncovered].sum(axis=1), 0)
        best = int(gain.argmax())
        if gain[best] == 0:
            break
        chosen.append(sites[best])
        uncovered &= ~covers[best]
        free &= ~((numpy.abs(sites[:, 0] - sites[best, 0]) < GROUP_SPACING_X)
                  & (numpy.abs(sites[:, 1] - sites[best, 1]) < GROUP_SPACING_Y))
    return chosen


def main():
    registers_file, areas_file, sites_file, reach = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    registers = numpy.loadtxt(registers_file, ndmin=2).astype(numpy.float32)
    areas = read_areas(areas_file)

    # Registers serve as sites first, and grid points only for registers that no allowed register reaches
    uncovered = numpy.ones(len(registers), dtype=bool)
    chosen = choose_sites(registers, allowed(registers, areas), reach, uncovered, [])
    from_registers = len(chosen)
    if uncovered.any():
        chosen = choose_sites(registers, allowed(grid(areas).astype(numpy.float32), areas), reach, uncovered, chosen)
    if uncovered.any():
        lost = registers[uncovered]
        raise SystemExit(f"spare_sites: {len(lost)} registers out of reach of every allowed site, "
                         f"first at {lost[0][0]:.1f} {lost[0][1]:.1f}")
    print(f"spare_sites: {len(chosen)} sites for {len(registers)} registers, {from_registers} at registers and "
          f"{len(chosen) - from_registers} on the grid, outside {len(areas['band'])} SRAM bands")
    with open(sites_file, "w") as out:
        for x, y in chosen:
            out.write(f"{x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
