import collections
import dataclasses

import numpy as np

NODE_LABELS = 255
RUN_STORE_ENTRIES = 256

FLAG_NODE_TABLE = 1
FLAG_RUN_STORE = 2
FLAG_FRAMING = 4

BEAT_RUN = 0x1
BEAT_REGION = 0x2
BEAT_REGION_BOX = 0x3
BEAT_END = 0xF


@dataclasses.dataclass(frozen=True)
class Field:
    name: str
    offset: int
    size: int
    used: int
    reset: int
    lowest: int | None = None
    highest: int | None = None


REGISTER_MAP = (
    Field("width", 0, 2, 0x7FF, 1024, 16, 1024),
    Field("height", 2, 2, 0x7FF, 1024, 1, 1024),
    Field("area_min", 4, 3, 0x1FFFFF, 32),
    Field("area_max", 7, 3, 0x1FFFFF, 1 << 20),
    Field("area_open", 10, 3, 0x1FFFFF, 0),
    Field("level_min", 13, 1, 0xFF, 0),
    Field("level_max", 14, 1, 0xFF, 255),
    Field("stability_step", 15, 1, 0xFF, 4),
    Field("growth_max", 16, 1, 0xFF, 64),
)
ENGINE_BYTES = 17
FIELD_NAMES = tuple(field.name for field in REGISTER_MAP)
FIELD_INDEX = {field.name: index for index, field in enumerate(REGISTER_MAP)}


@dataclasses.dataclass(frozen=True)
class Config:
    width: int = 1024
    height: int = 1024
    area_min: int = 32
    area_max: int = 1 << 20
    area_open: int = 0
    level_min: int = 0
    level_max: int = 255
    stability_step: int = 4
    growth_max: int = 64

    @classmethod
    def from_ring(cls, data):
        if len(data) != ENGINE_BYTES:
            raise ValueError(f"an engine holds {ENGINE_BYTES} ring bytes, got {len(data)}")
        values = {}
        for field in REGISTER_MAP:
            raw = int.from_bytes(bytes(data[field.offset:field.offset + field.size]), "little")
            value = raw & field.used
            if field.lowest is not None:
                value = min(max(value, field.lowest), field.highest)
            values[field.name] = value
        return cls(**values)

    @classmethod
    def from_raw(cls, raw):
        return cls.from_ring(ring_bytes(raw))


def ring_bytes(raw):
    """Ring bytes of one engine after writing the given raw field values over the reset values."""
    data = bytearray(ENGINE_BYTES)
    for field in REGISTER_MAP:
        value = raw.get(field.name, field.reset)
        if not 0 <= value < 1 << (8 * field.size):
            raise ValueError(f"{field.name} raw value {value:#x} does not fit {field.size} bytes")
        data[field.offset:field.offset + field.size] = value.to_bytes(field.size, "little")
    unknown = set(raw) - set(FIELD_NAMES)
    if unknown:
        raise ValueError(f"unknown fields {sorted(unknown)}")
    return bytes(data)


# beats

def run_beat(row, x_start, x_end, value):
    return (BEAT_RUN << 60) | (row << 50) | (x_start << 40) | (x_end << 30) | value


def region_beats(region):
    first = (BEAT_REGION << 60) | (region.level << 52) | region.area
    second = ((BEAT_REGION_BOX << 60) | (region.x_min << 50) | (region.x_max << 40)
              | (region.y_min << 30) | (region.y_max << 20))
    return first, second


def end_beat(frame_number, regions, runs, flags):
    return ((BEAT_END << 60) | ((frame_number & 0xFF) << 52) | ((regions & 0xFFFF) << 36)
            | ((runs & 0xFFFFF) << 16) | flags)


@dataclasses.dataclass(frozen=True)
class Region:
    level: int
    area: int
    area_at_creation: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    parent_level: int


def is_region(config, level, area, area_at_creation, parent_level):
    return (config.area_min <= area <= config.area_max
            and config.level_min <= level <= config.level_max
            and level - parent_level >= config.stability_step
            and (area - area_at_creation) * 256 <= config.growth_max * area)


def split_runs(row):
    row = np.asarray(row)
    starts = [0] + (np.flatnonzero(row[1:] != row[:-1]) + 1).tolist()
    ends = starts[1:] + [len(row)]
    return [(start, end - 1, int(row[start])) for start, end in zip(starts, ends)]


def as_frame(image):
    frame = np.asarray(image)
    if frame.ndim != 2 or frame.shape[0] < 1 or frame.shape[1] < 1:
        raise ValueError("a frame is a non-empty two-dimensional array of rows")
    if frame.min() < 0 or frame.max() > 255:
        raise ValueError("pixels are 8-bit gray values")
    return frame.astype(np.uint8)


