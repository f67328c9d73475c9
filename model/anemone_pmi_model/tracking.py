# ----------------------------------------------------------------------
# tracking.py -- report power, tracking filter, best two beams
# ----------------------------------------------------------------------

FIRST_BEAMS = (0, 1)


def wrap64(value):
    return ((value + (1 << 63)) & ((1 << 64) - 1)) - (1 << 63)


def filter_grid(grid, power, shift, first):
    if first or grid is None:
        return list(power)
    return [wrap64(g + ((p - g) >> shift)) for g, p in zip(grid, power)]


def best_two(grid):
    first = 0
    for b in range(1, len(grid)):
        if grid[b] > grid[first]:
            first = b
    second = 1 if first == 0 else 0
    for b in range(len(grid)):
        if b != first and grid[b] > grid[second]:
            second = b
    return first, second
