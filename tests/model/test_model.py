import collections
import pathlib
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import mser_model as model  # noqa: E402


def random_config(rng):
    return model.Config(
        area_min=int(rng.integers(0, 12)),
        area_max=int(rng.integers(4, 400)),
        area_open=int(rng.choice([0, int(rng.integers(1, 80))])),
        level_min=int(rng.integers(0, 60)),
        level_max=int(rng.integers(100, 256)),
        stability_step=int(rng.integers(0, 30)),
        growth_max=int(rng.integers(0, 256)),
    )


def random_frame(rng, tallest=10, widest=24):
    height = int(rng.integers(1, tallest + 1))
    width = int(rng.integers(1, widest + 1))
    levels = int(rng.choice([2, 3, 5, 12, 256]))
    values = np.sort(rng.choice(256, levels, replace=False))
    image = values[rng.integers(0, levels, (height, width))]
    if rng.random() < 0.5:
        image = np.repeat(image[:, ::2], 2, axis=1)[:, :width]
    return image.astype(np.uint8)


# brute force from the definitions

def components(image, level):
    height, width = image.shape
    label = -np.ones(image.shape, dtype=int)
    found = []
    for y in range(height):
        for x in range(width):
            if image[y, x] < level or label[y, x] >= 0:
                continue
            pixels = []
            stack = [(y, x)]
            label[y, x] = len(found)
            while stack:
                cy, cx = stack.pop()
                pixels.append((cy, cx))
                for ny in range(max(cy - 1, 0), min(cy + 2, height)):
                    for nx in range(max(cx - 1, 0), min(cx + 2, width)):
                        if image[ny, nx] >= level and label[ny, nx] < 0:
                            label[ny, nx] = len(found)
                            stack.append((ny, nx))
            found.append(frozenset(pixels))
    return found


def brute_force(image, config):
    nodes = []
    for level in sorted(set(image.ravel().tolist())):
        for pixels in components(image, level):
            if any(image[p] == level for p in pixels):
                nodes.append((level, pixels))
    regions = collections.Counter()
    for level, pixels in nodes:
        containing = [other for other in nodes if other[0] < level and pixels < other[1]]
        parent_level = max((other[0] for other in containing), default=-1)
        area = len(pixels)
        growth = sum(1 for p in pixels if image[p] == level)
        if (config.area_min <= area <= config.area_max
                and config.level_min <= level <= config.level_max
                and level - parent_level >= config.stability_step
                and growth * 256 <= config.growth_max * area):
            ys = [p[0] for p in pixels]
            xs = [p[1] for p in pixels]
            regions[(level, area, min(xs), max(xs), min(ys), max(ys))] += 1
    values = {}
    for y in range(image.shape[0]):
        for x in range(image.shape[1]):
            path = [node for node in nodes if (y, x) in node[1] and node[0] <= image[y, x]]
            qualifying = [node[0] for node in path if len(node[1]) >= config.area_open]
            values[(y, x)] = max(qualifying, default=min(node[0] for node in path))
    return regions, values


def test_exact_part_matches_definitions():
    rng = np.random.default_rng(11)
    for _ in range(60):
        image = random_frame(rng, tallest=6, widest=10)
        config = random_config(rng)
        regions, values = brute_force(image, config)
        exact = model.exact_frame(image, config)
        found = collections.Counter((r.level, r.area, r.x_min, r.x_max, r.y_min, r.y_max)
                                    for r in exact.regions)
        assert found == regions
        for y, x_start, x_end, value in exact.runs:
            assert {values[(y, x)] for x in range(x_start, x_end + 1)} == {value}


