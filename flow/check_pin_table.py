"""Compares the data lines of a built pin table with the committed pin input.

The pin input is a copy of the data lines of release 1.2's pin table (make pin-input). A built table
passes only if its data lines, the outline and every pin's direction, layer, edge, place and size,
equal the input's. With --selftest, one pin of the input is moved by one track in a copy, and the
comparison of that copy with the input must fail on exactly that pin.
"""

import argparse
import sys
import tempfile


def data_lines(path):
    """The table's lines without comments and blank lines, keyed by pin name ('outline' for the outline)."""
    entries = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "outline":
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: unparsed outline line: {line.rstrip()}")
            elif len(words) != 8:
                raise ValueError(f"{path}:{number}: unparsed pin line: {line.rstrip()}")
            if words[0] in entries:
                raise ValueError(f"{path}:{number}: {words[0]} is listed twice")
            entries[words[0]] = " ".join(words)
    if "outline" not in entries or len(entries) < 2:
        raise ValueError(f"{path}: no outline or no pin")
    return entries


def compare(input_path, built_path):
    """The names whose lines differ, with a line of text for each."""
    expected = data_lines(input_path)
    built = data_lines(built_path)
    misses = []
    for name in sorted(set(expected) | set(built)):
        if name not in built:
            misses.append((name, f"{name}: in the input, not in the built table"))
        elif name not in expected:
            misses.append((name, f"{name}: in the built table, not in the input"))
        elif expected[name] != built[name]:
            misses.append((name, f"{name}: input '{expected[name]}', built '{built[name]}'"))
    return misses, len(expected) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="committed pin input")
    parser.add_argument("--built", help="pin table written by the hand-off stage")
    parser.add_argument("--selftest", action="store_true", help="move one pin in a copy and expect a miss")
    args = parser.parse_args()

    if args.selftest:
        with open(args.input) as table:
            lines = table.readlines()
        for index, line in enumerate(lines):
            words = line.split()
            if len(words) == 8 and not words[0].startswith("#"):
                moved = words[0]
                words[4] = f"{float(words[4]) + 0.48:.3f}"
                lines[index] = " ".join(words) + "\n"
                break
        else:
            print(f"pin table selftest FAIL: no pin line in {args.input}")
            return 1
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as copy:
            copy.writelines(lines)
        misses, _ = compare(args.input, copy.name)
        names = [name for name, _ in misses]
        if names != [moved]:
            print(f"pin table selftest FAIL: moving {moved} by one track gave misses {names}")
            return 1
        print(f"pin table selftest PASS: the move of {moved} by one track was caught ({misses[0][1]})")
        return 0

    if not args.built:
        parser.error("--built is needed unless --selftest is given")
    misses, pins = compare(args.input, args.built)
    for _, text in misses:
        print(f"PIN MISS {text}")
    if misses:
        print(f"pin table FAIL: {len(misses)} of {pins} lines of {args.input} differ in {args.built}")
        return 1
    print(f"pin table PASS: {args.built} equals {args.input} in the outline and all {pins} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
