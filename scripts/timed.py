#!/usr/bin/env python3
"""Run one step of make signoff and log its wall time and memory.

Usage: timed.py LOG NAME COMMAND...

Runs COMMAND through bash, samples every five seconds the resident memory of its whole process
tree and the machine's memory in use (MemTotal less MemAvailable), and appends one line to LOG:

    NAME: exit E, 1234 s, peak 12.3 GB in the step, 20.1 GB on the machine

The step's exit status is passed on. The sampler reads /proc; where it can't, the line says so.
"""

import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident bytes of root and all its descendants."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                fields = f.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = int(fields[21]) * PAGE
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        todo.extend(children.get(pid, []))
    return total


def machine_used():
    info = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: timed.py LOG NAME COMMAND...")
    log, name, command = sys.argv[1], sys.argv[2], " ".join(sys.argv[3:])
    start = time.time()
    proc = subprocess.Popen(["bash", "-o", "pipefail", "-c", command], close_fds=False)
    peak_tree = peak_machine = 0
    sampled = True
    while proc.poll() is None:
        try:
            peak_tree = max(peak_tree, tree_rss(proc.pid))
            peak_machine = max(peak_machine, machine_used())
        except (OSError, ValueError, KeyError, IndexError):
            sampled = False
        time.sleep(5)
    elapsed = time.time() - start
    if sampled:
        memory = f"peak {peak_tree / 1e9:.1f} GB in the step, {peak_machine / 1e9:.1f} GB on the machine"
    else:
        memory = "memory not sampled: /proc could not be read"
    with open(log, "a") as f:
        f.write(f"{name}: exit {proc.returncode}, {elapsed:.0f} s, {memory}\n")
    sys.exit(proc.returncode)


if __name__ == "__main__":
    main()
