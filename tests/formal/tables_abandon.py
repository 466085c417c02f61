#!/usr/bin/env python3
"""Proof that inverting finish where mre_tables clears abandon changes none of its outputs."""

import argparse
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
HARNESS = os.path.join(HERE, "tables_abandon.sv")
RTL = [os.path.join(ROOT, "rtl", name) for name in ("mre_pkg.sv", "mre_sync.sv", "mre_tables.sv")]

# The statement that the mutant changes, and the module's name
CLEAR = re.compile(r"^(\s*)if \(finish\) begin\n(\s*abandon <= 1'b0;)$", re.M)
MODULE = re.compile(r"^module mre_tables\b", re.M)

SBY = """[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth {depth}
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang {rtl} mre_tables_mutant.sv --top mre_tables --top mre_tables_mutant
read_verilog -formal -sv tables_abandon.sv
chparam -set RESET_CYCLES {reset_cycles} -set ACK_CYCLES {ack_cycles} tables_abandon
prep -top tables_abandon
setundef -zero -init

[files]
{files}
"""


class ProofError(Exception):
    pass


def write_mutant(work):
    with open(RTL[2]) as handle:
        text = handle.read()
    if len(CLEAR.findall(text)) != 1 or len(MODULE.findall(text)) != 1:
        raise ProofError(f"{RTL[2]}: the statement that clears abandon is not found exactly once")
    text = CLEAR.sub(r"\1if (!finish) begin\n\2", text)
    text = MODULE.sub("module mre_tables_mutant", text)
    path = os.path.join(work, "mre_tables_mutant.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_task(work, task, timeout):
    log = os.path.join(work, f"{task}.log")
    try:
        process = subprocess.Popen(["sby", "-f", "tables_abandon.sby", task], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        raise ProofError(f"sby: {error.strerror}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # sby starts its engines in its own session, which is stopped as a whole
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        with open(log, "w") as handle:
            handle.write(output)
        raise ProofError(f"{task}: time-out after {timeout} s, see {log}")
    with open(log, "w") as handle:
        handle.write(output)
    done = re.search(r"DONE \((\w+), rc=\d+\)", output)
    if not done:
        raise ProofError(f"{task}: sby gave no verdict, see {log}")
    failed = re.findall(r"failed assertion (\S+) at (\S+)", output)
    reached = re.findall(r"reached cover statement (\S+) at (\S+)", output)
    unreached = re.findall(r"unreached cover statement (\S+) at (\S+)", output)
    return done.group(1), failed, reached, unreached, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "formal", "tables_abandon"),
                        help="folder for the mutant, the sby files and the logs")
    parser.add_argument("--reset-cycles", type=int, default=8, help="shortest apb_rst pulse, in clk cycles")
    parser.add_argument("--ack-cycles", type=int, default=3, help="longest table-bus answer, in clk cycles")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each sby task")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    def proof():
        os.makedirs(args.work, exist_ok=True)
        for path in RTL + [HARNESS]:
            if not os.path.exists(path):
                raise ProofError(f"{path}: no such file")
        mutant = write_mutant(args.work)
        files = "\n".join(RTL + [mutant, HARNESS])
        depth = 2 * (args.ack_cycles + 12)
        with open(os.path.join(args.work, "tables_abandon.sby"), "w") as handle:
            handle.write(SBY.format(depth=depth, rtl=" ".join(os.path.basename(path) for path in RTL),
                                    reset_cycles=args.reset_cycles, ack_cycles=args.ack_cycles, files=files))
        assumed = f"apb_rst pulses of {args.reset_cycles} clk cycles or more, answers within {args.ack_cycles}"

        verdict, failed, _, _, log = run_task(args.work, "prove", args.timeout)
        if verdict == "FAIL":
            places = ", ".join(f"{name} ({place})" for name, place in failed) or "no assertion named"
            print(f"tables_abandon prove: FAIL, counterexample to {places}, with {assumed}; see {log}")
            return False
        if verdict != "PASS":
            raise ProofError(f"prove ended {verdict}, see {log}")
        print(f"tables_abandon prove: PASS, the mutant changes no output of mre_tables from reset, with {assumed}")

        verdict, _, reached, unreached, log = run_task(args.work, "cover", args.timeout)
        if verdict not in ("PASS", "FAIL"):
            raise ProofError(f"cover ended {verdict}, see {log}")
        if verdict != "PASS" or unreached or len(reached) != 2:
            missing = ", ".join(place for _, place in unreached) or "not all reached"
            print(f"tables_abandon cover: FAIL, the surroundings are too narrow ({missing}); see {log}")
            return False
        print("tables_abandon cover: PASS, an answered access and an APB reset during a bus access are both reached")
        return True

    try:
        passed = proof()
    except ProofError as error:
        print(f"tables_abandon: FAIL, cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
