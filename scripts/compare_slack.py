import sys

# Setup and hold slack of the base's routed block against the changed block, endpoint by endpoint,
# from two endpoint_slack.txt files. The pins on paths through the patch's nets (patch_paths.txt of
# the changed block) are listed apart. The check fails if, outside them, the worst setup or hold
# slack moves by more than the tolerance (ps), or the hold slack of any endpoint there does, since a
# metal-only change cannot mend hold. Other endpoints whose setup slack moved are listed.
# Usage: python3 scripts/compare_slack.py BASE CHANGED TOLERANCE_PS [PATCH_PATHS]


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"compare_slack: FAIL {path}:{number}: unreadable line {line!r}")
        name, setup, hold = fields
        try:
            slacks[name] = tuple(float("inf") if value == "INF" else float(value) for value in (setup, hold))
        except ValueError:
            sys.exit(f"compare_slack: FAIL {path}:{number}: unreadable slack {line!r}")
    if not slacks:
        sys.exit(f"compare_slack: FAIL {path} has no endpoints")
    return slacks


base_path, changed_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
patch = set()
if len(sys.argv) > 4:
    patch = {line.strip() for line in open(sys.argv[4]) if line.strip()}
    if not patch:
        sys.exit(f"compare_slack: FAIL {sys.argv[4]} names no pin")
base, changed = read(base_path), read(changed_path)
if set(base) != set(changed):
    sys.exit(f"compare_slack: FAIL endpoints differ: {sorted(set(base) ^ set(changed))[:10]}")
moved, expected, setup_moved = [], [], []
for name in sorted(base):
    deltas = [b - a if a != b else 0.0 for a, b in zip(base[name], changed[name])]
    line = f"{name} setup {base[name][0]:.2f} -> {changed[name][0]:.2f}, hold {base[name][1]:.2f} -> {changed[name][1]:.2f}"
    if name in patch:
        if any(abs(delta) > tolerance for delta in deltas):
            expected.append(line)
    elif abs(deltas[1]) > tolerance:
        moved.append(line)
    elif abs(deltas[0]) > tolerance:
        setup_moved.append(line)
for label, slacks in (("base", base), ("changed", changed)):
    print(f"{label}: {len(slacks)} endpoints, worst setup {min(s for s, h in slacks.values()):.2f} ps, "
          f"worst hold {min(h for s, h in slacks.values()):.2f} ps")
print(f"pins on the patch's paths: {len(patch)}, moved by more than {tolerance} ps: {len(expected)}")
for line in expected:
    print("  " + line)
print(f"other endpoints whose setup slack alone moved by more than {tolerance} ps: {len(setup_moved)}")
for line in setup_moved[:50]:
    print("  " + line)
print(f"other endpoints whose hold slack moved by more than {tolerance} ps: {len(moved)}")
for line in moved[:50]:
    print("  " + line)
others = [name for name in base if name not in patch]
worst = [abs(min(changed[name][index] for name in others) - min(base[name][index] for name in others))
         for index in (0, 1)]
print(f"outside the patch's paths the worst setup moved by {worst[0]:.2f} ps, the worst hold by {worst[1]:.2f} ps")
if patch:
    print(f"on the patch's paths the worst setup is {min(changed[name][0] for name in patch if name in changed):.2f} ps, "
          f"the worst hold {min(changed[name][1] for name in patch if name in changed):.2f} ps")
if moved or max(worst) > tolerance:
    print("compare_slack: FAIL")
    sys.exit(1)
print("compare_slack: pass")
