#!/usr/bin/env python3
# CI step scheduler

import argparse
import os
import re
import signal
import subprocess
import sys
import time


def read_steps(path):
    steps = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"ci: {path}:{number}: expected step, share, minimum, group and needs, got: {line}")
            name, share, minimum, group, needs = fields
            try:
                share = float(share)
                minimum = int(minimum)
            except ValueError:
                sys.exit(f"ci: {path}:{number}: share or minimum is not a number: {line}")
            if not 0 < share <= 1 or minimum < 1:
                sys.exit(f"ci: {path}:{number}: share must lie above 0 and at most 1, minimum at 1 or more: {line}")
            steps.append({
                "name": name,
                "share": share,
                "minimum": minimum,
                "group": None if group == "-" else group,
                "needs": [] if needs == "-" else needs.split(","),
            })
    names = [step["name"] for step in steps]
    for step in steps:
        for need in step["needs"]:
            if need not in names:
                sys.exit(f"ci: {step['name']} needs {need}, which is no step")
            if names.index(need) > names.index(step["name"]):
                sys.exit(f"ci: {step['name']} needs {need}, which must stand above it")
    return steps


def log_name(step):
    return re.sub(r"[^A-Za-z0-9_.-]", "_", step) + ".log"


def command_of(step, make, threads, flow_home):
    # A step with a slash is a script, the rest are make targets.
    if "/" in step:
        return ["env", f"FLOW_HOME={flow_home}", f"THREADS={threads}", f"./{step}"]
    return [make, "--no-print-directory", step, f"THREADS={threads}"]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def main():
    parser = argparse.ArgumentParser(description="Run CI steps side by side within a thread count.")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--tail", type=int, default=30)
    parser.add_argument("table")
    parser.add_argument("only", nargs="*")
    arguments = parser.parse_args()

    total = arguments.threads
    if total < 1:
        sys.exit(f"ci: thread count must be at least 1, got {total}")
    steps = read_steps(arguments.table)
    if arguments.only:
        known = {step["name"] for step in steps}
        unknown = [name for name in arguments.only if name not in known]
        if unknown:
            sys.exit(f"ci: no such step: {' '.join(unknown)}")
        steps = [step for step in steps if step["name"] in arguments.only]
        selected = {step["name"] for step in steps}
        for step in steps:
            step["needs"] = [need for need in step["needs"] if need in selected]

    os.makedirs(arguments.logs, exist_ok=True)
    for step in steps:
        step["threads"] = min(total, max(step["minimum"], round(total * step["share"])))
    print(f"ci: {plural(total, 'thread')} on a machine of {os.cpu_count()}, {plural(len(steps), 'step')}, "
          f"logs in {arguments.logs}", flush=True)

    pending = list(steps)
    running = {}
    results = {}
    start_all = time.monotonic()

    # Stop every running step with the scheduler. Each step runs in a
    # session of its own, so its whole process group is ended.
    def stop(number, frame):
        for pid in running:
            try:
                os.killpg(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        print(f"ci: stopped by signal {number}; FAIL", flush=True)
        sys.exit(1)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    def finish(step, status, seconds, reason=None):
        results[step["name"]] = (status, seconds, step["threads"])
        if status == "passed":
            print(f"ci: {step['name']} passed in {seconds:.0f} s", flush=True)
            return
        if reason:
            print(f"ci: {step['name']} FAILED, not run because {reason}", flush=True)
            return
        print(f"ci: {step['name']} FAILED after {seconds:.0f} s; last lines of {step['log']}:", flush=True)
        with open(step["log"], errors="replace") as log:
            for line in log.readlines()[-arguments.tail:]:
                print(f"  {line.rstrip()}", flush=True)

    while pending or running:
        # Drop every step whose needs failed.
        for step in list(pending):
            failed = [need for need in step["needs"] if need in results and results[need][0] != "passed"]
            if failed:
                pending.remove(step)
                finish(step, "not run", 0, f"{', '.join(failed)} failed")

        # Start steps in the table's order. A step waits for its needs and
        # for its group to be idle; a step that is ready but whose threads
        # are not free holds back every step below it, so that small steps
        # never starve a large one.
        busy = sum(entry["step"]["threads"] for entry in running.values())
        groups = {entry["step"]["group"] for entry in running.values()}
        for step in list(pending):
            if any(need not in results for need in step["needs"]):
                continue
            if step["group"] and step["group"] in groups:
                continue
            if running and busy + step["threads"] > total:
                break

            # Share out threads that nothing else is left to take, so that
            # the last steps run on every free thread.
            step["threads"] = max(step["threads"], (total - busy) // len(pending))
            step["log"] = os.path.join(arguments.logs, log_name(step["name"]))
            command = command_of(step["name"], arguments.make, step["threads"], arguments.flow_home)
            log = open(step["log"], "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
            running[process.pid] = {"step": step, "process": process, "log": log, "start": time.monotonic()}
            print(f"ci: {step['name']} started on {plural(step['threads'], 'thread')}", flush=True)
            pending.remove(step)
            busy += step["threads"]
            if step["group"]:
                groups.add(step["group"])

        if not running:
            if pending:
                sys.exit(f"ci: no step can start: {' '.join(step['name'] for step in pending)}")
            continue

        # Wait for any step to end.
        pid, status = os.wait()
        entry = running.pop(pid, None)
        if entry is None:
            continue
        entry["log"].close()
        entry["process"].returncode = os.waitstatus_to_exitcode(status)
        seconds = time.monotonic() - entry["start"]
        finish(entry["step"], "passed" if entry["process"].returncode == 0 else "failed", seconds)

    elapsed = time.monotonic() - start_all
    print(f"ci: {'step':<24} {'threads':>7} {'seconds':>8}  result")
    for step in steps:
        status, seconds, threads = results[step["name"]]
        print(f"ci: {step['name']:<24} {threads:>7} {seconds:>8.0f}  {status}")
    failed = [step["name"] for step in steps if results[step["name"]][0] != "passed"]
    print(f"ci: all steps took {elapsed:.0f} s on {total} threads")
    if failed:
        print(f"ci: FAIL: {' '.join(failed)}")
        return 1
    print("ci: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
