#!/usr/bin/env python3
"""Resident memory of the processes whose command line matches a pattern, sampled until a
watched process ends: memory_trace.py PID PATTERN OUT.csv [SECONDS]. With --summary OUT.csv it
prints each command line's first and last sample and its peak instead."""
import csv
import os
import re
import sys
import time


def processes(pattern):
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/cmdline", "rb") as file:
                command = file.read().replace(b"\0", b" ").decode(errors="replace").strip()
            with open(f"/proc/{entry}/status") as file:
                status = file.read()
        except OSError:
            continue
        if not re.search(pattern, command) or entry == str(os.getpid()):
            continue
        rss = re.search(r"^VmRSS:\s+(\d+) kB", status, re.M)
        if rss:
            yield int(entry), int(rss.group(1)), command


def trace(watched, pattern, out, seconds):
    with open(out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["time_utc", "pid", "rss_mb", "command"])
        while os.path.exists(f"/proc/{watched}"):
            stamp = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())
            for pid, rss, command in processes(pattern):
                writer.writerow([stamp, pid, round(rss / 1024), command[:400]])
            file.flush()
            time.sleep(seconds)


def summary(out):
    parts = {}
    with open(out, newline="") as file:
        for row in csv.DictReader(file):
            key = (row["pid"], row["command"])
            first, last, peak = parts.get(key, (row["time_utc"], row["time_utc"], 0))
            parts[key] = (first, row["time_utc"], max(peak, int(row["rss_mb"])))
    if not parts:
        sys.exit(f"memory_trace: no samples in {out}")
    for (pid, command), (first, last, peak) in sorted(parts.items(), key=lambda item: item[1][0]):
        print(f"{pid}\t{first}\t{last}\t{peak} MB\t{command}")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--summary":
        summary(sys.argv[2])
    elif len(sys.argv) in (4, 5):
        trace(int(sys.argv[1]), sys.argv[2], sys.argv[3], float(sys.argv[4]) if len(sys.argv) == 5 else 30)
    else:
        sys.exit(__doc__)