def open_node_peak(image):
    height, width = image.shape
    peak = 0
    for y in range(height):
        for _, x_end, _ in model.split_runs(image[y]):
            taken = np.zeros(image.shape, dtype=bool)
            taken[:y] = True
            taken[y, :x_end + 1] = True
            seen = np.where(taken, image.astype(int), -1)
            count = 0
            for level in sorted(set(image[taken].tolist())):
                for pixels in components(seen, level):
                    if any(seen[p] == level for p in pixels) and any(
                            p[0] >= y - 1 for p in pixels):
                        count += 1
            peak = max(peak, count)
    return peak


def test_open_node_peak_matches_definitions():
    rng = np.random.default_rng(14)
    for _ in range(40):
        image = random_frame(rng, tallest=6, widest=10)
        result = model.stream_frame(image, model.Config(area_open=0))
        assert result.peak_open_nodes == open_node_peak(image)


def test_streaming_agrees_with_exact():
    rng = np.random.default_rng(12)
    lost = 0
    for _ in range(400):
        image = random_frame(rng)
        config = random_config(rng)
        result = model.model_frame(image, config)
        assert result.stream.peak_open_nodes <= result.stream.peak_labels
        lost += result.lost
    assert lost < 40


class CompactionPastDecided(model.StreamEngine):
    def settle(self, node):
        while True:
            node = model.find(node)
            if not node.closed or node.parent is None:
                return node
            node = node.parent


class NoAncestorMarks(model.StreamEngine):
    def mark_decided(self, own_node, above, chain):
        for node in [own_node] + chain:
            node.decided = node.decided or node.stored >= self.config.area_open

    def mark_ancestors(self, node):
        pass


def test_broken_compaction_is_caught():
    rng = np.random.default_rng(13)
    caught = 0
    for _ in range(300):
        image = random_frame(rng)
        config = random_config(rng)
        try:
            model.model_frame(image, config, engine=CompactionPastDecided)
        except model.ModelMismatch:
            caught += 1
    assert caught > 0


def dr02_frame():
    image = np.full((4, 1024), 50, dtype=np.uint8)
    image[0, :] = 200
    image[1:, 0::2] = 200
    return image


def test_dr02_root_runs_released_at_once():
    result = model.model_frame(dr02_frame(), model.Config(area_open=1000))
    assert not result.lost
    assert result.stream.peak_store_entries == 0
    assert result.stream.runs_waited == 0
    assert {run[3] for run in result.exact.runs if run[0] > 0} == {200, 50}


def test_dr02_needs_ancestor_marks():
    result = model.stream_frame(dr02_frame(), model.Config(area_open=1000), NoAncestorMarks)
    assert result.flags == model.FLAG_RUN_STORE


class StoredAreaOnly(model.StreamEngine):
    def mark_open_sums(self):
        pass


class DecidedAtRowEnd(model.StreamEngine):
    """Holds every open node's decided mark after each row end against its component's area
    in the rows taken so far, found by flood fill from the first pixel of the node."""

    def __init__(self, config, image):
        super().__init__(config)
        self.image = np.asarray(image)
        self.first_pixel = {}
        self.mismatches = 0

    def take_run(self, row, x_start, x_end, gray, neighbours):
        node = super().take_run(row, x_start, x_end, gray, neighbours)
        self.first_pixel.setdefault(node, (row, x_start))
        return node

    def end_row(self, row, row_nodes):
        self.row = row
        super().end_row(row, row_nodes)

    def mark_open_sums(self):
        super().mark_open_sums()
        import gen_cases

        rows = self.image[:self.row + 1]
        for node in self.open:
            y, x = self.first_pixel[node]
            area = gen_cases.component_area(rows, y, x, node.level)
            self.mismatches += node.decided != (area >= self.config.area_open)


def decided_mismatches(engine_class, rng, frames):
    mismatches = 0
    for _ in range(frames):
        image = random_frame(rng, tallest=8, widest=20)
        config = model.Config(area_open=int(rng.integers(1, 40)))
        engine = type("Checked", (DecidedAtRowEnd, engine_class), {})(config, image)
        engine.run(image)
        mismatches += engine.mismatches
    return mismatches


