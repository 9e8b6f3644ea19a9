"""Clock-crossing cells under random traffic and resets, in Verilator and Icarus."""
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BUILD = REPO / "build" / "unit" / "common"
BENCH = REPO / "tb" / "unit" / "common"
CELLS = REPO / "rtl" / "common"
VERILATOR = Path("/usr/local/bin/verilator")
IVERILOG = Path("/usr/local/bin/iverilog")
VVP = Path("/usr/local/bin/vvp")

# top, cells and parameters of each testbench build
BENCHES = {
    "fifo2": ("async_fifo_tb", ["reset_sync", "sync_bits", "async_fifo"], {"DEPTH_LOG2": 2}),
    "fifo5": ("async_fifo_tb", ["reset_sync", "sync_bits", "async_fifo"], {"DEPTH_LOG2": 5}),
    "gray": ("gray_sync_tb", ["sync_bits", "gray_sync"], {}),
    "handshake": ("handshake_4phase_tb", ["sync_bits", "reset_sync", "handshake_4phase"], {}),
    "sync": ("sync_cells_tb", ["reset_sync", "sync_bits"], {}),
}

# half periods in ps: capture 61.44 MHz, dsp 122.88 MHz, loop 76.8 MHz, sram 153.6 MHz
CAPTURE, DSP, LOOP, SRAM = 8138, 4069, 6510, 3255


def tool(path):
    if not path.exists():
        pytest.fail(f"{path} not found")
    return str(path)


def sources(bench, cells_directory):
    top, cells, _ = BENCHES[bench]
    return ([str(BENCH / "tb_support_pkg.sv")] + [str(cells_directory / f"{cell}.sv") for cell in cells]
            + [str(BENCH / f"{top}.sv")])


