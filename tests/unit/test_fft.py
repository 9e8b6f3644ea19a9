"""FFT core (rtl/dsp/fft1024.sv) against cetara.fft, bin for bin.

The bench plays frames from a command file and logs every output with its clock
edge. Each output must belong to a frame, sit exactly 1,101 edges plus its
position after the frame's first sample, carry bin bitrev10(position), the
frame's tag, out_last on position 1,023 and the model's value. A reset loses the
frames inside the core and nothing else.

Each check was seen to fail on a planted fault or a bad log, see
test_planted_fault_is_caught and test_check_rejects_bad_logs.
"""
import json

import numpy as np
import pytest

from cetara import fft

import dsp_bench
from dsp_bench import REPO

UNIT = "fft"
BUILD = dsp_bench.BUILD / UNIT
CASES = REPO / "tests" / "cases" / "unit" / UNIT
BENCH_FILES = ["tb/unit/fft/fft1024_tb.sv"]
PATTERNS = ["rtl/dsp/fft*.sv"]
LATENCY = 1101
TAG_WIDTH = 6

# core settings: the demodulator's, the pilot transform's, and two schedules outside CI
CONFIGURATIONS = {
    "forward": dict(INVERSE=0, SCHEDULE=0b11_1110_0000, INPUT_WIDTH=14),
    "inverse": dict(INVERSE=1, SCHEDULE=0b00_1100_0000, INPUT_WIDTH=15),
    "forward_unscaled": dict(INVERSE=0, SCHEDULE=0, INPUT_WIDTH=18),
    "inverse_halving": dict(INVERSE=1, SCHEDULE=0b11_1111_1111, INPUT_WIDTH=18),
}


# Frames

def frame(kind, width, rng, **options):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    n = np.arange(1024)
    if kind == "random":
        values = rng.integers(bottom, top + 1, size=(1024, 2))
    elif kind == "small":
        values = rng.integers(-3, 4, size=(1024, 2))
    elif kind == "impulse":
        values = np.zeros((1024, 2), dtype=np.int64)
        values[options["at"]] = options.get("value", (top, bottom))
    elif kind == "tone":
        angle = 2 * np.pi * options["bin"] * n / 1024
        values = np.stack([np.round(top * np.cos(angle)), np.round(top * np.sin(angle))], axis=-1)
    elif kind == "constant":
        values = np.tile(options.get("value", (bottom, bottom)), (1024, 1))
    elif kind == "alternating":
        values = np.where((n % 2)[:, None] == 0, top, bottom) * np.ones((1, 2), dtype=np.int64)
    elif kind == "zero":
        values = np.zeros((1024, 2))
    else:
        raise ValueError(f"unknown frame kind {kind}")
    return np.asarray(values, dtype=np.int64)


def build_commands(case, width, rng):
    """Command lines for the bench and the frames in the order they are sent."""
    lines, frames = [], []
    for step in case["steps"]:
        if "idle" in step:
            gap = step["idle"]
            lines.append(f"I {int(rng.integers(gap[0], gap[1] + 1)) if isinstance(gap, list) else gap}")
        elif "reset" in step:
            lines.append(f"R {step['reset']}")
        else:
            for _ in range(step.get("repeat", 1)):
                values = frame(step["frame"], width, rng, **step.get("options", {}))
                length = step.get("length", 1024)
                tag = int(rng.integers(0, 1 << TAG_WIDTH))
                frames.append((tag, values, length))
                lines.append(f"F {tag} {length}")
                lines += [f"{re} {im}" for re, im in values[:length]]
                if step.get("gap") is not None:
                    lines.append(f"I {step['gap']}")
    lines.append("E")
    return lines, frames


def read_log(path):
    firsts, resets, outputs = [], [], []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "F":
            firsts.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "R":
            resets.append(int(fields[1]))
        elif fields[0] == "O":
            outputs.append(tuple(int(v) for v in fields[1:]))
        elif fields[0] != "E":
            pytest.fail(f"unparsed output line: {line[:80]}")
    return firsts, resets, outputs


