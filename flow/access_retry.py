"""Runs a stage that routes only some nets again, and runs it again while the router stops on a
pin without an access point.

Usage: access_retry.py --list FILE --log FILE [--tries N] [--show REGEX] -- COMMAND...

The clock skew and last-repairs stages keep every wire that their edits do not touch and route the
rest. The detailed router can then stop with DRT-1231 ("Pin NAME does not have access point") at
a pin whose net keeps its wires, often far from every edit. Once that pin's cell has its nets
routed again, the router passes it. This driver:

  - empties the list FILE, which the stage reads (each line one pin, INSTANCE/TERM, or PIN/NAME
    for a port): the stage destroys the wires of every signal net of each listed cell or port;
  - runs COMMAND, writes its output to the log FILE and prints the lines that match REGEX;
  - on a failure whose log names pins with DRT-1231, adds those pins to the list and runs
    COMMAND again, up to N runs in all. Each failed run's log is kept beside the log as
    LOG.tryK.

It fails, with COMMAND's exit status or 1, when COMMAND fails for another reason, when a DRT-1231
line cannot be read, when a pin comes back that the list already holds (routing its cell's nets
again did not mend it), and when the runs are spent.
"""
import argparse
import pathlib
import re
import subprocess
import sys

PIN_LINE = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point\s*$")
LIST_HEADER = ("# Pins at which the detailed router found no access point in an earlier run of\n"
               "# this stage on the same input (flow/access_retry.py): the stage routes every\n"
               "# signal net of each listed cell or port again.\n")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--list", required=True, type=pathlib.Path)
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--tries", type=int, default=6)
    parser.add_argument("--show", default=None)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command given after --")
    if args.tries < 1:
        parser.error("--tries must be at least 1")
    return args


def run_once(command, log, show):
    pattern = re.compile(show) if show else None
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            out.write(line)
            if pattern is not None and pattern.search(line):
                sys.stdout.write(line)
                sys.stdout.flush()
        return process.wait()


def access_pins(log):
    """The pins named by DRT-1231 lines, in order; raises ValueError on a line it cannot read."""
    pins = []
    for line in pathlib.Path(log).read_text(errors="replace").split("\n"):
        if "DRT-1231" not in line or not line.startswith("[ERROR"):
            continue
        match = PIN_LINE.search(line)
        if match is None or "/" not in match.group(1):
            raise ValueError(f"unread DRT-1231 line: {line!r}")
        if match.group(1) not in pins:
            pins.append(match.group(1))
    return pins


def main():
    args = parse_args()
    args.list.parent.mkdir(parents=True, exist_ok=True)
    args.log.parent.mkdir(parents=True, exist_ok=True)
    listed = []
    args.list.write_text(LIST_HEADER)
    for attempt in range(1, args.tries + 1):
        status = run_once(args.command, args.log, args.show)
        if status == 0:
            print(f"access_retry: run {attempt} passed with {len(listed)} listed pins"
                  + (f": {' '.join(listed)}" if listed else ""))
            return 0
        try:
            pins = access_pins(args.log)
        except ValueError as error:
            print(f"access_retry: run {attempt} failed (status {status}): {error}")
            return 1
        if not pins:
            print(f"access_retry: run {attempt} failed (status {status}) without DRT-1231; "
                  f"see {args.log}")
            return status
        kept = args.log.with_name(f"{args.log.name}.try{attempt}")
        args.log.replace(kept)
        again = [pin for pin in pins if pin in listed]
        if again:
            print(f"access_retry: run {attempt} stopped with DRT-1231 at {' '.join(again)}, "
                  f"already listed; see {kept}")
            return 1
        listed.extend(pins)
        with open(args.list, "a") as out:
            for pin in pins:
                out.write(pin + "\n")
        print(f"access_retry: run {attempt} stopped with DRT-1231 at {' '.join(pins)}; "
              f"its cell's nets are listed for the next run ({kept})")
    print(f"access_retry: {args.tries} runs spent, {len(listed)} listed pins")
    return 1


if __name__ == "__main__":
    sys.exit(main())
