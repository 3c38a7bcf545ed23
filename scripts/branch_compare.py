"""Compares two readings of scripts/branch_compare.tcl: for each gate's
branch, its offset from the plain registers' mean in the first reading
(the estimate) against the second (the routed one).
    branch_compare.py ESTIMATE ROUTED"""
import statistics
import sys


def read(path):
    rows = {}
    plain = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "plain":
                plain = float(fields[2])
            else:
                rows[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]))
    if plain is None or not rows:
        sys.exit(f"{path}: no plain line or no branch")
    return plain, rows


plain_a, a = read(sys.argv[1])
plain_b, b = read(sys.argv[2])
names = sorted(set(a) & set(b))
missing = sorted(set(a) ^ set(b))
if missing:
    sys.exit("branches in one reading only: " + ", ".join(missing))
errors = [a[n][3] - b[n][3] for n in names]
print(f"plain registers' mean: {plain_a:.3f} ns estimated, {plain_b:.3f} ns routed")
print(f"{len(names)} branches, offset from the plain mean, estimated minus routed: "
      f"mean {statistics.mean(errors):+.3f} ns, deviation {statistics.pstdev(errors):.3f} ns, "
      f"largest {max(errors, key=abs):+.3f} ns, {sum(abs(e) > 0.03 for e in errors)} beyond 0.03 ns")
print(f"routed offsets: {min(b[n][3] for n in names):+.3f} to {max(b[n][3] for n in names):+.3f} ns; "
      f"estimated: {min(a[n][3] for n in names):+.3f} to {max(a[n][3] for n in names):+.3f} ns")
