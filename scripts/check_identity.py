"""Compare a rebuilt layout with the identity committed for it: file digests, tool versions and
the thread count. Any difference stops a metal ECO that would be built on it."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--identity", required=True)
    parser.add_argument("--build", required=True, help="folder of the rebuilt layout")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--version", action="append", default=[], help="NAME=what the tool prints as its version")
    args = parser.parse_args()

    found = {}
    for entry in args.version:
        name, _, text = entry.partition("=")
        found[name] = text.strip()

    failures = []
    checked = 0
    for number, line in enumerate(open(args.identity), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if fields[0] == "threads" and len(fields) == 2:
            if fields[1] != args.threads:
                failures.append(f"built with {args.threads} threads, the released layout with {fields[1]}")
        elif fields[0] == "version" and len(fields) == 3:
            expected = f"{fields[1]} {fields[2]}"
            if fields[1] not in found:
                failures.append(f"no version given for {fields[1]}")
            elif found[fields[1]] != expected:
                failures.append(f"{found[fields[1]]}, the released layout was built with {expected}")
        elif fields[0] == "sha256" and len(fields) == 3:
            path = os.path.join(args.build, fields[2])
            if not os.path.exists(path):
                failures.append(f"{path} is missing")
            else:
                digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
                if digest != fields[1]:
                    failures.append(f"{path} differs from the released layout: sha256 {digest[:12]}, committed {fields[1][:12]}")
        else:
            failures.append(f"{args.identity}:{number}: unparsed line: {line}")
        checked += 1
    if checked == 0:
        failures.append(f"{args.identity} holds nothing to check")
    for failure in failures:
        print(f"identity check: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"identity check: the rebuilt layout equals the released one ({checked} items)")


if __name__ == "__main__":
    main()
