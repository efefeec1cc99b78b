#!/usr/bin/env python3
# =============================================================================
# side_by_side.py    Jobs side by side within a memory budget
# =============================================================================
"""Run jobs side by side, starting each only when its expected peak memory
fits into the budget beside the expected peaks of the jobs still running.

Jobs come on standard input, one a line: NAME<TAB>LOG<TAB>COMMAND. Each job's
expected peak is read from a table (name,peak_gb,...); a job missing from it
runs alone. Every few seconds the resident memory of each job's whole process
tree is summed, so the report gives each job's measured peak, its time, and
the machine's lowest available memory. The script fails if a job fails, if
the memory of a job can't be read, or if a job's measured peak exceeds its
table figure by more than the tolerance, since the table is then no longer a
safe schedule.
"""

import argparse
import csv
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
GB = 1024 ** 3


def meminfo(key):
    with open("/proc/meminfo") as info:
        for line in info:
            if line.startswith(key + ":"):
                return int(line.split()[1]) * 1024
    raise RuntimeError(f"/proc/meminfo has no {key}")


def process_table():
    """Parent and resident bytes of every process that can be read."""
    parents, resident = {}, {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{pid}/statm") as statm:
                pages = int(statm.read().split()[1])
        except (FileNotFoundError, ProcessLookupError, IndexError, ValueError):
            continue
        parents[pid] = int(fields[1])
        resident[pid] = pages * PAGE
    return parents, resident


def tree_bytes(root, parents, resident):
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total, stack, seen = 0, [root], set()
    while stack:
        pid = stack.pop()
        if pid in seen:
            continue
        seen.add(pid)
        total += resident.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def read_table(path):
    peaks = {}
    with open(path) as table:
        for row in csv.DictReader(line for line in table if not line.startswith("#")):
            peaks[row["name"]] = float(row["peak_gb"])
    return peaks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="expected peaks: name,peak_gb,...")
    parser.add_argument("--budget-gb", type=float, help="default: --budget-share of MemTotal")
    parser.add_argument("--budget-share", type=float, default=0.75)
    parser.add_argument("--tolerance", type=float, default=0.15,
                        help="a measured peak above its table figure by this share fails")
    parser.add_argument("--serial", action="store_true", help="one job at a time")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--report", required=True, help="CSV of each job's measured peak and time")
    args = parser.parse_args()

    jobs = []
    for number, line in enumerate(sys.stdin, 1):
        if not line.strip():
            continue
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 3:
            sys.exit(f"side_by_side.py: job line {number} is not NAME<TAB>LOG<TAB>COMMAND")
        jobs.append(dict(name=parts[0], log=parts[1], command=parts[2]))
    if not jobs:
        sys.exit("side_by_side.py: no jobs")

    total = meminfo("MemTotal")
    budget = args.budget_gb * GB if args.budget_gb else args.budget_share * total
    peaks = read_table(args.table)
    for job in jobs:
        job["expected"] = peaks.get(job["name"], budget / GB) * GB
        if job["name"] not in peaks:
            print(f"side_by_side.py: {job['name']} has no expected peak in {args.table}; it runs alone")
    print(f"side_by_side.py: budget {budget / GB:.1f} GB of {total / GB:.1f} GB"
          + (", one job at a time" if args.serial else ""))

    waiting, running, done = list(jobs), [], []
    lowest_available = meminfo("MemAvailable")
    machine_peak = 0
    started = time.time()
    unread = []
    while waiting or running:
        while waiting:
            job = waiting[0]
            in_use = sum(other["expected"] for other in running)
            fits = not running or (not args.serial and in_use + job["expected"] <= budget)
            if not fits:
                break
            waiting.pop(0)
            job["log_file"] = open(job["log"], "w")
            job["process"] = subprocess.Popen(job["command"], shell=True, stdout=job["log_file"],
                                              stderr=subprocess.STDOUT, start_new_session=True)
            job["start"] = time.time()
            job["peak"] = 0
            running.append(job)
            print(f"side_by_side.py: {time.strftime('%H:%M:%S')} start {job['name']} "
                  f"(expected {job['expected'] / GB:.1f} GB, {in_use / GB:.1f} GB expected beside it)", flush=True)
        time.sleep(args.interval)
        parents, resident = process_table()
        together = 0
        for job in running:
            used = tree_bytes(job["process"].pid, parents, resident)
            if used == 0 and job["process"].poll() is None:
                unread.append(job["name"])
            job["peak"] = max(job["peak"], used)
            together += used
        machine_peak = max(machine_peak, together)
        lowest_available = min(lowest_available, meminfo("MemAvailable"))
        for job in list(running):
            if job["process"].poll() is not None:
                job["end"] = time.time()
                job["log_file"].close()
                running.remove(job)
                done.append(job)
                print(f"side_by_side.py: {time.strftime('%H:%M:%S')} end {job['name']} exit {job['process'].returncode} "
                      f"after {(job['end'] - job['start']) / 60:.1f} min, peak {job['peak'] / GB:.1f} GB", flush=True)

    failed = 0
    with open(args.report, "w", newline="") as report:
        writer = csv.writer(report)
        writer.writerow(["name", "exit", "peak_gb", "expected_gb", "minutes"])
        for job in done:
            writer.writerow([job["name"], job["process"].returncode, f"{job['peak'] / GB:.2f}",
                             f"{job['expected'] / GB:.2f}", f"{(job['end'] - job['start']) / 60:.1f}"])
    for job in done:
        if job["process"].returncode != 0:
            failed += 1
            print(f"FAIL {job['name']} exited {job['process'].returncode} (log {job['log']})")
        if job["name"] in peaks and job["peak"] > job["expected"] * (1 + args.tolerance):
            failed += 1
            print(f"FAIL {job['name']} peaked at {job['peak'] / GB:.2f} GB, over its expected "
                  f"{job['expected'] / GB:.2f} GB by more than {args.tolerance:.0%}: update {args.table}")
    for name in sorted(set(unread)):
        failed += 1
        print(f"FAIL the memory of {name} could not be read while it ran")
    print(f"side_by_side.py: {len(done)} jobs in {(time.time() - started) / 60:.1f} min, "
          f"largest sum of the jobs' memory {machine_peak / GB:.1f} GB, lowest available {lowest_available / GB:.1f} GB; "
          f"report {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
