import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            check, name, value = fields
            try:
                slacks[(check, name)] = float(value)
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not slacks:
        sys.exit(f"{path}: no slack")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
parser.add_argument("--label", default="")
arguments = parser.parse_args()

reference = read_slacks(arguments.reference)
candidate = read_slacks(arguments.candidate)
failures = 0
print(f"{arguments.label:14s} {'check':6s} {'name':20s} {'reference':>10s} {'candidate':>10s} {'difference':>10s}")
for key in sorted(set(reference) | set(candidate)):
    check, name = key
    if key not in candidate or key not in reference:
        missing = arguments.candidate if key not in candidate else arguments.reference
        print(f"{arguments.label:14s} {check:6s} {name:20s} missing in {missing}: FAIL")
        failures += 1
        continue
    difference = candidate[key] - reference[key]
    verdict = "FAIL" if abs(difference) > arguments.tolerance + 1e-9 else "pass"
    failures += verdict == "FAIL"
    print(f"{arguments.label:14s} {check:6s} {name:20s} {reference[key]:10.4f} {candidate[key]:10.4f} {difference:10.4f} {verdict}")

print(f"compare_slacks: {arguments.label} {len(reference)} items, {failures} missing or beyond {arguments.tolerance} ns: "
      + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
