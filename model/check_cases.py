#!/usr/bin/env python3
# ============================================================================
# check_cases.py
# Fails when the committed test cases are stale
# ============================================================================

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases


def compare(committed, fresh):
    names = sorted({path.name for path in committed.iterdir()} | {path.name for path in fresh.iterdir()})
    differences = []
    for name in names:
        old = committed / name
        new = fresh / name
        if not old.exists():
            differences.append(f"{name}: missing from {committed}")
        elif not new.exists():
            differences.append(f"{name}: not written by the generator")
        elif old.read_bytes() != new.read_bytes():
            differences.append(f"{name}: differs from a fresh generation")
    return differences


def main():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        gen_cases.generate(fresh)
        differences = compare(gen_cases.CASES, fresh)
    for line in differences:
        print(line)
    if differences:
        print("test cases are stale: run python3 model/gen_cases.py and commit tests/cases")
        return 1
    print(f"test cases match the generator ({len(gen_cases.CASE_BUILDERS)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
