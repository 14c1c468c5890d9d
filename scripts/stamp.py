#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs has changed.

A stage whose digest matches its stamp is skipped, and the stamp keeps its
time, so a file that is touched or copied without change starts nothing.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stamp.py: the command follows --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--name", default=None)
    options = parser.parse_args(sys.argv[1:split])
    name = options.name or os.path.basename(options.stamp)

    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: missing inputs: {' '.join(missing)}")
    inputs = {path: file_digest(path) for path in sorted(set(options.inputs))}
    record = {"command": command, "settings": options.settings, "inputs": inputs}
    digest = hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()

    previous = {}
    if os.path.isfile(options.stamp):
        with open(options.stamp) as stream:
            previous = json.load(stream)
    outputs_present = all(os.path.exists(path) for path in options.outputs)
    if previous.get("digest") == digest and outputs_present:
        print(f"{name}: up to date")
        return 0

    changed = [path for path, value in inputs.items() if previous.get("inputs", {}).get(path) != value]
    if not previous:
        reason = "first run"
    elif changed:
        reason = "changed: " + " ".join(changed)
    elif not outputs_present:
        reason = "outputs missing"
    else:
        reason = "command or settings changed"
    print(f"{name}: running ({reason})", flush=True)

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(options.stamp)), exist_ok=True)
    record["digest"] = digest
    with open(options.stamp, "w") as stream:
        json.dump(record, stream, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
