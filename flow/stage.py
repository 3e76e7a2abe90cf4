#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

USAGE = "usage: stage.py NAME --in FILE... --out FILE... -- COMMAND..."


# A stage is redone when the digest of its command and input contents changes,
# never because of file dates, so a fresh checkout over a kept build folder
# reuses its results.
def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        hasher.update(b"\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stage: missing input {path}")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(USAGE)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    name, options = head[0], head[1:]
    inputs, outputs, current = [], [], None
    for item in options:
        if item in ("--in", "--out"):
            current = inputs if item == "--in" else outputs
        elif current is None:
            sys.exit(f"stage: unexpected argument {item}")
        else:
            current.append(item)
    if not command:
        sys.exit("stage: no command")

    stamp_dir = os.path.join("build", "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, name.replace("/", "_") + ".sha256")
    key = digest(command, inputs)

    if os.path.isfile(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {name}: running", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: command passed but did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
