#!/usr/bin/env python3
"""Proves control mutants of peak_search and fit_solver equal to the originals at their ports, under the harnesses' assumptions."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# module header, miter top and yosys commands after prep for each block
BLOCKS = {
    "peak_search": ("module peak_search (", "peak_search_miter", ""),
    # both booth trees are cut, and the harness ties their outputs for equal operands
    "fit_solver": ("module fit_solver #(", "fit_solver_miter", "cutpoint w:gold.level6 w:gate.level6"),
}

# block, branch that holds the statement, the statement, and its mutated form
EDITS = {
    # the sign-off's control mutant 109: candidate flag set by a start or an abort
    "109": ("peak_search", "end else if (start || abort) begin", "cand_valid <= 1'b0;", "cand_valid <= 1'b1;"),
    # the same kind of edit in the start branch, seen at pk_rd_word
    "issue_count": ("peak_search", "end else if (start) begin", "issue_count <= '0;", "issue_count <= 10'd1;"),
    # the sign-off's control mutant 104: accumulator flag kept through an abort
    "104": ("fit_solver", "end else begin", "acc_valid <= m2_valid && !abort;", "acc_valid <= m2_valid;"),
    # a flag set by a start, seen at ok
    "ok_on_start": ("fit_solver", "if (start) begin", "ok <= 1'b0;", "ok <= 1'b1;"),
}
PROOFS = ["109", "104"]
SELFTESTS = ["issue_count", "ok_on_start"]

SBY = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top {block}_miter --ignore-timing {defines} {block}.sv {block}_mutant.sv {block}_miter.sv
prep -top {block}_miter
{cut}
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
    block, branch, statement, replacement = EDITS[name]
    rtl = os.path.join(ROOT, "rtl", block + ".sv")
    header = BLOCKS[block][0]
    lines = open(rtl).read().split("\n")
    found = []
    for first in (n for n, line in enumerate(lines) if line.strip() == branch):
        for n in range(first + 1, len(lines)):
            text = lines[n].strip()
            if text == statement:
                found.append(n)
            if text == statement or text.startswith("end"):
                break
    if len(found) != 1:
        sys.exit("PROOF FAIL: '%s' found %d times in a branch '%s' of %s" % (statement, len(found), branch, rtl))
    changed = found[0] + 1
    lines[found[0]] = lines[found[0]].replace(statement, replacement)
    text = "\n".join(lines)
    if text.count(header) != 1:
        sys.exit("PROOF FAIL: module header of %s not found" % block)
    with open(path, "w") as handle:
        handle.write(text.replace(header, header.replace(block, block + "_mutant"), 1))
    return changed


def run(work, block, job, mode, depth, timeout, defines=()):
    """Runs one sby job and returns its status word (PASS, FAIL, UNKNOWN, ERROR, TIMEOUT or NONE)."""
    config = os.path.join(work, job + ".sby")
    with open(config, "w") as handle:
        handle.write(SBY.format(mode=mode, depth=depth, timeout=timeout, block=block, cut=BLOCKS[block][2],
                                defines=" ".join("-D " + d for d in defines),
                                rtl=os.path.join(ROOT, "rtl", block + ".sv"),
                                mutant=os.path.join(work, block + "_mutant.sv"),
                                harness=os.path.join(HERE, block + "_miter.sv")))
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


def prove(work, mutant, timeout):
    block = EDITS[mutant][0]
    line = mutate(mutant, os.path.join(work, block + "_mutant.sv"))
    print("mutant %s: rtl/%s.sv line %d" % (mutant, block, line))
    proof = run(work, block, "prove_" + mutant, "prove", 3, timeout)
    cover = run(work, block, "cover_" + mutant, "cover", 20, timeout, ["COVER"])
    if proof == "PASS" and cover == "PASS":
        print("PROOF PASS: mutant %s of %s changes no output" % (mutant, block))
        return True
    print("PROOF FAIL: mutant %s, proof %s, cover %s, both should be PASS" % (mutant, proof, cover))
    return False


# A mutant seen at the ports must fail the proof, with a trace that reaches an output.
def selftest(work, mutant, timeout):
    block = EDITS[mutant][0]
    line = mutate(mutant, os.path.join(work, block + "_mutant.sv"))
    print("mutant %s: rtl/%s.sv line %d" % (mutant, block, line))
    proof = run(work, block, "prove_" + mutant, "prove", 4, timeout)
    ports = run(work, block, "ports_" + mutant, "bmc", 6, timeout, ["OUTPUTS_ONLY"])
    if proof == "FAIL" and ports == "FAIL":
        print("SELFTEST PASS: the proof fails on mutant %s of %s, which changes an output" % (mutant, block))
        return True
    print("SELFTEST FAIL: mutant %s, proof %s, outputs %s, both should be FAIL" % (mutant, proof, ports))
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", choices=sorted(EDITS), help="one mutant instead of every proof or self-test")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    check = selftest if args.selftest else prove
    mutants = [args.mutant] if args.mutant else SELFTESTS if args.selftest else PROOFS
    results = [check(work, mutant, args.timeout) for mutant in mutants]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