def build_verilator(bench, directory, cells_directory=CELLS):
    top, _, parameters = BENCHES[bench]
    directory.mkdir(parents=True, exist_ok=True)
    command = [tool(VERILATOR), "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", top,
               "-Mdir", str(directory), "-o", "sim", "--build-jobs", "1"]
    command += [f"-G{name}={value}" for name, value in parameters.items()]
    result = subprocess.run(command + sources(bench, cells_directory), capture_output=True, text=True,
                            timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return [str(directory / "sim")]


def build_icarus(bench, directory, cells_directory=CELLS):
    top, _, parameters = BENCHES[bench]
    directory.mkdir(parents=True, exist_ok=True)
    command = [tool(IVERILOG), "-g2012", "-s", top, "-o", str(directory / "sim.vvp")]
    command += [f"-P{top}.{name}={value}" for name, value in parameters.items()]
    result = subprocess.run(command + sources(bench, cells_directory), capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return [tool(VVP), "-n", str(directory / "sim.vvp")]


def simulate(runner, *plusargs, timeout=300):
    result = subprocess.run(runner + [f"+{argument}" for argument in plusargs], capture_output=True,
                            text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def passed(returncode, output):
    lines = [line for line in output.splitlines() if line and not line.startswith("-")]
    verdict = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    return returncode == 0 and verdict == ["PASS"] and "ERROR" not in output


def failed_checks(output):
    """Checks that the bench's closing summary lists with errors."""
    return set(re.findall(r"^(\w+): \d+ errors$", output, re.M))


@pytest.fixture(scope="module")
def verilator_builds():
    """All Verilator builds, two at a time."""
    BUILD.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {bench: pool.submit(build_verilator, bench, BUILD / "verilator" / bench) for bench in BENCHES}
        return {bench: job.result() for bench, job in jobs.items()}


@pytest.fixture(scope="module")
def icarus_builds():
    return {bench: build_icarus(bench, BUILD / "icarus" / bench) for bench in BENCHES}


# async_fifo: write and read half periods, seeds
FIFO_CLOCKS = [(CAPTURE, DSP), (DSP, CAPTURE), (LOOP, LOOP + 2), (DSP, 3 * DSP), (DSP, SRAM)]


@pytest.mark.parametrize("depth", ["fifo2", "fifo5"])
@pytest.mark.parametrize("write_half, read_half", FIFO_CLOCKS)
def test_async_fifo_verilator(verilator_builds, depth, write_half, read_half):
    for seed in (1, 2):
        returncode, output = simulate(verilator_builds[depth], f"seed={seed}", f"write_half_ps={write_half}",
                                      f"read_half_ps={read_half}")
        assert passed(returncode, output), output[-4000:]


def test_async_fifo_icarus(icarus_builds):
    returncode, output = simulate(icarus_builds["fifo5"], "seed=3", "phases=20")
    assert passed(returncode, output), output[-4000:]


@pytest.mark.parametrize("source_half, destination_half", [(DSP, CAPTURE), (CAPTURE, SRAM), (LOOP, DSP)])
def test_gray_sync_verilator(verilator_builds, source_half, destination_half):
    for seed in (1, 2):
        returncode, output = simulate(verilator_builds["gray"], f"seed={seed}", f"src_half_ps={source_half}",
                                      f"dst_half_ps={destination_half}")
        assert passed(returncode, output), output[-4000:]


def test_gray_sync_icarus(icarus_builds):
    returncode, output = simulate(icarus_builds["gray"], "seed=3", "phases=15")
    assert passed(returncode, output), output[-4000:]


def handshake_run(builds, *plusargs):
    returncode, output = simulate(builds["handshake"], *plusargs)
    if returncode != 0 or "handshakes completed" not in output:
        pytest.fail("handshake bench did not finish:\n" + output[-3000:])
    return output


@pytest.mark.parametrize("request_half, acknowledge_half", [(CAPTURE, DSP), (DSP, CAPTURE)])
def test_handshake_traffic(verilator_builds, request_half, acknowledge_half):
    for seed in (1, 2):
        output = handshake_run(verilator_builds, f"seed={seed}", "requester_resets=0", "acknowledger_resets=0",
                               f"req_half_ps={request_half}", f"ack_half_ps={acknowledge_half}")
        assert passed(0, output), output[-4000:]


# Requester resets last 1 or 2 cycles (shorter than a handshake) or 40 to 150 cycles (longer).
# Every handshake after a requester reset must end on an acknowledge given after that reset (FRESH).
def test_handshake_requester_resets_slow_requester(verilator_builds):
    for seed in (1, 2):
        output = handshake_run(verilator_builds, f"seed={seed}", "acknowledger_resets=0", "phases=200",
                               f"req_half_ps={CAPTURE}", f"ack_half_ps={DSP}")
        assert passed(0, output), output[-4000:]


def test_handshake_requester_resets_fast_requester(verilator_builds):
    output = handshake_run(verilator_builds, "seed=2", "acknowledger_resets=0", "phases=200",
                           f"req_half_ps={DSP}", f"ack_half_ps={CAPTURE}")
    assert passed(0, output), output[-4000:]


def test_handshake_fresh_after_requester_reset(verilator_builds):
    output = handshake_run(verilator_builds, "seed=1", "acknowledger_resets=0")
    assert "FRESH" not in failed_checks(output), output[-4000:]


def test_handshake_acknowledger_resets(verilator_builds):
    output = handshake_run(verilator_builds, "seed=1", "requester_resets=0", "phases=200", f"req_half_ps={DSP}",
                           f"ack_half_ps={CAPTURE}")
    assert passed(0, output), output[-4000:]


def test_handshake_icarus(icarus_builds):
    output = handshake_run(icarus_builds, "seed=3", "acknowledger_resets=0", "phases=40")
    assert passed(0, output), output[-4000:]


@pytest.mark.parametrize("half", [CAPTURE, SRAM])
def test_sync_cells_verilator(verilator_builds, half):
    returncode, output = simulate(verilator_builds["sync"], "seed=1", f"half_ps={half}")
    assert passed(returncode, output), output[-4000:]


def test_sync_cells_icarus(icarus_builds):
    returncode, output = simulate(icarus_builds["sync"], "seed=2")
    assert passed(returncode, output), output[-4000:]


# Every check of the benches must report a copy of the cells with a planted fault, built
# under build/unit/common/faults. Entries: name, bench, cell file, (original, replacement)
# pairs, plusargs, and the checks that must fail. A fault with no edit feeds the bench a bad
# setting instead.
FAULTS = [
    ("fifo_read_address", "fifo2", "async_fifo", [
        ("rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];", "rd_data <= memory[rd_binary[DEPTH_LOG2-1:0] ^ 1'b1];"),
    ], ["phases=10"], ["ORDER"]),
    ("fifo_never_empty", "fifo2", "async_fifo", [
        ("assign empty = (rd_gray == wr_gray_at_rd);", "assign empty = 1'b0;"),
    ], ["phases=10"], ["UNDERFLOW"]),
    ("fifo_ready_in_reset", "fifo2", "async_fifo", [
        ("assign wr_ready = wr_sees_rd & ~full;", "assign wr_ready = ~full;"),
    ], ["phases=10"], ["RESET_WRITE"]),
    ("fifo_valid_in_reset", "fifo2", "async_fifo", [
        ("if (rd_side_reset) out_valid <= 1'b0;\n      else if (fetch)", "if (fetch)"),
        ("assign rd_valid = out_valid & rd_sees_wr;", "assign rd_valid = out_valid;"),
    ], ["phases=10"], ["RESET_READ"]),
    ("fifo_used_off_by_one", "fifo2", "async_fifo", [
        ("assign wr_used = wr_binary - rd_binary_at_wr;", "assign wr_used = wr_binary - rd_binary_at_wr - 1'b1;"),
    ], ["phases=10"], ["COVERAGE", "USED_RANGE"]),
    ("fifo_full_early", "fifo2", "async_fifo", [
        ("assign wr_ready = wr_sees_rd & ~full;",
         "assign wr_ready = wr_sees_rd & ~full & (wr_used != DEPTH - 1);"),
    ], ["phases=10"], ["FULL"]),
    ("fifo_used_halved", "fifo5", "async_fifo", [
        ("assign wr_used = wr_binary - rd_binary_at_wr;", "assign wr_used = (wr_binary - rd_binary_at_wr) >> 1;"),
    ], ["phases=10"], ["USED_LOW", "USED"]),
    ("fifo_no_fall_through", "fifo2", "async_fifo", [
        ("assign fetch = rd_sees_wr & ~empty & advance;",
         "assign fetch = rd_sees_wr & ~empty & rd_ready;"),
    ], ["phases=10"], ["EMPTY"]),
    ("fifo_read_stalls", "fifo2", "async_fifo", [
        ("assign empty = (rd_gray == wr_gray_at_rd);",
         "assign empty = (rd_gray == wr_gray_at_rd) | (rd_binary == 3'd6);"),
    ], ["phases=10"], ["LOSS"]),
    ("fifo_short_run", "fifo2", None, [], ["phases=0"], ["COVERAGE"]),
    ("fifo_time_limit", "fifo2", None, [], ["timeout_us=20"], ["TIMEOUT"]),
    ("gray_binary_register", "gray", "gray_sync", [
        ("else src_gray <= src_count ^ (src_count >> 1);", "else src_gray <= src_count;"),
    ], ["phases=6"], ["GRAY"]),
    ("gray_no_decode", "gray", "gray_sync", [
        ("decoded[i] = ^(dst_gray >> i);", "decoded[i] = dst_gray[i];"),
    ], ["phases=6"], ["STALE", "MONOTONIC"]),
    ("gray_output_not_reset", "gray", "gray_sync", [
        ("if (dst_reset) dst_count <= '0;", "if (dst_reset) dst_count <= decoded;"),
    ], ["phases=20"], ["RESET"]),
    ("gray_short_run", "gray", None, [], ["phases=0"], ["COVERAGE"]),
    ("handshake_no_acknowledge", "handshake", "handshake_4phase", [
        ("else if (ack_ready) acknowledge <= 1'b1;", "else if (1'b0) acknowledge <= 1'b1;"),
    ], ["phases=6", "acknowledger_resets=0"], ["STUCK"]),
    ("handshake_no_wait_high", "handshake", "handshake_4phase", [
        ("WAIT_HIGH: if (ack_at_req) begin", "WAIT_HIGH: if (1'b1) begin"),
    ], ["phases=6", "acknowledger_resets=0"], ["NO_ACK"]),
    ("handshake_no_wait_low", "handshake", "handshake_4phase", [
        ("default: if (!ack_at_req) begin", "default: if (1'b1) begin"),
    ], ["phases=6", "requester_resets=0", "acknowledger_resets=0", f"req_half_ps={DSP}",
        f"ack_half_ps={CAPTURE}"], ["EARLY_DONE"]),
    ("handshake_done_in_reset", "handshake", "handshake_4phase", [
        ("      request <= 1'b1;\n      req_done <= 1'b0;", "      request <= 1'b1;\n      req_done <= 1'b1;"),
    ], ["phases=20", "acknowledger_resets=0"], ["RESET_DONE"]),
    ("handshake_never_idle", "handshake", "handshake_4phase", [
        ("          req_done <= 1'b1;\n          state <= IDLE;", "          req_done <= 1'b1;\n          state <= state;"),
    ], ["phases=6", "acknowledger_resets=0"], ["DONE"]),
    ("handshake_busy_low", "handshake", "handshake_4phase", [
        ("assign req_busy = (state != IDLE);", "assign req_busy = 1'b0;"),
    ], ["phases=6", "acknowledger_resets=0"], ["BUSY"]),
    ("handshake_request_ignored", "handshake", "handshake_4phase", [
        ("assign ack_request = req_at_ack & ~acknowledge;", "assign ack_request = ~acknowledge;"),
    ], ["phases=6", "acknowledger_resets=0"], ["SPURIOUS"]),
    ("handshake_acknowledge_toggles", "handshake", "handshake_4phase", [
        ("else if (ack_ready) acknowledge <= 1'b1;", "else if (ack_ready) acknowledge <= ~acknowledge;"),
    ], ["phases=6", "acknowledger_resets=0"], ["DUPLICATE"]),
    ("handshake_acknowledge_kept", "handshake", "handshake_4phase", [
        ("assign ack_side_reset = ack_reset | requester_in_reset;", "assign ack_side_reset = ack_reset;"),
    ], ["phases=20", "acknowledger_resets=0"], ["FRESH"]),
    ("handshake_short_run", "handshake", None, [], ["phases=0"], ["COVERAGE"]),
    ("reset_sync_synchronous", "sync", "reset_sync", [
        ("always_ff @(posedge clk or posedge reset_in) begin", "always_ff @(posedge clk) begin"),
    ], ["events=300"], ["RESET_ASSERT"]),
    ("reset_sync_two_edges", "sync", "reset_sync", [
        ("else stages <= {stages[1:0], 1'b0};", "else stages <= {stages[0], 2'b00};"),
    ], ["events=300"], ["RESET_RELEASE"]),
    ("sync_bits_one_flop", "sync", "sync_bits", [
        ("stable <= meta;", "stable <= d;"),
    ], ["events=300"], ["LEVEL"]),
    ("sync_short_run", "sync", None, [], ["events=10"], ["COVERAGE"]),
]


def planted_copy(name, cell, edits):
    directory = BUILD / "faults" / name
    cells = directory / "rtl"
    if cells.exists():
        shutil.rmtree(cells)
    shutil.copytree(CELLS, cells)
    if cell is not None:
        path = cells / f"{cell}.sv"
        text = path.read_text()
        for original, replacement in edits:
            assert text.count(original) == 1, f"{cell}.sv no longer holds {original!r}"
            text = text.replace(original, replacement)
        path.write_text(text)
    return directory, cells


@pytest.mark.parametrize("name, bench, cell, edits, plusargs, checks", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_planted_fault_is_caught(name, bench, cell, edits, plusargs, checks):
    directory, cells = planted_copy(name, cell, edits)
    runner = build_icarus(bench, directory, cells)
    returncode, output = simulate(runner, "seed=1", *plusargs)
    reported = failed_checks(output)
    assert "PASS" not in output.splitlines(), output[-3000:]
    assert set(checks) <= reported, f"expected {checks}, reported {sorted(reported)}\n" + output[-3000:]


def test_every_check_has_a_planted_fault():
    """Each check name a bench can report appears in the expectations of some fault."""
    planted = {check for fault in FAULTS for check in fault[5]}
    for bench_file in sorted(BENCH.glob("*_tb.sv")):
        text = bench_file.read_text()
        checks = set(re.findall(r'error\("(\w+)"', text)) | set(re.findall(r'"ERROR (\w+)', text))
        assert checks, f"no checks found in {bench_file.name}"
        assert checks <= planted, f"{bench_file.name}: no fault shows {sorted(checks - planted)}"
