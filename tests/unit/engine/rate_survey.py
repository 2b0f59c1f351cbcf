"""Input rate of one engine on natural-scene frames, each frame alone on an idle engine."""

import argparse
import copy
import csv
import json
import math
import multiprocessing
import pathlib
import re
import subprocess
import sys

import numpy as np

import make_cases

here = pathlib.Path(__file__).resolve().parent
root = here.parents[2]

RATE = re.compile(r"^frame 0 rate: (\d+) pixels, (\d+) cycles, (\d+) runs")
MERGE = re.compile(r"^merge states:((?: \d+:\d+)+)$")
FINISH = re.compile(r"^finish: walking (\d+), undecided (\d+), busy (\d+)$")
LOOPS = re.compile(r"^loops: (\d+) started")
COLUMNS = ("name", "parent", "family", "height", "area_open", "gray_step", "blobs", "pixels_a_run",
           "densest_rows", "peak_store", "peak_nodes", "peak_labels", "runs", "cycles", "rate",
           "loop_cycles", "finish_cycles", "finish_undecided", "finish_busy", "loops")


def draw_blob(generator, height, width):
    return dict(x=generator.uniform(0, width), y=generator.uniform(-height / 4, 1.25 * height),
                spread_x=generator.uniform(4, 120), spread_y=generator.uniform(1.5, 30),
                height=generator.uniform(-80, 80))


def draw_scene(generator, height, width, step):
    return dict(step=step, base=generator.uniform(0, 256),
                gradient=generator.uniform(20, 200) * generator.choice([-1, 1]),
                ripple=generator.uniform(2, 16), period=generator.uniform(24, 96),
                phase=generator.uniform(0, 2 * math.pi),
                blobs=[draw_blob(generator, height, width)
                       for _ in range(int(generator.integers(6, 25)))],
                noise=generator.uniform(0.01, 0.04), noise_seed=int(generator.integers(1 << 30)))


