"""Writes the engine unit-test frames and their expected beats from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import gen_cases  # noqa: E402
import mser_model  # noqa: E402

FIELDS = ("width", "height", "area_min", "area_max", "area_open", "level_min", "level_max",
          "stability_step", "growth_max")
SURVEY_OPENINGS = (0, 16, 64, 256)
SURVEY_SETTINGS = {"area_min": 1, "stability_step": 1, "growth_max": 255}


def ramp(width, height, start, step):
    row = [(start + step * x) % 256 for x in range(width)]
    return np.array([row] * height)


def blobs(generator, width, height, count, levels):
    frame = np.full((height, width), 20)
    for _ in range(count):
        y0 = generator.integers(0, height)
        x0 = generator.integers(0, width)
        radius = generator.integers(1, 6)
        value = generator.integers(30, levels)
        for y in range(max(0, y0 - radius), min(height, y0 + radius + 1)):
            for x in range(max(0, x0 - radius), min(width, x0 + radius + 1)):
                if (y - y0) ** 2 + (x - x0) ** 2 <= radius ** 2:
                    frame[y, x] = max(frame[y, x], value - 3 * abs(y - y0))
    return frame


def cases(generator):
    yield "row16", np.array([[5, 5, 7, 7, 7, 3, 3, 9, 9, 9, 9, 1, 1, 1, 4, 4]]), {}
    yield "uniform16", np.full((16, 16), 100), {"area_min": 1}
    yield "steps16", np.array([[x // 4 * 10 for x in range(16)]] * 4), {"area_min": 1, "stability_step": 1}
    for seed in range(6):
        texture = generator.integers(0, 4, size=(16, 32)) * 40
        yield f"texture{seed}", texture, {"area_min": 2, "area_open": 0}
        yield f"texture_open{seed}", texture, {"area_min": 2, "area_open": 20}
    yield "wide", generator.integers(0, 3, size=(4, 1024)) * 50, {"area_min": 3}
    runs = np.repeat(generator.integers(0, 3, size=(4, 128)) * 60, 8, axis=1)
    yield "wide_runs", runs, {"area_min": 3, "area_open": 40}
    yield "wide_one_run", np.array([[30] * 1024, [80] * 1024, [30] * 1024, [55] * 1024]), {"area_min": 1}
    yield "long_row", np.array([[100] * 1024, list(range(0, 256)) * 4, [100] * 1024,
                                [7] * 1024]), {"area_open": 50}
    yield "blobs", blobs(generator, 64, 24, 12, 200), {"area_min": 4, "area_open": 30}
    yield "ramp_bar", ramp(160, 8, 10, 1), {"area_min": 8, "area_open": 16}
    yield "dr02", np.array([[200] * 16] + [[200, 50] * 8] * 7), {"area_open": 1000, "area_min": 1}
    yield "dr08", np.full((1, 16), 9), {"area_open": 17}
    yield "store_full", np.full((129, 16), 10), {"area_open": 2064}
    yield "store_over", np.full((130, 16), 10), {"area_open": 2080}
    yield "node_over", np.array([[x % 256 for x in range(300)] + [0] * 4] * 2), {}
    yield "after_over", generator.integers(0, 4, size=(8, 32)) * 30, {"area_min": 1}


def pixels_a_run(image):
    runs = image.shape[0] + np.count_nonzero(image[:, 1:] != image[:, :-1])
    return image.size / runs


def scenes(first_seed, count, height=48, drawn=None):
    for index in range(count):
        seed = first_seed + index
        generator = np.random.default_rng(seed)
        config = dict(SURVEY_SETTINGS, area_open=SURVEY_OPENINGS[seed % len(SURVEY_OPENINGS)])
        full = mser_model.Config(**{**mser_model.Config().__dict__, "width": 1024, "height": height,
                                    **config})
        while True:
            blobs = int(generator.integers(6, 25))
            step = int(generator.choice([4, 6, 8, 12]))
            image = gen_cases.scene(generator, height, 1024, blobs, step,
                                    int(generator.integers(10, 31)),
                                    float(generator.uniform(0.01, 0.04)))
            if 10 <= pixels_a_run(image) <= 12 and not mser_model.stream_frame(image, full).lost:
                break
        if drawn is not None:
            drawn.append((step, blobs))
        yield f"scene{seed}", image, config


def stripes():
    for length in (4, 6, 8, 10, 12):
        row = np.where(np.arange(1024) // length % 2 == 0, 100, 200)
        for area_open in (0, 1000000):
            yield (f"stripes{length}_{area_open}", np.tile(row, (48, 1)),
                   dict(SURVEY_SETTINGS, area_open=area_open))


def write_case(path, frames, quiet=False):
    lines = ["// engine unit frames, written by tests/unit/engine/make_cases.py"]
    peaks = []
    for index, (name, image, config) in enumerate(frames):
        height, width = image.shape
        values = dict(width=width, height=height)
        values.update(config)
        full = mser_model.Config(**{**mser_model.Config().__dict__, **values})
        for field_index, field in enumerate(FIELDS):
            lines.append(f"{(0x01 << 56) | (field_index << 40) | getattr(full, field):016x}")
        lines.append(f"{(0x02 << 56) | (index << 32) | (width << 16) | height:016x}")
        pixels = image.ravel().tolist()
        for base in range(0, len(pixels), 8):
            word = 0
            for offset, value in enumerate(pixels[base:base + 8]):
                word |= int(value) << (8 * offset)
            lines.append(f"{word:016x}")
        model = mser_model.model_frame(image, full)
        beats = model.beats(index)
        lines.append(f"{(0x03 << 56) | (index << 32) | len(beats):016x}")
        lines.extend(f"{beat:016x}" for beat in beats)
        stream = model.stream
        lines.append(f"{(0x04 << 56) | (index << 32) | int(model.lost):016x}")
        lines.append(f"{stream.peak_open_nodes:016x}")
        lines.append(f"{stream.peak_store_entries:016x}")
        lines.append(f"{stream.peak_labels:016x}")
        lines.append(f"{(0x05 << 56) | (index << 32) | (len(stream.runs) << 16) | len(stream.regions):016x}")
        peaks.append(dict(lost=model.lost, peak_store=stream.peak_store_entries,
                          peak_nodes=stream.peak_open_nodes, peak_labels=stream.peak_labels))
        if quiet:
            continue
        print(f"{index:3d} {name:16s} {width}x{height} lost={model.lost} flags={stream.flags} "
              f"peak nodes {stream.peak_open_nodes} store {stream.peak_store_entries} "
              f"labels {stream.peak_labels} beats {len(beats)}")
    lines.append("ff00000000000000")
    path.write_text("\n".join(lines) + "\n")
    return peaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", help="directed frames to keep, by name")
    parser.add_argument("--random", type=int, default=0,
                        help="write this many random frames instead of the directed set")
    parser.add_argument("--scenes", type=int, default=0,
                        help="write this many 1,024 x 48 scene frames of seeds from --seed on")
    parser.add_argument("--stripes", action="store_true",
                        help="write vertical stripes of runs 4 to 12 at area_open 0 and 1,000,000")
    arguments = parser.parse_args()
    generator = np.random.default_rng(arguments.seed)
    if arguments.scenes:
        frames = list(scenes(arguments.seed, arguments.scenes))
    elif arguments.stripes:
        frames = list(stripes())
    elif arguments.random:
        frames = []
        for index in range(arguments.random):
            width = int(generator.integers(16, 80))
            height = int(generator.integers(1, 20))
            levels = int(generator.integers(2, 12))
            image = generator.integers(0, levels, size=(height, width)) * (255 // levels)
            config = {"area_min": int(generator.integers(1, 20)),
                      "area_open": int(generator.choice([0, 1, 5, 20, 100, 5000])),
                      "stability_step": int(generator.integers(0, 40)),
                      "growth_max": int(generator.integers(0, 256))}
            frames.append((f"random{index}", image, config))
    else:
        frames = [frame for frame in cases(generator)
                  if not arguments.only or frame[0] in arguments.only]
    write_case(arguments.out, frames)


if __name__ == "__main__":
    main()
