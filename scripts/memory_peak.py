#!/usr/bin/env python3
"""Machine memory in use (MemTotal - MemAvailable) and the largest resident
process, sampled until the monitor is stopped, which prints the peak."""
import argparse
import os
import signal
import sys
import time

GB = 1024 * 1024 * 1024


class SampleError(Exception):
    pass


def memory_in_use(proc):
    fields = {}
    try:
        with open(os.path.join(proc, "meminfo")) as meminfo:
            for line in meminfo:
                name, value = line.split(":", 1)
                fields[name] = int(value.split()[0]) * 1024
    except (OSError, ValueError) as error:
        raise SampleError(f"cannot read {proc}/meminfo: {error}")
    if "MemTotal" not in fields or "MemAvailable" not in fields:
        raise SampleError(f"{proc}/meminfo has no MemTotal or MemAvailable")
    return fields["MemTotal"], fields["MemTotal"] - fields["MemAvailable"]


def largest_process(proc):
    """Resident size, id and name of the largest process. Processes that end
    while they are read are skipped."""
    largest = (0, 0, "")
    try:
        entries = os.listdir(proc)
    except OSError as error:
        raise SampleError(f"cannot list {proc}: {error}")
    for entry in entries:
        if not entry.isdigit():
            continue
        try:
            with open(os.path.join(proc, entry, "status")) as status:
                name = ""
                resident = 0
                for line in status:
                    if line.startswith("Name:"):
                        name = line.split(None, 1)[1].strip()
                    elif line.startswith("VmRSS:"):
                        resident = int(line.split()[1]) * 1024
        except (OSError, ValueError, IndexError):
            continue
        if resident > largest[0]:
            largest = (resident, int(entry), name)
    if largest[1] == 0:
        raise SampleError(f"no process readable in {proc}")
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="sample log, one line a sample")
    parser.add_argument("--interval", type=float, default=10.0, help="seconds between samples")
    parser.add_argument("--proc", default="/proc", help="process file system")
    args = parser.parse_args()

    stopped = []
    signal.signal(signal.SIGTERM, lambda number, frame: stopped.append(number))
    signal.signal(signal.SIGINT, lambda number, frame: stopped.append(number))

    peak = None
    largest_peak = None
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        log = open(args.log, "w")
        total, _ = memory_in_use(args.proc)
        log.write(f"# memory of {total / GB:.1f} GB, sampled every {args.interval:g} s: "
                  "time, GB in use, largest process GB, its id and name\n")
        log.flush()
        while True:
            _, used = memory_in_use(args.proc)
            resident, pid, name = largest_process(args.proc)
            now = time.strftime("%H:%M:%S")
            log.write(f"{now} {used / GB:.2f} {resident / GB:.2f} {pid} {name}\n")
            log.flush()
            if peak is None or used > peak[0]:
                peak = (used, now)
            if largest_peak is None or resident > largest_peak[0]:
                largest_peak = (resident, now, pid, name)
            deadline = time.monotonic() + args.interval
            while not stopped and time.monotonic() < deadline:
                time.sleep(min(0.5, args.interval))
            if stopped:
                break
    except (OSError, SampleError) as error:
        print(f"memory peak: FAIL {error}", file=sys.stderr)
        return 1

    resident, when, pid, name = largest_peak
    line = (f"memory peak: {peak[0] / GB:.1f} GB at {peak[1]} "
            f"(largest process {name} {pid}, {resident / GB:.1f} GB at {when})")
    log.write(line + "\n")
    log.close()
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