def render(scene, height, width=1024):
    """Gaussian blobs over a horizontal gradient and a vertical ripple, with moved pixels."""
    ys, xs = np.mgrid[0:height, 0:width].astype(float)
    field = scene["base"] + scene["gradient"] * (xs / width - 0.5)
    field += scene["ripple"] * np.sin(2 * math.pi * ys / scene["period"] + scene["phase"])
    for blob in scene["blobs"]:
        field += blob["height"] * np.exp(-((xs - blob["x"]) ** 2 / (2 * blob["spread_x"] ** 2)
                                           + (ys - blob["y"]) ** 2 / (2 * blob["spread_y"] ** 2)))
    step = scene["step"]
    image = np.floor(np.clip(field, 0, 255) / step) * step
    generator = np.random.default_rng(scene["noise_seed"])
    moved = generator.random((height, width)) < scene["noise"]
    shift = generator.choice([-2, -1, 1, 2], size=(height, width)) * step
    return np.clip(image + moved * shift, 0, 255 // step * step).astype(np.uint8)


def fits(image):
    return 10.1 <= make_cases.pixels_a_run(image) <= 11.9


def blob_scene(seed, height):
    # the gray step is kept and the rest drawn again, so that every step is sampled alike
    generator = np.random.default_rng([29, seed])
    step = int(generator.integers(4, 13))
    while True:
        scene = draw_scene(generator, height, 1024, step)
        if fits(render(scene, height)):
            return scene


def mutate(parent, generator, height, width=1024):
    """A copy of the scene with one to three of its parameters moved within their ranges."""
    while True:
        scene = copy.deepcopy(parent)
        for _ in range(int(generator.integers(1, 4))):
            change = generator.integers(8)
            blob = scene["blobs"][int(generator.integers(len(scene["blobs"])))]
            if change == 0:
                blob["x"] = float(np.clip(blob["x"] + generator.normal(0, 40), 0, width))
                blob["y"] = float(np.clip(blob["y"] + generator.normal(0, 6), -height / 4,
                                          1.25 * height))
            elif change == 1:
                blob["spread_x"] = float(np.clip(blob["spread_x"] * generator.uniform(0.7, 1.4), 4, 120))
                blob["spread_y"] = float(np.clip(blob["spread_y"] * generator.uniform(0.7, 1.4), 1.5, 30))
            elif change == 2:
                blob["height"] = float(np.clip(blob["height"] + generator.normal(0, 15), -80, 80))
            elif change == 3:
                blob.update(draw_blob(generator, height, width))
            elif change == 4:
                magnitude = np.clip(abs(scene["gradient"]) * generator.uniform(0.8, 1.25), 20, 200)
                scene["gradient"] = float(np.copysign(magnitude, scene["gradient"]))
                scene["base"] = float(np.clip(scene["base"] + generator.normal(0, 15), 0, 256))
            elif change == 5:
                scene["ripple"] = float(np.clip(scene["ripple"] + generator.normal(0, 3), 2, 16))
                scene["period"] = float(np.clip(scene["period"] * generator.uniform(0.8, 1.25), 24, 96))
            elif change == 6:
                scene["noise"] = float(np.clip(scene["noise"] + generator.normal(0, 0.005), 0.01, 0.04))
                scene["noise_seed"] = int(generator.integers(1 << 30))
            else:
                scene["step"] = int(np.clip(scene["step"] + generator.choice([-1, 1]), 4, 12))
        if fits(render(scene, height)):
            return scene


def recipe_frame(seed, height):
    # the survey recipe of make_cases.scenes, redrawn until the frame fits
    drawn = []
    (_, image, _), = make_cases.scenes(seed, 1, height, drawn)
    return image, drawn[0][0], drawn[0][1]


def densest_rows(image, band=8):
    # pixels a run over the band of rows that holds the most runs
    runs = 1 + np.count_nonzero(image[:, 1:] != image[:, :-1], axis=1)
    band = min(band, len(runs))
    most = np.convolve(runs, np.ones(band, dtype=int), mode="valid").max()
    return band * image.shape[1] / most


def measure(job):
    name, family, area_open, height, source, parent, binary, folder = job
    scene = None
    if family == "recipe":
        image, step, blobs = recipe_frame(int(name), height)
    else:
        if source[0] == "seed":
            scene = blob_scene(source[1], height)
        elif source[0] == "mutate":
            scene = mutate(source[1], np.random.default_rng(source[2]), height)
        else:
            scene = source[1]
        image, step, blobs = render(scene, height), scene["step"], len(scene["blobs"])
    config = dict(make_cases.SURVEY_SETTINGS, area_open=area_open)
    case = folder / f"{family}{name}_{height}.memh"
    log = case.with_suffix(".log")
    peaks, = make_cases.write_case(case, [(f"{family}{name}", image, config)], quiet=True)
    row = dict(name=name, parent=parent, family=family, height=height, area_open=area_open, gray_step=step,
               blobs=blobs, pixels_a_run=f"{make_cases.pixels_a_run(image):.2f}",
               densest_rows=f"{densest_rows(image):.2f}", scene=scene)
    row.update(peaks)
    if peaks["lost"]:
        row.update(rate="lost")
        case.unlink()
        return row, None
    result = subprocess.run([str(binary), f"+case={case}", "+gap=0", "+stall=0", "+seed=1",
                             "+engine=0"], capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    found = {}
    for line in lines:
        for key, pattern in (("rate", RATE), ("merge", MERGE), ("finish", FINISH), ("loops", LOOPS)):
            match = pattern.match(line)
            if match:
                found[key] = match
    if result.returncode != 0 or "ENGINE PASS" not in lines or len(found) != 4:
        row.update(rate="failed")
        return row, f"{case}: no pass or a missing profile line (see {log})"
    pixels, cycles, runs = (int(value) for value in found["rate"].groups())
    states = dict(tuple(int(value) for value in pair.split(":"))
                  for pair in found["merge"].group(1).split())
    _, undecided, busy = (int(value) for value in found["finish"].groups())
    row.update(runs=runs, cycles=cycles, rate=f"{1000 * pixels / cycles:.1f}",
               loop_cycles=states.get(5, 0), finish_cycles=states.get(6, 0),
               finish_undecided=undecided, finish_busy=busy, loops=found["loops"].group(1))
    case.unlink()
    log.unlink()
    return row, None


def run(jobs, workers, rows, failures):
    with multiprocessing.Pool(workers) as pool:
        for row, failure in pool.imap_unordered(measure, jobs):
            rows.append(row)
            if failure:
                failures.append(failure)


def slowest(rows, area_open, count):
    measured = [row for row in rows if row["rate"] not in ("lost", "failed")
                and row["area_open"] == area_open]
    return sorted(measured, key=lambda row: (float(row["rate"]), row["name"]))[:count]


def summary(rows):
    lines = []
    for family in sorted({row["family"] for row in rows}):
        for height in sorted({row["height"] for row in rows if row["family"] == family}):
            for kind, searched in (("drawn", False), ("searched", True)):
                group = [row for row in rows if row["family"] == family and row["height"] == height
                         and bool(row["parent"]) == searched]
                if not group:
                    continue
                lost = sum(row["rate"] == "lost" for row in group)
                failed = sum(row["rate"] == "failed" for row in group)
                lines.append(f"{family} 1024x{height}, {kind}: {len(group)} frames, {lost} lost, "
                             f"{failed} failed")
                for area_open in make_cases.SURVEY_OPENINGS:
                    rates = sorted(float(row["rate"]) for row in group
                                   if row["rate"] not in ("lost", "failed")
                                   and row["area_open"] == area_open)
                    if not rates:
                        continue
                    lines.append(f"  area_open {area_open:3d}: {len(rates)} frames, "
                                 f"lowest {rates[0]:.1f}, 1st percentile {rates[len(rates) // 100]:.1f}, "
                                 f"mean {sum(rates) / len(rates):.1f}, "
                                 f"{sum(rate < 980 for rate in rates)} under 980")
    lines.append("slowest frames:")
    for area_open in make_cases.SURVEY_OPENINGS:
        for row in slowest(rows, area_open, 3):
            lines.append("  " + " ".join(f"{key}={row.get(key, '')}" for key in COLUMNS))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--family", choices=("recipe", "blobs"))
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--count", type=int, default=0)
    parser.add_argument("--height", type=int, default=48)
    parser.add_argument("--search", type=int, default=0,
                        help="rounds that move the parameters of the slowest blob frames")
    parser.add_argument("--keep", type=int, default=8, help="parents a round, each area_open")
    parser.add_argument("--children", type=int, default=6, help="children of each parent")
    parser.add_argument("--replay", type=pathlib.Path, help="frames saved by --save")
    parser.add_argument("--save", type=pathlib.Path, help="JSON of the slowest blob frames")
    parser.add_argument("--save-count", type=int, default=4, help="frames saved, each area_open")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--binary", type=pathlib.Path,
                        default=root / "build" / "engine" / "obj" / "Vengine_tb",
                        help="engine testbench that tests/unit/engine/run.sh builds")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="CSV of every frame")
    arguments = parser.parse_args()

    folder = arguments.out.parent / (arguments.out.stem + "_frames")
    folder.mkdir(parents=True, exist_ok=True)
    binary = arguments.binary
    if not binary.exists():
        sys.exit(f"{binary} is missing: build it with tests/unit/engine/run.sh")
    height = arguments.height
    openings = make_cases.SURVEY_OPENINGS
    seeds = range(arguments.seed, arguments.seed + arguments.count)
    if arguments.replay:
        saved = json.loads(arguments.replay.read_text())["frames"]
        jobs = [(frame["name"], "blobs", frame["area_open"], frame["height"],
                 ("scene", frame["scene"]), "") for frame in saved]
    elif arguments.family == "recipe":
        jobs = [(str(seed), "recipe", openings[seed % len(openings)], height, None, "")
                for seed in seeds]
    elif arguments.family == "blobs":
        jobs = [(str(seed), "blobs", openings[seed % len(openings)], height, ("seed", seed), "")
                for seed in seeds]
    else:
        parser.error("give --family or --replay")
    rows = []
    failures = []
    run([job + (binary, folder) for job in jobs], arguments.jobs, rows, failures)
    expected = len(jobs)

    for search_round in range(1, arguments.search + 1):
        jobs = []
        for area_open in openings:
            for rank, parent in enumerate(slowest(rows, area_open, arguments.keep)):
                for child in range(arguments.children):
                    draw = [31, arguments.seed, search_round, area_open, rank, child]
                    name = f"s{arguments.seed}.{search_round}.{area_open}.{rank:02d}{child}"
                    jobs.append((name, "blobs", area_open, height,
                                 ("mutate", parent["scene"], draw), parent["name"]))
        run([job + (binary, folder) for job in jobs], arguments.jobs, rows, failures)
        expected += len(jobs)
        print(f"search round {search_round}: " + ", ".join(
            f"area_open {area_open} lowest {slowest(rows, area_open, 1)[0]['rate']}"
            for area_open in openings), flush=True)

    rows.sort(key=lambda row: (row["family"], row["area_open"], row["name"]))
    with arguments.out.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    print(summary(rows))
    if arguments.save:
        frames = [dict(name=row["name"], area_open=area_open, height=row["height"],
                       rate=row["rate"], scene=row["scene"])
                  for area_open in openings for row in slowest(rows, area_open, arguments.save_count)
                  if row["family"] == "blobs"]
        arguments.save.write_text(json.dumps(
            {"generator": " ".join(["tests/unit/engine/rate_survey.py"] + sys.argv[1:]),
             "frames": frames}, indent=1) + "\n")
    for failure in failures:
        print("FAILED", failure)
    if failures or len(rows) != expected:
        sys.exit(1)


if __name__ == "__main__":
    main()
