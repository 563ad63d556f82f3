# ------------------------------------------------------------------
# distance.py  island-aware scan wire distance
# ------------------------------------------------------------------

import math
from collections import OrderedDict

import numpy as np

from .errors import InputError, ToolError

PITCH = 2.0

WALL = np.inf

FIELD_CACHE = 256
BATCH_CELLS = 4_000_000


class Grid:
    def __init__(self, snapshot, pitch=PITCH):
        x0, y0, x1, y1 = (float(value) for value in snapshot["core"])
        if x1 <= x0 or y1 <= y0:
            raise ToolError(f"snapshot core box {snapshot['core']} is empty")
        self.origin = (x0, y0)
        self.nx = max(1, round((x1 - x0) / pitch))
        self.ny = max(1, round((y1 - y0) / pitch))
        self.px = (x1 - x0) / self.nx
        self.py = (y1 - y0) / self.ny
        self.xs = x0 + (np.arange(self.nx) + 0.5) * self.px
        self.ys = y0 + (np.arange(self.ny) + 0.5) * self.py

        # Square cost factors
        self.factor = np.ones((self.ny, self.nx))
        self.obstacles = []
        layers = list(snapshot.get("routing_layers") or [])
        for macro in snapshot.get("macros", []):
            obstructed = set(macro.get("obstructed_layers") or [])
            if layers:
                obstructed &= set(layers)
            if not obstructed:
                continue
            self._mark(macro["box"], _factor(len(obstructed), layers))
        # Routing blockages on one box are merged, since the database keeps
        # one per layer. A blockage that names no layer covers them all.
        boxes = {}
        for blockage in snapshot.get("blockages", []):
            if blockage.get("kind") != "routing":
                continue
            named = blockage.get("layers") or [None]
            boxes.setdefault(tuple(blockage["box"]), set()).update(named)
        for box in sorted(boxes):
            blocked = boxes[box]
            if None in blocked:
                self._mark(box, WALL)
                continue
            if layers:
                blocked &= set(layers)
            if blocked:
                self._mark(box, _factor(len(blocked), layers))

        self.obstacle = self.factor != 1.0
        self.prefix = np.zeros((self.ny + 1, self.nx + 1), dtype=np.int64)
        self.prefix[1:, 1:] = np.cumsum(np.cumsum(self.obstacle, axis=0), axis=1)

        # Step costs into each square from its left and lower neighbour
        self.step_x = np.zeros((self.ny, self.nx, 1))
        self.step_x[:, 1:, 0] = self.px * (self.factor[:, 1:] + self.factor[:, :-1]) / 2
        self.step_y = np.zeros((self.ny, self.nx, 1))
        self.step_y[1:, :, 0] = self.py * (self.factor[1:, :] + self.factor[:-1, :]) / 2

        self._fields = OrderedDict()

    def _mark(self, box, factor):
        bx0, by0, bx1, by1 = box
        columns = np.nonzero((self.xs >= bx0) & (self.xs <= bx1))[0]
        rows = np.nonzero((self.ys >= by0) & (self.ys <= by1))[0]

        # A box thinner than a square still takes the squares it runs through.
        middle_y, middle_x = self.cell(((bx0 + bx1) / 2, (by0 + by1) / 2))
        if len(columns) == 0:
            columns = np.array([middle_x])
        if len(rows) == 0:
            rows = np.array([middle_y])
        ix0, ix1 = int(columns[0]), int(columns[-1])
        iy0, iy1 = int(rows[0]), int(rows[-1])
        region = self.factor[iy0:iy1 + 1, ix0:ix1 + 1]
        np.maximum(region, factor, out=region)
        self.obstacles.append((iy0, iy1, ix0, ix1))

    # --------------------------------------------------------------
    # Cells
    # --------------------------------------------------------------

    def cell(self, point):
        ix = int((point[0] - self.origin[0]) // self.px)
        iy = int((point[1] - self.origin[1]) // self.py)
        return min(max(iy, 0), self.ny - 1), min(max(ix, 0), self.nx - 1)

    def cells(self, points):
        points = np.asarray(points, dtype=float).reshape(-1, 2)
        ix = np.floor((points[:, 0] - self.origin[0]) / self.px).astype(np.int64)
        iy = np.floor((points[:, 1] - self.origin[1]) / self.py).astype(np.int64)
        return np.clip(iy, 0, self.ny - 1), np.clip(ix, 0, self.nx - 1)

    def box_free(self, first, second):
        iy0, iy1 = sorted((first[0], second[0]))
        ix0, ix1 = sorted((first[1], second[1]))
        count = (self.prefix[iy1 + 1, ix1 + 1] - self.prefix[iy0, ix1 + 1]
                 - self.prefix[iy1 + 1, ix0] + self.prefix[iy0, ix0])
        return count == 0

    # --------------------------------------------------------------
    # Fields
    # --------------------------------------------------------------

    def fields(self, sources, window=None):
        """One distance field per source cell, shape (rows, columns, sources) of the window."""
        iy0, iy1, ix0, ix1 = window or (0, self.ny - 1, 0, self.nx - 1)
        field = np.full((iy1 - iy0 + 1, ix1 - ix0 + 1, len(sources)), np.inf)
        for index, (iy, ix) in enumerate(sources):
            field[iy - iy0, ix - ix0, index] = 0.0
        return _relax(field, self.step_x[iy0:iy1 + 1, ix0:ix1 + 1], self.step_y[iy0:iy1 + 1, ix0:ix1 + 1])

    def field_from(self, points):
        """Distance from the nearest of several points to every square."""
        iy, ix = self.cells(points)
        field = np.full((self.ny, self.nx, 1), np.inf)
        field[iy, ix, 0] = 0.0
        return _relax(field, self.step_x, self.step_y)[:, :, 0]

    def sample(self, field, points):
        iy, ix = self.cells(points)
        return field[iy, ix]

    def _source_field(self, cell):
        field = self._fields.get(cell)
        if field is None:
            field = self.fields([cell])[:, :, 0]
            self._fields[cell] = field
            if len(self._fields) > FIELD_CACHE:
                self._fields.popitem(last=False)
        else:
            self._fields.move_to_end(cell)
        return field

    # --------------------------------------------------------------
    # Distances
    # --------------------------------------------------------------

    def centre(self, cell):
        return float(self.xs[cell[1]]), float(self.ys[cell[0]])

    def distance(self, first, second):
        manhattan = abs(first[0] - second[0]) + abs(first[1] - second[1])
        start = self.cell(first)
        end = self.cell(second)
        if self.box_free(start, end):
            return manhattan
        value = float(self._source_field(start)[end])
        if not math.isfinite(value):
            return math.inf
        centre_start = self.centre(start)
        centre_end = self.centre(end)
        return value + manhattan - (abs(centre_start[0] - centre_end[0]) + abs(centre_start[1] - centre_end[1]))

    def path_length(self, points):
        """Length of the path through the points in turn; inf where a step has no path."""
        points = np.asarray(points, dtype=float).reshape(-1, 2)
        if len(points) < 2:
            return 0.0
        return float(self.link_lengths(points[:-1], points[1:]).sum())

    def link_lengths(self, starts, ends):
        """Distance of every start to its own end."""
        starts = np.asarray(starts, dtype=float).reshape(-1, 2)
        ends = np.asarray(ends, dtype=float).reshape(-1, 2)
        lengths = np.abs(starts - ends).sum(axis=1)
        start_y, start_x = self.cells(starts)
        end_y, end_x = self.cells(ends)
        low_y, high_y = np.minimum(start_y, end_y), np.maximum(start_y, end_y)
        low_x, high_x = np.minimum(start_x, end_x), np.maximum(start_x, end_x)
        blocked = np.nonzero((self.prefix[high_y + 1, high_x + 1] - self.prefix[low_y, high_x + 1]
                              - self.prefix[high_y + 1, low_x] + self.prefix[low_y, low_x]) > 0)[0]
        batch = max(1, BATCH_CELLS // (self.nx * self.ny))
        for first in range(0, len(blocked), batch):
            chunk = blocked[first:first + batch]
            field = self.fields([(int(start_y[link]), int(start_x[link])) for link in chunk])
            reached = field[end_y[chunk], end_x[chunk], np.arange(len(chunk))]
            centre_gap = (np.abs(self.xs[start_x[chunk]] - self.xs[end_x[chunk]])
                          + np.abs(self.ys[start_y[chunk]] - self.ys[end_y[chunk]]))
            lengths[chunk] = reached + lengths[chunk] - centre_gap
        return lengths

    def matrix(self, points):
        """Full distance matrix; inf where no path exists."""
        points = np.asarray(points, dtype=float).reshape(-1, 2)
        count = len(points)
        result = (np.abs(points[:, 0, None] - points[None, :, 0])
                  + np.abs(points[:, 1, None] - points[None, :, 1]))
        if count == 0 or not self.obstacle.any():
            return result
        iy, ix = self.cells(points)
        low_y = np.minimum(iy[:, None], iy[None, :])
        high_y = np.maximum(iy[:, None], iy[None, :])
        low_x = np.minimum(ix[:, None], ix[None, :])
        high_x = np.maximum(ix[:, None], ix[None, :])
        blocked = (self.prefix[high_y + 1, high_x + 1] - self.prefix[low_y, high_x + 1]
                   - self.prefix[high_y + 1, low_x] + self.prefix[low_y, low_x]) > 0
        rows = np.nonzero(blocked.any(axis=1))[0]
        if len(rows) == 0:
            return result

        centre_x = self.xs[ix]
        centre_y = self.ys[iy]
        centre_gap = (np.abs(centre_x[:, None] - centre_x[None, :])
                      + np.abs(centre_y[:, None] - centre_y[None, :]))
        # A path that leaves the window is retried on the whole grid.
        window = self._window(iy, ix)
        exact = self._exact_rows(rows, iy, ix, window)
        whole = (0, self.ny - 1, 0, self.nx - 1)
        retry = (~np.isfinite(exact) & blocked[rows]).any(axis=1)
        if window != whole and retry.any():
            exact[retry] = self._exact_rows(rows[retry], iy, ix, whole)
        exact = exact + result[rows] - centre_gap[rows]
        result[rows] = np.where(blocked[rows], exact, result[rows])
        return np.maximum(result, result.T)

    def _exact_rows(self, rows, iy, ix, window):
        wy0, wy1, wx0, wx1 = window or (0, self.ny - 1, 0, self.nx - 1)
        cells = (wy1 - wy0 + 1) * (wx1 - wx0 + 1)
        batch = max(1, BATCH_CELLS // cells)
        exact = np.empty((len(rows), len(iy)))
        for start in range(0, len(rows), batch):
            chunk = rows[start:start + batch]
            field = self.fields([(int(iy[row]), int(ix[row])) for row in chunk], (wy0, wy1, wx0, wx1))
            exact[start:start + len(chunk)] = field[iy - wy0, ix - wx0, :].T
        return exact

    def _window(self, iy, ix):
        """Bounding box of the squares, grown over every obstacle it touches."""
        iy0, iy1 = int(iy.min()), int(iy.max())
        ix0, ix1 = int(ix.min()), int(ix.max())
        changed = True
        while changed:
            changed = False
            for oy0, oy1, ox0, ox1 in self.obstacles:
                if oy0 <= iy1 and oy1 >= iy0 and ox0 <= ix1 and ox1 >= ix0:
                    if oy0 < iy0 or oy1 > iy1 or ox0 < ix0 or ox1 > ix1:
                        iy0, iy1 = min(iy0, oy0), max(iy1, oy1)
                        ix0, ix1 = min(ix0, ox0), max(ix1, ox1)
                        changed = True
        return (max(iy0 - 2, 0), min(iy1 + 2, self.ny - 1), max(ix0 - 2, 0), min(ix1 + 2, self.nx - 1))

    # --------------------------------------------------------------
    # Reachability
    # --------------------------------------------------------------

    def check_reachable(self, named_points):
        """Raise SS-107 for a scan pin that the main body of scan pins cannot reach."""
        named_points = sorted(named_points, key=lambda item: item[0])
        if len(named_points) < 2:
            return
        iy, ix = self.cells([point for _, point in named_points])
        label = np.full(len(named_points), -1)
        members = []
        for index in range(len(named_points)):
            if label[index] >= 0:
                continue
            field = self.fields([(int(iy[index]), int(ix[index]))])[:, :, 0]
            reached = np.isfinite(field[iy, ix]) & (label < 0)
            reached[index] = True
            label[reached] = len(members)
            members.append(int(reached.sum()))
        if len(members) == 1:
            return
        main = max(range(len(members)), key=lambda component: (members[component], -component))
        for index, (name, _) in enumerate(named_points):
            if label[index] != main:
                raise InputError("SS-107", f"scan pin {name} has no finite distance to the other scan pins "
                                           f"({len(named_points) - members[main]} of {len(named_points)} "
                                           f"pins are cut off)")


def _factor(obstructed, layers):
    if not layers:
        return 1.5
    if obstructed >= len(layers):
        return WALL
    return 1.0 + 0.5 * obstructed / len(layers)


def _relax(field, step_x, step_y):
    """Sweeps along rows and columns, both ways, until no square improves."""
    rows, columns = field.shape[:2]
    for _ in range(rows + columns + 2):
        before = field.copy()
        for x in range(1, columns):
            np.minimum(field[:, x], field[:, x - 1] + step_x[:, x], out=field[:, x])
        for x in range(columns - 2, -1, -1):
            np.minimum(field[:, x], field[:, x + 1] + step_x[:, x + 1], out=field[:, x])
        for y in range(1, rows):
            np.minimum(field[y], field[y - 1] + step_y[y], out=field[y])
        for y in range(rows - 2, -1, -1):
            np.minimum(field[y], field[y + 1] + step_y[y + 1], out=field[y])
        if np.array_equal(field, before):
            break
    return field