def log_problems(firsts, resets, outputs, frames, configuration):
    """Differences between the logged outputs and the model, one line each."""
    problems = []
    if len(firsts) != len(frames):
        return [f"{len(firsts)} frames started, {len(frames)} sent"]
    expected = fft.fft1024_bit_reversed(np.stack([values for _, values, _ in frames]),
                                        inverse=bool(configuration["INVERSE"]), schedule=configuration["SCHEDULE"])

    # both are logged at the edge where the next register takes them
    windows = []
    for number, ((edge, tag), (sent_tag, _, length)) in enumerate(zip(firsts, frames)):
        start = edge + LATENCY
        hit = [r for r in resets if edge <= r <= start + 1023]
        lost = length < 1024 or bool(hit)
        windows.append((number, start, tag, lost, min(hit) if hit else None))
        if tag != sent_tag:
            problems.append(f"frame {number}: logged tag {tag}, sent {sent_tag}")

    seen = {}
    for edge, index, re, im, tag, last in outputs:
        inside = [w for w in windows if w[1] <= edge < w[1] + 1024]
        owner = [w for w in inside if not w[3] or (w[4] is not None and edge <= w[4])]
        if not owner and inside:
            problems.append(f"frame {inside[0][0]}: output at position {edge - inside[0][1]} after a reset "
                            "or from a cut frame")
            continue
        if len(owner) != 1:
            problems.append(f"output at edge {edge} belongs to {len(owner)} frames")
            continue
        number, start, frame_tag, lost, reset_edge = owner[0]
        position = edge - start
        seen[number] = seen.get(number, 0) + 1
        if index != fft.BIT_REVERSE[position]:
            problems.append(f"frame {number} position {position}: bin {index}, expected {fft.BIT_REVERSE[position]}")
        if (re, im) != tuple(int(v) for v in expected[number, position]):
            problems.append(f"frame {number} position {position}: ({re}, {im}), model "
                            f"{tuple(int(v) for v in expected[number, position])}")
        if tag != frame_tag:
            problems.append(f"frame {number} position {position}: tag {tag}, expected {frame_tag}")
        if last != (position == 1023):
            problems.append(f"frame {number} position {position}: out_last {last}")
    for number, start, _, lost, _ in windows:
        if not lost and seen.get(number, 0) != 1024:
            problems.append(f"frame {number}: {seen.get(number, 0)} outputs")
    return problems


# Builds and runs

_binaries = {}


def binary(name):
    if name not in _binaries:
        _binaries[name] = dsp_bench.build("fft1024_tb", "fft1024_tb", BENCH_FILES, BUILD / name / "verilator",
                                          PATTERNS, parameters=dict(CONFIGURATIONS[name], TAG_WIDTH=TAG_WIDTH))
    return _binaries[name]


def load_case(name):
    path = CASES / f"{name}.json"
    if not path.exists():
        pytest.fail(f"{path} not found")
    return json.loads(path.read_text())


def run_case(executable, configuration, case, directory, seed=1):
    rng = np.random.default_rng(case.get("seed", 1))
    lines, frames = build_commands(case, configuration["INPUT_WIDTH"], rng)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "commands.txt").write_text("\n".join(lines) + "\n")
    (directory / "outputs.txt").unlink(missing_ok=True)
    returncode, output = dsp_bench.simulate(executable, dict(commands="commands.txt", outputs="outputs.txt",
                                                             seed=seed, max_edges=3000 * len(frames) + 200000),
                                            directory)
    (directory / "output.txt").write_text(output)
    assert dsp_bench.verdict(returncode, output, "DONE"), output[-3000:]
    return frames, read_log(directory / "outputs.txt")


CI_RUNS = [("forward", "frames"), ("forward", "reset"), ("inverse", "frames"), ("inverse", "reset")]


@pytest.mark.parametrize("name, case", CI_RUNS, ids=[f"{n}-{c}" for n, c in CI_RUNS])
def test_core(name, case):
    """Frames back to back and with gaps, and resets inside and between frames."""
    configuration = CONFIGURATIONS[name]
    frames, log = run_case(binary(name), configuration, load_case(case), BUILD / name / case)
    problems = log_problems(*log, frames, configuration)
    assert not problems, "\n".join(problems[:20])


@pytest.mark.slow
@pytest.mark.parametrize("name", ["forward_unscaled", "inverse_halving"])
def test_other_schedules(name):
    configuration = CONFIGURATIONS[name]
    frames, log = run_case(binary(name), configuration, load_case("frames"), BUILD / name / "frames")
    problems = log_problems(*log, frames, configuration)
    assert not problems, "\n".join(problems[:20])


