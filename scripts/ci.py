#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="Run make targets in order and count the results.")
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--log-dir", default="build/ci")
    args = parser.parse_args()

    subprocess.run(["mkdir", "-p", args.log_dir], check=True)
    results = []
    for target in args.targets:
        start = time.time()
        log_path = f"{args.log_dir}/{target}.log"
        with open(log_path, "w") as log:
            status = subprocess.run(["make", target], stdout=log, stderr=subprocess.STDOUT).returncode
        minutes = (time.time() - start) / 60
        verdict = "PASS" if status == 0 else "FAIL"
        results.append((target, verdict))
        print(f"{verdict}  {target:24s} {minutes:5.1f} min  ({log_path})", flush=True)
        if status != 0:
            with open(log_path) as log:
                tail = log.readlines()[-25:]
            sys.stdout.write("".join("    " + line for line in tail))

    passed = sum(1 for _, verdict in results if verdict == "PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