def test_decided_marks_follow_component_area():
    assert decided_mismatches(model.StreamEngine, np.random.default_rng(15), 150) == 0


def test_decided_check_catches_stored_area_only():
    assert decided_mismatches(StoredAreaOnly, np.random.default_rng(15), 150) > 0


def shading_frame():
    return np.tile((np.arange(1024) // 5).astype(np.uint8), (4, 1))


def test_sr1_shading_released_at_first_row_end():
    result = model.model_frame(shading_frame(), model.Config(height=4, area_open=64))
    assert not result.lost
    assert result.stream.peak_store_entries == 206
    assert result.stream.peak_open_nodes == 205


def test_sr1_overflows_on_stored_area():
    result = model.stream_frame(shading_frame(), model.Config(height=4, area_open=64),
                                StoredAreaOnly)
    assert result.flags == model.FLAG_RUN_STORE
    assert result.overflow_row == 1


def test_run_store_exactly_full_and_one_over():
    full = model.model_frame(np.full((129, 16), 100), model.Config(area_open=2064))
    assert not full.lost
    assert full.stream.peak_store_entries == 256
    over = model.model_frame(np.full((130, 16), 100), model.Config(area_open=2080))
    assert over.stream.flags == model.FLAG_RUN_STORE
    assert (over.stream.overflow_row, over.stream.overflow_column) == (128, 0)
    assert over.stream.runs == []


def test_dr08_frame_smaller_than_area_open():
    image = np.array([[100] * 8 + [120] * 8])
    result = model.model_frame(image, model.Config(area_open=17))
    assert not result.lost
    assert result.stream.peak_store_entries == 3
    assert sorted(result.exact.runs) == [(0, 0, 7, 100), (0, 8, 15, 100)]


def test_ramp_overflows_node_table():
    image = np.tile(np.arange(1024) // 4, (4, 1))
    result = model.model_frame(image, model.Config(area_open=0))
    assert result.stream.flags == model.FLAG_NODE_TABLE
    assert (result.stream.overflow_row, result.stream.overflow_column) == (0, 1020)
    assert result.stream.peak_labels == 255
    assert len(result.stream.runs) == 255


def test_merged_labels_held_one_more_row():
    image = np.full((4, 16), 10)
    image[0, 2] = image[0, 6] = 200
    image[1, 2:7] = 200
    image[2, 4] = 200
    engine = model.StreamEngine(model.Config())
    in_use = []
    original = engine.end_row

    def end_row(row, nodes):
        original(row, nodes)
        in_use.append(engine.labels_in_use())

    engine.end_row = end_row
    engine.run(image)
    assert in_use == [3, 3, 2, 1]


def test_config_decoding():
    assert model.Config.from_raw({}) == model.Config()
    assert model.Config.from_raw({"width": 0, "height": 0}).width == 16
    assert model.Config.from_raw({"width": 0, "height": 0}).height == 1
    assert model.Config.from_raw({"width": 2047}).width == 1024
    assert model.Config.from_raw({"width": 0x8040, "height": 0xF803}).width == 64
    assert model.Config.from_raw({"width": 0x8040, "height": 0xF803}).height == 3
    assert model.Config.from_raw({"area_open": 0xE00005}).area_open == 5
    data = bytes(range(17))
    config = model.Config.from_ring(data)
    assert config.width == 0x100
    assert config.height == 0x302
    assert config.area_min == 0x060504
    assert config.area_open == 0x0C0B0A
    assert config.growth_max == 16
    with pytest.raises(ValueError):
        model.ring_bytes({"level_min": 256})


def test_beat_fields():
    assert model.run_beat(1023, 5, 1000, 0xAB) == (
        (1 << 60) | (1023 << 50) | (5 << 40) | (1000 << 30) | 0xAB)
    region = model.Region(200, (1 << 20), 0, 1, 1023, 2, 1023, 10)
    first, second = model.region_beats(region)
    assert first >> 60 == 2 and (first >> 52) & 0xFF == 200 and first & 0x1FFFFF == 1 << 20
    assert second >> 60 == 3 and (second >> 20) & 0x3FF == 1023 and (second >> 50) & 0x3FF == 1
    assert model.end_beat(257, 3, 9, 2) == (0xF << 60) | (1 << 52) | (3 << 36) | (9 << 16) | 2
    wrapped = model.end_beat(0, (1 << 16) + 5, (1 << 20) + 7, 0)
    assert (wrapped >> 36) & 0xFFFF == 5 and (wrapped >> 16) & 0xFFFFF == 7


def test_case_check_fails_on_an_edited_file(tmp_path, capsys):
    import gen_cases

    gen_cases.write_cases(tmp_path, ["sizes"])
    assert gen_cases.check_cases(["sizes"], tmp_path) == 0
    path = tmp_path / "sizes.memh"
    lines = path.read_text().splitlines()
    lines[20] = f"{int(lines[20], 16) ^ 1:016x}"
    path.write_text("\n".join(lines) + "\n")
    assert gen_cases.check_cases(["sizes"], tmp_path) == 1
    assert "differs" in capsys.readouterr().out


def read_case(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    words = []
    for line in lines:
        if not line.startswith("//"):
            assert len(line) == 16
            words.append(int(line, 16))
    frames = []
    raw = collections.defaultdict(dict)
    position = 0
    while True:
        head = words[position]
        position += 1
        record = head >> 56
        engine = (head >> 48) & 0xF
        index = (head >> 32) & 0xFFFF
        if record == 0xFF:
            assert head == 0xFF00000000000000 and position == len(words)
            return frames
        if record == 0x01:
            field = (head >> 40) & 0xFF
            raw[engine][model.FIELD_NAMES[field]] = head & 0xFFFFFFFF
        elif record == 0x02:
            width = (head >> 16) & 0xFFFF
            height = head & 0xFFFF
            count = -(-width * height // 8)
            data = np.array(words[position:position + count], dtype="<u8").view(np.uint8)
            assert not data[width * height:].any()
            position += count
            frames.append({"engine": engine, "index": index, "raw": dict(raw[engine]),
                           "image": data[:width * height].reshape(height, width)})
        elif record == 0x03:
            assert frames[-1]["index"] == index and frames[-1]["engine"] == engine
            count = head & 0xFFFFFFFF
            frames[-1]["beats"] = words[position:position + count]
            position += count
        elif record == 0x04:
            frames[-1]["lost"] = head & 1
            frames[-1]["loss_pixel"] = (head >> 8) & 0xFFFFFF
            frames[-1]["peaks"] = words[position:position + 3]
            position += 3
        else:
            raise AssertionError(f"unknown record {head:016x}")


CASE_FILES = sorted(path for path in (REPOSITORY / "tests" / "cases").glob("*.memh")
                    if path.read_text().startswith("// generated by model/gen_cases.py"))


def test_case_files_exist():
    assert {path.stem for path in CASE_FILES} >= {"sizes", "directed"}


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_case_file_records(path):
    assert path.stat().st_size < 2_200_000
    for frame in read_case(path):
        beats = frame["beats"]
        end = beats[-1]
        assert end >> 60 == 0xF and (end >> 52) & 0xFF == frame["index"] % 256
        kinds = [beat >> 60 for beat in beats[:-1]]
        assert all(kind in (1, 2, 3) for kind in kinds)
        assert all(kinds[i + 1] == 3 for i, kind in enumerate(kinds) if kind == 2)
        runs = kinds.count(1)
        regions = kinds.count(2)
        assert regions == kinds.count(3)
        config = model.Config.from_raw(frame["raw"])
        assert frame["image"].shape == (config.height, config.width)
        assert runs == len(model.split_runs(frame["image"][0])) or config.height > 1
        if frame["lost"]:
            assert end & 0xFFFFFFFFFFFF8 == 0 and end & 3 in (1, 2)
        else:
            assert (end >> 36) & 0xFFFF == regions and (end >> 16) & 0xFFFFF == runs
            assert end & 7 == 0
            assert frame["peaks"][0] <= 255 and frame["peaks"][1] <= 256


@pytest.mark.parametrize("name", ["sizes", "directed"])
def test_case_file_round_trip(name):
    for frame in read_case(REPOSITORY / "tests" / "cases" / f"{name}.memh"):
        config = model.Config.from_raw(frame["raw"])
        result = model.model_frame(frame["image"], config)
        assert result.beats(frame["index"]) == frame["beats"]
        assert frame["lost"] == int(result.lost)


def case_frames(name):
    return read_case(REPOSITORY / "tests" / "cases" / f"{name}.memh")


def test_overflow_case_flags():
    first = [frame for frame in case_frames("overflow") if frame["engine"] == 0]
    flags = [frame["beats"][-1] & 7 for frame in first]
    store = model.FLAG_RUN_STORE
    node = model.FLAG_NODE_TABLE
    assert flags == [node, 0, 0, store, 0, 0, 0, 0, node, 0, 0, 0]
    peaks = [frame["peaks"] for frame in first]
    assert peaks[2][1] == 256 and peaks[4][1] == 0 and peaks[7][2] == 255 and peaks[10][2] == 255
    # the walks that meet at label 249 need labels up to 252 without an overflow
    assert peaks[11][2] == 251
    # overflow pixels: row 0 column 1020, the header of row 16, row 2 column 972
    assert [frame["loss_pixel"] for frame in first if frame["lost"]] == [1020, 16 * 16, 2 * 1024 + 972]


@pytest.mark.parametrize("name", ["sizes", "overflow", "directed", "config"])
def test_every_engine_takes_engine_0_frames_turned(name):
    import gen_cases

    def key(frame):
        return frame["image"].tobytes(), tuple(sorted(frame["raw"].items()))

    frames = case_frames(name)
    first = [key(frame) for frame in frames if frame["engine"] == 0]
    for engine in range(1, gen_cases.ENGINES):
        own = [key(frame) for frame in frames if frame["engine"] == engine and key(frame) in first]
        start = first.index(own[0])
        assert start > 0 and own == first[start:] + first[:start]
        # each normal frame after an overflow stays behind it
        assert name != "overflow" or start not in (1, 6, 9)


@pytest.mark.parametrize("name", ["workload", "scene", "backpressure", "resets", "config", "tap"])
def test_cases_within_capacity(name):
    frames = case_frames(name)
    assert not any(frame["lost"] for frame in frames)
    if name in ("workload", "scene"):
        import gen_cases

        assert sorted(frame["engine"] for frame in frames) == list(range(gen_cases.ENGINES))
        assert len({frame["image"].tobytes() for frame in frames}) == gen_cases.ENGINES


def test_tap_case_frames():
    import gen_cases

    frames = case_frames("tap")
    for engine in range(gen_cases.ENGINES):
        own = [frame for frame in frames if frame["engine"] == engine]
        assert [frame["image"].shape for frame in own] == [own[0]["image"].shape, (4, 16), (16, 32), (16, 32),
                                                            (8, 16), (8, 16), (3, 256)]
        # the BIST frames: waiting runs at the row ends, and region pairs at the ramp's frame end
        assert own[2]["peaks"][1] >= 25
        assert (own[6]["beats"][-1] >> 36) & 0xFFFF >= 240
        assert own[0]["image"].tobytes() == [frame for frame in case_frames("random")
                                             if frame["engine"] == engine][0]["image"].tobytes()


def test_committed_cases_are_current(capsys):
    import gen_cases

    assert gen_cases.check_cases(list(gen_cases.CASES)) == 0, capsys.readouterr().out
