#!/usr/bin/env python3
# Testbench runs over lane counts

import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys
import time


def judge(returncode, text):
    """Return the reason a run failed, or None when it passed."""
    if returncode is None:
        return "time-out"
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    # Drop the simulator's own closing lines
    own = [line for line in lines if not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") or "$error" in line for line in lines):
        return "error message"
    if returncode != 0:
        return f"exit {returncode}"
    if not own or own[-1] != "BENCH PASS":
        return "no BENCH PASS as the last line"
    return None


def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = words[2]
    return found


def run_one(root, bench, lanes, plusargs, log_dir, timeout, period):
    name = ",".join(arg.lstrip("+") for arg in plusargs)
    log = log_dir / f"lanes_{lanes}" / f"{name.replace('/', '_')}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(bench)] + plusargs + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        text, returncode = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timed_out:
        text = timed_out.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        returncode = None
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + text)
    return lanes, name, judge(returncode, text), seconds, figures(text), log


def main():
    parser = argparse.ArgumentParser(description="run testbench runs at several lane counts")
    parser.add_argument("--design", required=True, help="design JSON whose bench plusargs are run")
    parser.add_argument("--extra", nargs="*", default=[], help="more runs, each a plusarg string")
    parser.add_argument("--only", nargs="*", default=None, help="run only these plusarg strings")
    parser.add_argument("--lanes", nargs="+", type=int, required=True)
    parser.add_argument("--bench", required=True, help="bench path with {lanes} for the lane count")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--period-ns", default="0.851")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when every run fails, to show that a test finds a known fault")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    design = json.loads(pathlib.Path(args.design).read_text())
    runs = args.only if args.only is not None else design["bench"]["plusargs"] + args.extra
    if not runs:
        print("bench-matrix: no runs given")
        return 1
    log_dir = pathlib.Path(args.logs)

    # Check every bench before starting
    for lanes in args.lanes:
        bench = pathlib.Path(args.bench.format(lanes=lanes))
        if not bench.is_file():
            print(f"bench-matrix: no bench {bench}")
            return 1

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for lanes in args.lanes:
            bench = pathlib.Path(args.bench.format(lanes=lanes)).resolve()
            for run in runs:
                jobs.append(pool.submit(run_one, root, bench, lanes, run.split(), log_dir,
                                        args.timeout, args.period_ns))
        results = []
        for job in concurrent.futures.as_completed(jobs):
            lanes, name, failure, seconds, found, log = job.result()
            verdict = "pass" if failure is None else f"FAIL ({failure})"
            print(f"bench-matrix: lanes {lanes:2d} {name}: {verdict}, {seconds:.1f} s", flush=True)
            results.append((lanes, name, failure, seconds, found, log))

    names = [",".join(arg.lstrip("+") for arg in run.split()) for run in runs]
    lines = []
    width = max(len(name) for name in names)
    lines.append(f"{'run':<{width}} " + " ".join(f"{lanes:>5d}" for lanes in args.lanes))
    table = {(lanes, name): (failure, found) for lanes, name, failure, _, found, _ in results}
    for name in names:
        cells = []
        for lanes in args.lanes:
            failure, _ = table[(lanes, name)]
            cells.append(f"{'pass' if failure is None else 'FAIL':>5}")
        lines.append(f"{name:<{width}} " + " ".join(cells))

    # Throughput of the workload run, recorded at every count
    if "test=workload" in names:
        cells = []
        for lanes in args.lanes:
            value = table[(lanes, "test=workload")][1].get("descriptors_per_kcycle", "-")
            cells.append(f"{value:>5}")
        lines.append(f"{'descriptors_per_kcycle':<{width}} " + " ".join(cells))

    failures = [(lanes, name, failure, log) for lanes, name, failure, _, _, log in results if failure]
    passes = len(results) - len(failures)
    total_seconds = sum(seconds for _, _, _, seconds, _, _ in results)
    lines.append(f"runs {len(results)}, passed {passes}, failed {len(failures)}, {total_seconds:.0f} s of runs")
    for lanes, name, failure, log in sorted(failures):
        lines.append(f"failed: lanes {lanes} {name}: {failure}, log {log}")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.expect_fail:
        if passes:
            print("bench-matrix: a run passed where every run was expected to fail")
            return 1
        # A time-out or a crash is no finding of the bench
        unclear = [failure for _, _, failure, _ in failures if failure not in ("BENCH FAIL", "error message")]
        if unclear:
            print(f"bench-matrix: runs ended without the bench's own verdict: {', '.join(unclear)}")
            return 1
        print("bench-matrix: every run failed, as expected")
        return 0
    if failures:
        print("bench-matrix: failed")
        return 1
    print("bench-matrix: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
