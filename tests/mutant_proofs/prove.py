#!/usr/bin/env python3
"""Proves a mutant of peak_search equal to the original at its ports, under the harness's assumptions."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl", "peak_search.sv")
HARNESS = os.path.join(HERE, "peak_search_miter.sv")

# branch that holds the statement, the statement, and its mutated form
EDITS = {
    # the sign-off's control mutant 109: candidate flag set by a start or an abort
    "109": ("end else if (start || abort) begin", "cand_valid <= 1'b0;", "cand_valid <= 1'b1;"),
    # the same kind of edit in the start branch, seen at pk_rd_word
    "issue_count": ("end else if (start) begin", "issue_count <= '0;", "issue_count <= 10'd1;"),
}

SBY = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top peak_search_miter --ignore-timing {defines} peak_search.sv peak_search_mutant.sv peak_search_miter.sv
prep -top peak_search_miter
memory_map
opt_clean
async2sync
setundef -zero -init

[files]
{rtl}
{mutant}
{harness}
"""


def mutate(name, path):
    branch, statement, replacement = EDITS[name]
    lines = open(RTL).read().split("\n")
    found = []
    for first in (n for n, line in enumerate(lines) if line.strip() == branch):
        for n in range(first + 1, len(lines)):
            text = lines[n].strip()
            if text == statement:
                found.append(n)
            if text == statement or text.startswith("end"):
                break
    if len(found) != 1:
        sys.exit("PROOF FAIL: '%s' found %d times in a branch '%s' of %s" % (statement, len(found), branch, RTL))
    changed = found[0] + 1
    lines[found[0]] = lines[found[0]].replace(statement, replacement)
    text = "\n".join(lines)
    if text.count("module peak_search (") != 1:
        sys.exit("PROOF FAIL: module header of peak_search not found")
    with open(path, "w") as handle:
        handle.write(text.replace("module peak_search (", "module peak_search_mutant (", 1))
    return changed


def run(work, job, mode, depth, timeout, defines=()):
    """Runs one sby job and returns its status word (PASS, FAIL, UNKNOWN, ERROR, TIMEOUT or NONE)."""
    config = os.path.join(work, job + ".sby")
    with open(config, "w") as handle:
        handle.write(SBY.format(mode=mode, depth=depth, timeout=timeout,
                                defines=" ".join("-D " + d for d in defines), rtl=RTL,
                                mutant=os.path.join(work, "peak_search_mutant.sv"), harness=HARNESS))
    log = os.path.join(work, job + ".log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sby", "-f", "-d", os.path.join(work, job), config], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout + 120, cwd=work)
    except FileNotFoundError:
        print("%s: sby is not on PATH" % job)
        return "NONE"
    except subprocess.TimeoutExpired:
        print("%s: no answer within %d s" % (job, timeout + 120))
        return "TIMEOUT"
    status_file = os.path.join(work, job, "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else "NONE"
    print("%s: %s (sby exit %d), log %s" % (job, status, result.returncode, log))
    if status == "PASS" and result.returncode != 0:
        return "ERROR"
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", default="109", choices=sorted(EDITS))
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    mutant = "issue_count" if args.selftest else args.mutant
    line = mutate(mutant, os.path.join(work, "peak_search_mutant.sv"))
    print("mutant %s: rtl/peak_search.sv line %d" % (mutant, line))

    # A mutant seen at the ports must fail the proof, with a trace that reaches an output.
    if args.selftest:
        proof = run(work, "prove", "prove", 4, args.timeout)
        ports = run(work, "ports", "bmc", 6, args.timeout, ["OUTPUTS_ONLY"])
        if proof == "FAIL" and ports == "FAIL":
            print("SELFTEST PASS: the proof fails on mutant %s, which changes pk_rd_word" % mutant)
            return 0
        print("SELFTEST FAIL: proof %s, outputs %s, both should be FAIL" % (proof, ports))
        return 1

    proof = run(work, "prove", "prove", 3, args.timeout)
    cover = run(work, "cover", "cover", 20, args.timeout, ["COVER"])
    if proof == "PASS" and cover == "PASS":
        print("PROOF PASS: mutant %s of peak_search changes no output" % mutant)
        return 0
    print("PROOF FAIL: proof %s, cover %s, both should be PASS" % (proof, cover))
    return 1


if __name__ == "__main__":
    sys.exit(main())
