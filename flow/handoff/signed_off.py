#!/usr/bin/env python3
"""Hold hand-off inputs to the files that the sign-off run recorded, by their SHA-256."""
import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        print("usage: signed_off.py REPORT KEY=PATH ...", file=sys.stderr)
        return 2
    report_path, pairs = sys.argv[1], sys.argv[2:]
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        recorded = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"hand-off: unreadable sign-off report {report_path}: {error}", file=sys.stderr)
        return 2
    wrong = 0
    for pair in pairs:
        key, _, path = pair.partition("=")
        if key not in recorded:
            print(f"hand-off: sign-off recorded no {key}")
            wrong += 1
            continue
        try:
            now = digest(path)
        except OSError as error:
            print(f"hand-off: {error}")
            wrong += 1
            continue
        if now != recorded[key]:
            print(f"hand-off: {path} is not the {key} that sign-off read")
            wrong += 1
    print(f"hand-off: sign-off run {report.get('name')} ({report.get('version')}), verdict {verdict}; "
          f"{len(pairs) - wrong} of {len(pairs)} inputs as it read them")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
