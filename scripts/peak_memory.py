#!/usr/bin/env python3
# ============================================================================
# peak_memory.py : run a command and record its peak memory
# ============================================================================
"""Run COMMAND, sample the resident memory of its whole process tree and the
machine's used memory every few seconds, and append one row to LOG: label,
start, minutes, peak of the tree, peak of the machine, exit status. The
command's exit status is returned."""
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def children():
    """Map of parent pid to child pids, from /proc."""
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        tree.setdefault(int(fields[1]), []).append(int(entry))
    return tree


def tree_rss(root):
    tree = children()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        try:
            with open(f"/proc/{pid}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE
        except OSError:
            pass
        stack.extend(tree.get(pid, ()))
    return total


def machine_used():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("peak_memory: no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak_tree = 0
    peak_machine = 0
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_rss(process.pid))
        peak_machine = max(peak_machine, machine_used())
        time.sleep(args.interval)
    status = process.returncode
    minutes = (time.time() - start) / 60.0

    new = not os.path.exists(args.log)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "a") as handle:
        if new:
            handle.write("label\tstart_utc\tminutes\ttree_peak_gb\tmachine_peak_gb\tstatus\n")
        handle.write(f"{args.label}\t{time.strftime('%Y-%m-%d %H:%M', time.gmtime(start))}\t{minutes:.1f}\t"
                     f"{peak_tree / 1e9:.1f}\t{peak_machine / 1e9:.1f}\t{status}\n")
    print(f"peak memory: {args.label}: {peak_tree / 1e9:.1f} GB in its processes, "
          f"{peak_machine / 1e9:.1f} GB used on the machine, {minutes:.1f} min, status {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