# exact max-tree

@dataclasses.dataclass
class ExactFrame:
    runs: list
    regions: list
    nodes: int

    def beat_counter(self):
        return beat_counter(self.runs, self.regions)


def exact_frame(image, config):
    frame = as_frame(image)
    height, width = frame.shape
    gray = frame.ravel().tolist()
    count = len(gray)
    order = np.argsort(-frame.ravel().astype(np.int16), kind="stable").tolist()

    # union-find in decreasing gray
    parent = list(range(count))
    zpar = [-1] * count
    for pixel in order:
        zpar[pixel] = pixel
        y, x = divmod(pixel, width)
        for ny in range(max(y - 1, 0), min(y + 2, height)):
            base = ny * width
            for nx in range(max(x - 1, 0), min(x + 2, width)):
                other = base + nx
                if other == pixel or zpar[other] < 0:
                    continue
                root = other
                while zpar[root] != root:
                    root = zpar[root]
                while zpar[other] != root:
                    zpar[other], other = root, zpar[other]
                if root != pixel:
                    parent[root] = pixel
                    zpar[root] = pixel

    # canonical parents
    for pixel in reversed(order):
        above = parent[pixel]
        if gray[parent[above]] == gray[above]:
            parent[pixel] = parent[above]
    root = order[-1]

    def canonical(pixel):
        return pixel == root or gray[parent[pixel]] != gray[pixel]

    # attributes, children before parents
    area = [1] * count
    own = [0] * count
    x_min = [pixel % width for pixel in range(count)]
    x_max = list(x_min)
    y_min = [pixel // width for pixel in range(count)]
    y_max = list(y_min)
    for pixel in order:
        node = pixel if canonical(pixel) else parent[pixel]
        own[node] += 1
        if pixel == root:
            continue
        up = parent[pixel]
        area[up] += area[pixel]
        x_min[up] = min(x_min[up], x_min[pixel])
        x_max[up] = max(x_max[up], x_max[pixel])
        y_min[up] = min(y_min[up], y_min[pixel])
        y_max[up] = max(y_max[up], y_max[pixel])

    # area opening, parents before children
    opened = [0] * count
    for pixel in reversed(order):
        if pixel == root:
            opened[pixel] = gray[pixel]
        elif canonical(pixel):
            opened[pixel] = gray[pixel] if area[pixel] >= config.area_open else opened[parent[pixel]]
        else:
            opened[pixel] = opened[parent[pixel]]

    regions = []
    nodes = 0
    for pixel in order:
        if not canonical(pixel):
            continue
        nodes += 1
        level = gray[pixel]
        parent_level = -1 if pixel == root else gray[parent[pixel]]
        at_creation = area[pixel] - own[pixel]
        if is_region(config, level, area[pixel], at_creation, parent_level):
            regions.append(Region(level, area[pixel], at_creation, x_min[pixel], x_max[pixel],
                                  y_min[pixel], y_max[pixel], parent_level))

    runs = []
    for y in range(height):
        for x_start, x_end, _ in split_runs(frame[y]):
            runs.append((y, x_start, x_end, opened[y * width + x_start]))
    return ExactFrame(runs, regions, nodes)


def beat_counter(runs, regions):
    beats = collections.Counter(run_beat(*run) for run in runs)
    beats.update(region_beats(region) for region in regions)
    return beats


# streaming engine

class Node:
    __slots__ = ("level", "parent", "alias", "stored", "own", "x_min", "x_max", "y_min",
                 "decided", "closed")

    def __init__(self, level):
        self.level = level
        self.parent = None
        self.alias = None
        self.stored = 0
        self.own = 0
        self.x_min = 1 << 20
        self.x_max = -1
        self.y_min = 1 << 20
        self.decided = False
        self.closed = False


def find(node):
    while node.alias is not None:
        node = node.alias
    return node


class Overflow(Exception):
    def __init__(self, flag, row, column):
        super().__init__(flag, row, column)
        self.flag = flag
        self.row = row
        self.column = column


@dataclasses.dataclass
class StreamFrame:
    runs: list
    regions: list
    flags: int = 0
    overflow_row: int | None = None
    overflow_column: int | None = None
    peak_open_nodes: int = 0
    peak_labels: int = 0
    peak_store_entries: int = 0
    runs_waited: int = 0

    @property
    def lost(self):
        return self.flags != 0

    def beat_counter(self):
        return beat_counter(self.runs, self.regions)


class StreamEngine:
    def __init__(self, config):
        self.config = config
        self.open = {}
        self.held = collections.Counter()
        self.store = []
        self.rows_waiting = collections.Counter()
        self.result = StreamFrame([], [])

    # tables

    def labels_in_use(self):
        return len(self.open) + sum(self.held.values())

    def store_entries(self):
        return len(self.store) + len(self.rows_waiting)

    def parent_of(self, node):
        return None if node.parent is None else find(node.parent)

    def new_node(self, level, row, column):
        if self.labels_in_use() >= NODE_LABELS:
            raise Overflow(FLAG_NODE_TABLE, row, column)
        node = Node(level)
        self.open[node] = None
        return node

    def merge(self, keep, other, row):
        keep.stored += other.stored
        keep.own += other.own
        keep.x_min = min(keep.x_min, other.x_min)
        keep.x_max = max(keep.x_max, other.x_max)
        keep.y_min = min(keep.y_min, other.y_min)
        keep.decided = keep.decided or other.decided
        other.alias = keep
        del self.open[other]
        # the line buffer can still hold the merged label during the next row
        self.held[row] += 1

    def mark_ancestors(self, node):
        node = self.parent_of(node)
        while node is not None and not node.decided:
            node.decided = True
            node = self.parent_of(node)

    # one run

    def take_run(self, row, x_start, x_end, gray, neighbours):
        above = {}
        same = {}
        below = {}
        visited = set()
        # neighbour chains share their lower part, so each walk stops at a node already seen
        for start in dict.fromkeys(find(node) for node in neighbours):
            lowest_above = None
            node = start
            while node is not None and node not in visited:
                visited.add(node)
                if node.level > gray:
                    lowest_above = node
                elif node.level == gray:
                    same[node] = None
                else:
                    below.setdefault(node.level, {})[node] = None
                node = self.parent_of(node)
            if lowest_above is not None and (node is None or node.level <= gray):
                above[lowest_above] = None

        # node of the run, then the merged chain below it
        if same:
            own_node, *others = same
            for other in others:
                self.merge(own_node, other, row)
        else:
            own_node = self.new_node(gray, row, x_start)
        for child in above:
            child.parent = own_node
        chain = []
        for level in sorted(below, reverse=True):
            keep, *others = below[level]
            for other in others:
                self.merge(keep, other, row)
            chain.append(keep)
        lower = own_node
        for node in chain:
            lower.parent = node
            lower = node
        lower.parent = None

        width = x_end - x_start + 1
        own_node.stored += width
        own_node.own += width
        own_node.x_min = min(own_node.x_min, x_start)
        own_node.x_max = max(own_node.x_max, x_end)
        own_node.y_min = min(own_node.y_min, row)

        self.mark_decided(own_node, above, chain)
        if own_node.decided:
            self.result.runs.append((row, x_start, x_end, gray))
        else:
            self.wait(row, x_start, x_end, own_node)
        return own_node

    def wait(self, row, x_start, x_end, node):
        needed = 1 if row in self.rows_waiting else 2
        if self.store_entries() + needed > RUN_STORE_ENTRIES:
            raise Overflow(FLAG_RUN_STORE, row, x_start)
        self.store.append([row, x_start, x_end, node])
        self.rows_waiting[row] += 1
        self.result.runs_waited += 1

    def mark_decided(self, own_node, above, chain):
        area_open = self.config.area_open
        decided = own_node.stored >= area_open or own_node.decided or any(
            child.decided for child in above)
        own_node.decided = decided
        for node in chain:
            if decided or node.decided or node.stored >= area_open:
                node.decided = decided = True

    # row end and frame end

    def close(self, node, y_max):
        parent = self.parent_of(node)
        parent_level = -1 if parent is None else parent.level
        if is_region(self.config, node.level, node.stored, node.stored - node.own, parent_level):
            self.result.regions.append(Region(node.level, node.stored, node.stored - node.own,
                                              node.x_min, node.x_max, node.y_min, y_max,
                                              parent_level))
        node.closed = True
        del self.open[node]
        if parent is None:
            return
        parent.stored += node.stored
        parent.x_min = min(parent.x_min, node.x_min)
        parent.x_max = max(parent.x_max, node.x_max)
        parent.y_min = min(parent.y_min, node.y_min)
        if node.decided or parent.stored >= self.config.area_open:
            if not parent.decided:
                parent.decided = True
                self.mark_ancestors(parent)

    def settle(self, node):
        # a node can become decided at its own closure, when its last child folds into it,
        # so the walk stops at the first decided node whether it is open or closed
        while True:
            node = find(node)
            if node.decided or not node.closed or node.parent is None:
                return node
            node = node.parent

    def end_row(self, row, row_nodes):
        touched = set()
        for node in row_nodes:
            node = find(node)
            while node is not None and node not in touched:
                touched.add(node)
                node = self.parent_of(node)
        closing = [node for node in self.open if node not in touched]
        closing.sort(key=lambda node: node.level, reverse=True)
        for node in closing:
            self.close(node, row - 1)
        self.mark_open_sums()
        self.held.pop(row - 1, None)
        self.compact()

    def mark_open_sums(self):
        # open sums, children before parents
        open_sum = dict.fromkeys(self.open, 0)
        for node in sorted(self.open, key=lambda node: node.level, reverse=True):
            open_sum[node] += node.stored
            parent = self.parent_of(node)
            if parent is not None:
                open_sum[parent] += open_sum[node]
        for node, area in open_sum.items():
            if area >= self.config.area_open and not node.decided:
                node.decided = True
                self.mark_ancestors(node)

    def compact(self):
        kept = []
        for entry in self.store:
            node = self.settle(entry[3])
            if node.decided:
                self.release(entry, node.level)
            else:
                entry[3] = node
                kept.append(entry)
        self.store = kept

    def release(self, entry, value):
        row, x_start, x_end, _ = entry
        self.result.runs.append((row, x_start, x_end, value))
        self.rows_waiting[row] -= 1
        if not self.rows_waiting[row]:
            del self.rows_waiting[row]

    def end_frame(self, height):
        closing = sorted(self.open, key=lambda node: node.level, reverse=True)
        for node in closing:
            self.close(node, height - 1)
        for entry in self.store:
            self.release(entry, self.settle(entry[3]).level)
        self.store = []

    # frame

    def run(self, image):
        frame = as_frame(image)
        result = self.result
        upper = []
        try:
            for row in range(frame.shape[0]):
                current = []
                first_upper = 0
                for x_start, x_end, gray in split_runs(frame[row]):
                    neighbours = [current[-1][2]] if current else []
                    while first_upper < len(upper) and upper[first_upper][1] < x_start - 1:
                        first_upper += 1
                    index = first_upper
                    while index < len(upper) and upper[index][0] <= x_end + 1:
                        neighbours.append(upper[index][2])
                        index += 1
                    node = self.take_run(row, x_start, x_end, gray, neighbours)
                    current.append((x_start, x_end, node))
                    result.peak_open_nodes = max(result.peak_open_nodes, len(self.open))
                    result.peak_labels = max(result.peak_labels, self.labels_in_use())
                    result.peak_store_entries = max(result.peak_store_entries,
                                                    self.store_entries())
                self.end_row(row, [node for _, _, node in current])
                upper = current
            self.end_frame(frame.shape[0])
        except Overflow as overflow:
            result.flags = overflow.flag
            result.overflow_row = overflow.row
            result.overflow_column = overflow.column
        return result


def stream_frame(image, config, engine=StreamEngine):
    return engine(config).run(image)


# both parts together

class ModelMismatch(Exception):
    pass


@dataclasses.dataclass
class FrameModel:
    exact: ExactFrame
    stream: StreamFrame

    @property
    def lost(self):
        return self.stream.lost

    def beats(self, frame_number):
        """Expected beats: the exact set, then the end-of-frame beat."""
        runs = sorted(self.exact.runs)
        regions = sorted(self.exact.regions,
                         key=lambda region: (region.y_max, -region.level, region.y_min,
                                             region.x_min, region.area))
        beats = [run_beat(*run) for run in runs]
        for region in regions:
            beats.extend(region_beats(region))
        if self.lost:
            beats.append(end_beat(frame_number, 0, 0, self.stream.flags))
        else:
            beats.append(end_beat(frame_number, len(regions), len(runs), 0))
        return beats


def check_agreement(exact, stream):
    exact_beats = exact.beat_counter()
    stream_beats = stream.beat_counter()
    if stream.lost:
        extra = stream_beats - exact_beats
        if extra:
            raise ModelMismatch(f"lost frame wrote {sum(extra.values())} beats outside the exact set")
        return
    if stream_beats != exact_beats:
        missing = exact_beats - stream_beats
        extra = stream_beats - exact_beats
        raise ModelMismatch(f"streaming beats differ from the exact set: {sum(missing.values())} "
                            f"missing, {sum(extra.values())} extra, first missing "
                            f"{sorted(missing)[:1]}, first extra {sorted(extra)[:1]}")


def model_frame(image, config, engine=StreamEngine):
    exact = exact_frame(image, config)
    stream = stream_frame(image, config, engine)
    check_agreement(exact, stream)
    return FrameModel(exact, stream)