def test_bench_time_limit():
    """A run cut off by its edge limit reports TIMEOUT and no DONE."""
    directory = BUILD / "forward" / "timeout"
    directory.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(1)
    lines, _ = build_commands(load_case("frames"), 14, rng)
    (directory / "commands.txt").write_text("\n".join(lines) + "\n")
    returncode, output = dsp_bench.simulate(binary("forward"), dict(max_edges=3000), directory)
    assert "TIMEOUT" in dsp_bench.checks_reported(output)
    assert not dsp_bench.verdict(returncode, output, "DONE")


def test_check_rejects_bad_logs():
    """The log check reports a moved, renumbered, retagged, changed, missing and stray output."""
    configuration = CONFIGURATIONS["forward"]
    directory = BUILD / "forward" / "frames"
    frames, log = run_case(binary("forward"), configuration, load_case("frames"), directory)
    firsts, resets, outputs = log
    assert not log_problems(firsts, resets, outputs, frames, configuration)

    def changed(field, value, at=5):
        rows = [list(o) for o in outputs]
        rows[at][field] = value(rows[at][field])
        return [tuple(r) for r in rows]

    bad_logs = {
        "latency": [(o[0] + 1,) + o[1:] for o in outputs],
        "index": changed(1, lambda v: v ^ 1),
        "value": changed(2, lambda v: v + 1),
        "tag": changed(4, lambda v: v ^ 1),
        "last": changed(5, lambda v: 1 - v),
        "missing": outputs[:100] + outputs[101:],
        "stray": outputs + [(outputs[-1][0] + 5000,) + outputs[-1][1:]],
    }
    for name, bad in bad_logs.items():
        assert log_problems(firsts, resets, bad, frames, configuration), name
    assert log_problems(firsts, resets[:0] + [firsts[2][0] + 10], outputs, frames, configuration)
    assert log_problems(firsts[:-1], resets, outputs, frames, configuration)
    overlapping = list(firsts)
    overlapping[1] = (overlapping[0][0] + 1000, overlapping[1][1])
    assert any("belongs to 2 frames" in p for p in log_problems(overlapping, resets, outputs, frames, configuration))


# Planted faults: name, edits (file under rtl/, original, replacement), configuration, case and
# the problem that must be reported
FAULTS = [
    ("index_natural", [("dsp/fft1024.sv", "out_index <= bit_reverse(position);", "out_index <= position;")],
     "forward", "frames", ": bin "),
    ("last_early", [("dsp/fft1024.sv", "out_last <= active && position == 10'd1023;",
                     "out_last <= active && position == 10'd1022;")], "forward", "frames", "out_last"),
    ("tag_queue_stuck", [("dsp/fft1024.sv", "if (first[14]) read_slot <= !read_slot;",
                          "if (1'b0) read_slot <= !read_slot;")], "forward", "frames", ": tag "),
    ("rounding_dropped", [("dsp/fft_butterfly.sv",
                           "localparam logic signed [19:0] ROUNDING = HALVE ? 20'sd1 : 20'sd0;",
                           "localparam logic signed [19:0] ROUNDING = 20'sd0;")], "inverse", "frames", "model"),
    ("saturation_wraps", [("dsp/fft_butterfly.sv", "return overflow ? {value[19], {17{!value[19]}}} : kept;",
                           "return kept;")], "forward", "frames", "model"),
    ("reset_keeps_output", [("dsp/fft1024.sv", "      running <= 1'b0;\n      out_valid <= 1'b0;\n",
                             "")], "forward", "reset", "after a reset"),
]


@pytest.mark.faults
@pytest.mark.parametrize("fault, edits, name, case, problem", FAULTS, ids=[f[0] for f in FAULTS])
def test_planted_fault_is_caught(fault, edits, name, case, problem):
    directory = dsp_bench.planted_copy(fault, UNIT, edits)
    configuration = CONFIGURATIONS[name]
    executable = dsp_bench.build("fft1024_tb", "fft1024_tb", BENCH_FILES, directory / "verilator", PATTERNS,
                                 root=directory, parameters=dict(configuration, TAG_WIDTH=TAG_WIDTH))
    frames, log = run_case(executable, configuration, load_case(case), directory / "run")
    problems = log_problems(*log, frames, configuration)
    assert any(problem in line for line in problems), "\n".join(problems[:10])
