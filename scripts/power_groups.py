import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Power of the sign-off's workload by group, memory and register unit, from the instance table
# and the activity that the sign-off's power check wrote into its report folder.
# Usage: python3 scripts/power_groups.py build/signoff/baskunchak_fec

MEMORY_CLOCK_ENERGY_PJ = 1.345          # per clock edge, from the memories' timing views


def fail(text):
    print(f"power_groups: FAIL {text}")
    sys.exit(1)


folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/signoff/baskunchak_fec")
report_file = folder / "report.json"
table_file = folder / "power" / "instances.tsv"
activity_file = folder / "activity" / "activity.tcl"
for path in (report_file, table_file, activity_file):
    if not path.is_file():
        fail(f"missing {path}")

# ACTIVITY
# Toggles per second and share of time high, for every pin of the final netlist
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in activity_file.read_text().splitlines():
    match = pattern.match(line)
    if not match:
        if line.startswith("set "):
            fail(f"unparsed activity line: {line[:80]}")
        continue
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
core = activity.get("clk_core")
if core is None:
    fail("no activity for clk_core")
core_rate = core[0]

# INSTANCES
lines = table_file.read_text().splitlines()
if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
    fail("instance table has no header")


def unit_of(instance):
    parts = re.split(r"\.(?![^\[]*\])", instance)
    return ".".join(parts[:2]) if len(parts) > 2 else (parts[0] if len(parts) > 1 else "(top)")


groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
memories = {}
units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed instance line: {line[:80]}")
    instance, cell = fields[0], fields[1]
    internal, switching, leakage = (float(value) for value in fields[2:5])
    base = cell.split("_ASAP7")[0]
    if base.startswith(("DECAP", "FILLER", "TAPCELL")):
        group = "fill, decap and tap cells"
    elif cell.startswith("fakeram"):
        group = "memories (timing views)"
        memories[instance] = (cell, internal, switching, leakage)
    elif base.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        group = "registers"
        clock = activity.get(instance + ".CLK", (0.0, 0.0))[0]
        output = activity.get(instance + ".QN", activity.get(instance + ".Q", (0.0, 0.0)))[0]
        unit = units[unit_of(instance)]
        unit[0] += 1
        unit[1] += clock > 0.99 * core_rate
        unit[2] += internal + switching + leakage
        unit[3] += output / core_rate * 2
        unit[4] += clock / core_rate
    elif base.startswith("ICG"):
        group = "clock gates"
    elif base.startswith(("BUF", "INV")) and ("clkbuf" in instance or instance.endswith("clock_buffer")):
        group = "clock buffers"
    else:
        group = "logic and its buffers"
    entry = groups[group]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage

report = json.loads(report_file.read_text())
figures = report.get("figures", {})
for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "internal_power_mw", "switching_power_mw",
             "leakage_power_mw", "workload_ns"):
    if name not in figures:
        fail(f"report has no figure {name}")

print("SIGN-OFF FIGURES")
for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
    print(f"  {name:24s} {figures[name]:9.3f}")
print(f"  {'workload_ns':24s} {figures['workload_ns']:9.0f}")

print("\nINSTANCE TABLE BY GROUP (mW)")
print(f"  {'group':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
totals = [0, 0.0, 0.0, 0.0]
for group, (count, internal, switching, leakage) in sorted(groups.items()):
    print(f"  {group:30s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.3f} {(internal + switching + leakage) * 1e3:9.3f}")
    totals = [totals[0] + count, totals[1] + internal, totals[2] + switching, totals[3] + leakage]
print(f"  {'sum':30s} {totals[0]:7d} {totals[1] * 1e3:9.3f} {totals[2] * 1e3:9.3f} {totals[3] * 1e3:9.3f} {sum(totals[1:]) * 1e3:9.3f}")

# MEMORIES
# Clock power if the clock pin saw edges only in enabled cycles: the clock pin's energy scaled
# by the enabled share, the rest of the view's power unchanged.
print("\nMEMORIES (mW, timing views only; the specification's stated power comes on top)")
print(f"  {'instance':45s} {'enabled':>8s} {'clock':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'gated':>7s}")
for instance, (cell, internal, switching, leakage) in sorted(memories.items()):
    enable = activity.get(instance + ".ce_in")
    clock = activity.get(instance + ".clk")
    if enable is None or clock is None:
        fail(f"no activity on the enable or clock pin of {instance}")
    clock_share = clock[0] / core_rate
    clock_mw = MEMORY_CLOCK_ENERGY_PJ * 1e-12 * clock[0] * 1e3
    gated_mw = (internal * 1e3 - clock_mw) + clock_mw * enable[1] / max(clock_share, 1e-9) + (switching + leakage) * 1e3
    print(f"  {instance:45s} {enable[1] * 100:7.2f}% {clock_share * 100:6.1f}% {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} {gated_mw:7.3f}")

# REGISTERS
print("\nREGISTERS BY UNIT")
print(f"  {'unit':36s} {'flops':>6s} {'ungated':>8s} {'clock rate':>10s} {'mW':>7s} {'changes/cycle':>14s}")
for unit, (count, ungated, power, changes, clock) in sorted(units.items(), key=lambda item: -item[1][2]):
    print(f"  {unit:36s} {count:6d} {ungated:8d} {clock / count * 100:9.1f}% {power * 1e3:7.3f} {changes / count:14.4f}")
