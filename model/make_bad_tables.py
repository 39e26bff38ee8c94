import json
import os
import random
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import code_search
import ldpc_code as code

# These tables are deliberately bad. Each breaks exactly one property of the committed table,
# and model/check_code.py --self-test requires each to fail its own check:
# bad_code_table.json has one shift changed to make a four-cycle, bad_offsets_table.json has
# offsets that violate the R7 condition, and bad_rank_table.json has a singular parity part.
REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
SEED = 7


def write(path, table, reason):
    lines = ['{"generated_by": "model/make_bad_tables.py; deliberately bad table: %s",' % reason,
             ' "offsets_even": %s,' % json.dumps(table["offsets_even"]),
             ' "offsets_odd": %s,' % json.dumps(table["offsets_odd"]),
             ' "shifts": [']
    for c, column in enumerate(table["shifts"]):
        lines.append("  %s%s" % (json.dumps(column), "," if c < len(table["shifts"]) - 1 else ""))
    lines.append(" ]}")
    path.write_text("\n".join(lines) + "\n")
    print("wrote %s (%s)" % (path.relative_to(REPOSITORY), reason))


def plant_four_cycle(table):
    """Copy column 1's shift difference for rows (r1, r2) into the first later column that shares them."""
    even = table["offsets_even"]
    odd = table["offsets_odd"]
    rows = code.all_column_rows(even, odd)
    shifts = [list(column) for column in table["shifts"]]
    first = 1
    r1, r2 = rows[first][0], rows[first][1]
    difference = (shifts[first][0] - shifts[first][1]) % code.CIRCULANT
    for c in range(first + 1, code.BLOCK_COLUMNS):
        if r1 in rows[c] and r2 in rows[c]:
            k1 = rows[c].index(r1)
            k2 = rows[c].index(r2)
            shifts[c][k1] = (shifts[c][k2] + difference) % code.CIRCULANT
            reason = "shift of column %d, slot %d set to %d, a four-cycle with column %d" % (
                c, k1, shifts[c][k1], first)
            return dict(table, shifts=shifts), reason
    raise RuntimeError("no column shares two rows with column 1")


def offsets_search(generator, want_r7, want_regular):
    while True:
        values = generator.sample(range(code.BLOCK_ROWS), 2 * code.WEIGHT)
        even = sorted(values[:code.WEIGHT])
        odd = sorted(values[code.WEIGHT:])
        r7 = not code.offset_violations(even, odd)
        regular = bool(code.base_parity_determinant(even, odd))
        if r7 == want_r7 and regular == want_regular:
            return even, odd


def table_for_offsets(even, odd, generator):
    while True:
        shifts = code_search.search_shifts(even, odd, generator)
        if shifts is not None:
            return {"offsets_even": even, "offsets_odd": odd, "shifts": shifts}


def main():
    generator = random.Random(SEED)
    good = code.load_table(REPOSITORY / "model" / "code_table.json")
    CASES.mkdir(parents=True, exist_ok=True)

    table, reason = plant_four_cycle(good)
    write(CASES / "bad_code_table.json", table, reason)

    even, odd = offsets_search(generator, want_r7=False, want_regular=True)
    table = table_for_offsets(even, odd, generator)
    write(CASES / "bad_offsets_table.json", table,
          "offsets A=%s B=%s violate the R7 condition" % (even, odd))

    even, odd = offsets_search(generator, want_r7=True, want_regular=False)
    table = table_for_offsets(even, odd, generator)
    write(CASES / "bad_rank_table.json", table,
          "offsets A=%s B=%s give a singular parity part" % (even, odd))


if __name__ == "__main__":
    main()
