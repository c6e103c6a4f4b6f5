"""Check that a sign-off report was made on the hand-off's databases.

Usage: handoff_source.py REPORT_JSON FILE...  (FILE relative to the repository root)
"""

import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    report_path, files = sys.argv[1], sys.argv[2:]
    with open(report_path) as stream:
        report = json.load(stream)
    faults = 0
    for path in files:
        recorded = report["inputs"].get(path)
        if recorded is None:
            print(f"handoff_source: {report_path} does not name {path}")
            faults += 1
        elif recorded != digest(path):
            print(f"handoff_source: {path} has changed since {report_path} was written")
            faults += 1
    not_run = ", ".join(report.get("not_run", [])) or "none"
    print(f"handoff_source: {report['name']} sign-off {report['verdict']}, not run: {not_run}, "
          f"{len(files) - faults} of {len(files)} files as signed off")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
