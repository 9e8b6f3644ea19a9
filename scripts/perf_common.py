"""Shared parts of the performance runs: trials in parallel, bounds and run records."""
import json
import math
import os
import subprocess
import sys
import time
from multiprocessing import Pool
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

MAX_PROCESSES = 8


def binomial_cdf(k, n, p):
    if p <= 0.0:
        return 1.0
    if p >= 1.0:
        return 1.0 if k >= n else 0.0
    total = 0.0
    for i in range(k + 1):
        log_term = (math.lgamma(n + 1) - math.lgamma(i + 1) - math.lgamma(n - i + 1)
                    + i * math.log(p) + (n - i) * math.log1p(-p))
        total += math.exp(log_term)
    return min(total, 1.0)


def upper_bound(k, n, confidence=0.95):
    """One-sided Clopper-Pearson upper bound on a rate after k events in n trials."""
    if n <= 0:
        raise ValueError("no trials")
    if k >= n:
        return 1.0
    low, high = k / n, 1.0
    for _ in range(100):
        middle = 0.5 * (low + high)
        if binomial_cdf(k, n, middle) > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


def trials_needed(rate, confidence=0.95):
    """Trials that bound the rate below ``rate`` if none of them fails."""
    return math.ceil(math.log(1.0 - confidence) / math.log1p(-rate))


def git_state():
    def git(*args):
        result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
        return result.returncode, result.stdout.strip()

    code, commit = git("rev-parse", "HEAD")
    if code != 0:
        commit = "none (the repository has no commit yet)"
    code, status = git("status", "--porcelain", "--untracked-files=normal", "model", "scripts", "mk")
    dirty = code != 0 or bool(status)
    return commit, dirty


def processes(requested=None):
    count = requested or int(os.environ.get("PERF_PROCESSES", MAX_PROCESSES))
    return max(1, min(count, MAX_PROCESSES, os.cpu_count() or 1))


def run_parallel(function, jobs, process_count):
    """Map over the jobs in a process pool and keep the job order."""
    start = time.time()
    if process_count == 1:
        results = [function(job) for job in jobs]
    else:
        with Pool(process_count) as pool:
            results = pool.map(function, jobs, chunksize=max(1, len(jobs) // (8 * process_count)))
    return results, time.time() - start


def percent(value):
    return f"{100 * value:.3f}%"


def write_record(name, record_text, results, out=None):
    folder = Path(out) if out else ROOT / "runs" / f"perf-{name}"
    folder.mkdir(parents=True, exist_ok=True)
    commit, dirty = git_state()
    results = dict(results, commit=commit, dirty=dirty)
    (folder / "results.json").write_text(json.dumps(results, indent=2, sort_keys=True) + "\n")

    tree = "The working tree had uncommitted changes in model/, scripts/ or mk/." if dirty else "The working tree was clean."
    header = f"Commit: {commit}\n\n{tree}\n\n"
    (folder / "record.md").write_text(record_text.replace("{STATE}", header))
    return folder


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def known_issue(run, line):
    """Add or refresh the known-issues bullet of one performance run, at the end of the README."""
    path = ROOT / "README.md"
    key = f"* Performance run ``perf-{run}``"
    kept = [item for item in path.read_text().rstrip("\n").split("\n") if not item.startswith(key)]
    if kept and kept[-1].strip() and not kept[-1].startswith(("* ", "  ")):
        kept.append("")
    kept.append(f"{key}: {line}")
    path.write_text("\n".join(kept) + "\n")
