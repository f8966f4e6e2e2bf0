#!/usr/bin/env python3
"""Run a command and record the peak of the resident memory that it and all its descendants hold together.

    scripts/peak_memory.py RECORD NAME -- COMMAND...

Samples /proc every two seconds and appends 'NAME PEAK_GB SECONDS STATUS' to RECORD. Exits with the command's status.
"""
import os
import subprocess
import sys
import time

if len(sys.argv) < 5 or sys.argv[3] != "--":
    sys.exit("usage: peak_memory.py RECORD NAME -- COMMAND...")
record, name, command = sys.argv[1], sys.argv[2], sys.argv[4:]
page = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as statm:
                rss[int(entry)] = int(statm.read().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


start = time.time()
process = subprocess.Popen(command)
peak = 0
while process.poll() is None:
    peak = max(peak, tree_rss(process.pid))
    time.sleep(2)
status = process.returncode
with open(record, "a") as out:
    out.write(f"{name} {peak / 2**30:.1f} {time.time() - start:.0f} {'ok' if status == 0 else 'failed'}\n")
sys.exit(status)
