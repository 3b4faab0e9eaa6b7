#!/usr/bin/env python3
#==============================================================================
# check_run.py : runs one check and holds it to its verdict line
#==============================================================================

# The command is one shell line. A check passes only when it prints
# "CHECK NAME FIGURE LIMIT PASS" and exits with 0. A crash, a time-out, a missing or second verdict line, or a
# PASS line with a failing exit status all end in a FAIL line. The whole
# output goes to the log; tool messages tagged [INFO] are kept out of the
# terminal.

import argparse
import os
import signal
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run a check and hold it to its verdict line.")
    parser.add_argument("name")
    parser.add_argument("limit")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    words = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    command = " ".join(words).strip()

    def fail(reason):
        print(f"error: {reason}; see {arguments.log}")
        print(f"CHECK {arguments.name} none {arguments.limit} FAIL")
        return 1

    if not command:
        return fail("no command given (is the tool's make variable set?)")

    # The check runs in a process group of its own, so that a time-out
    # ends the tool under the shell too.
    process = subprocess.Popen(["bash", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.seconds)
        timed_out = False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        timed_out = True
    with open(arguments.log, "w") as log:
        log.write(output)
    if timed_out:
        return fail(f"timed out after {arguments.seconds} s")
    status = process.returncode

    verdicts = []
    for line in output.splitlines():
        if not line.startswith("[INFO"):
            print(line)
        if line.startswith("CHECK "):
            verdicts.append(line.split())

    if len(verdicts) != 1:
        return fail(f"{len(verdicts)} verdict lines")
    verdict = verdicts[0]
    if len(verdict) != 5 or verdict[1] != arguments.name or verdict[4] not in ("PASS", "FAIL"):
        return fail(f"verdict line not understood: {' '.join(verdict)}")
    if status != 0 and verdict[4] == "PASS":
        return fail(f"exit status {status} after a PASS line")
    if verdict[4] == "PASS":
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
