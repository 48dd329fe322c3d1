#!/usr/bin/env python3
"""Power by group of instances, from the instance table that sign-off's power check writes
(build/signoff/<design>/power/instances.tsv: instance, cell, internal, switching and leakage
power in watts). With two tables, the groups stand side by side with the change.

    python3 scripts/power_groups.py BEFORE.tsv [AFTER.tsv]

The switching power of a net is the driver's, so that of a clock cell is its clock wiring and
the clock pins it drives, and that of a register its output net. Registers and clock gates are
grouped by cell, whatever unit they belong to; the logic of a unit is its other cells (synthesis
names the cells of a branch outside its multipliers cell_N, so tap sums and rounding stand
together). Spare cells (spare_*), flops included, and their ties form a group of their own. The macros' rows are listed apart and left out of the standard-cell total. An
unreadable row stops the report."""
import csv
import re
import sys

# (group, test on instance name and cell), first match wins
GROUPS = [
    ("SRAM macros", lambda n, c: c.startswith("fakeram")),
    ("spare cells and their ties", lambda n, c: n.startswith("spare_")),
    ("clock roots, spines, taps, SRAM clock buffers", lambda n, c: re.match(r"(core|axi)_clk_", n)),
    ("clock tree buffers", lambda n, c: re.match(r"(clkbuf_|clock_leaf_|clock_split_|clkload)", n)),
    ("clock delay buffers", lambda n, c: re.match(r"(clock_delay_|clock_balance_)", n)),
    ("clock gates", lambda n, c: c.startswith("ICG")),
    ("registers", lambda n, c: c.startswith(("SDF", "DFF"))),
    ("hold buffers", lambda n, c: n.startswith("hold")),
    ("envelope logic", lambda n, c: n.startswith("u_forward.u_envelope.")),
    ("splitter logic", lambda n, c: n.startswith("u_forward.u_splitter.")),
    ("carrier multipliers", lambda n, c: n.startswith("u_forward.u_carrier.g_product")),
    ("carrier tap sums, rounding and output", lambda n, c: n.startswith("u_forward.u_carrier.")),
    ("peaking multipliers", lambda n, c: n.startswith("u_forward.u_peaking.g_product")),
    ("peaking tap sums, rounding and output", lambda n, c: n.startswith("u_forward.u_peaking.")),
    ("forward path, other logic", lambda n, c: n.startswith("u_forward.")),
    ("engine logic", lambda n, c: n.startswith("u_engine.")),
    ("AXI slave logic", lambda n, c: n.startswith("u_axi.")),
    ("register file logic", lambda n, c: n.startswith("u_registers.")),
    ("memory wrapper logic", lambda n, c: n.startswith("u_memories.")),
    ("resets", lambda n, c: n.startswith(("u_core_reset.", "u_axi_reset."))),
    ("physical cells", lambda n, c: c.startswith(("TAPCELL", "FILLER", "DECAP"))),
    ("top-level logic and repair buffers", lambda n, c: True),
]


def load(path):
    sums = {name: [0, 0.0, 0.0, 0.0] for name, _ in GROUPS}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: {path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"power_groups: {path}:{number}: {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(x) * 1e3 for x in row[2:])
            except ValueError:
                sys.exit(f"power_groups: {path}:{number}: unreadable power")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"power_groups: {path}:{number}: parts do not add up to the total")
            group = next(g for g, test in GROUPS if test(name, cell))
            entry = sums[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    if not sums["SRAM macros"][0]:
        sys.exit(f"power_groups: {path}: no SRAM macro rows")
    return sums


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    tables = [load(path) for path in sys.argv[1:]]
    print("Power in mW: cells, internal, switching, leakage, total" + (", then the second table and the change" if len(tables) == 2 else ""))
    totals = [[0, 0.0, 0.0, 0.0] for _ in tables]
    for name, _ in GROUPS:
        if all(not table[name][0] for table in tables):
            continue
        line = f"{name:48s}"
        for index, table in enumerate(tables):
            count, internal, switching, leakage = table[name]
            line += f" {count:7d} {internal:7.3f} {switching:7.3f} {leakage:6.3f} {internal + switching + leakage:7.3f}"
            if name != "SRAM macros":
                for k, value in enumerate((count, internal, switching, leakage)):
                    totals[index][k] += value
        if len(tables) == 2:
            line += f" {sum(tables[1][name][1:]) - sum(tables[0][name][1:]):+8.3f}"
        print(line)
    line = f"{'standard cells':48s}"
    for count, internal, switching, leakage in totals:
        line += f" {count:7d} {internal:7.3f} {switching:7.3f} {leakage:6.3f} {internal + switching + leakage:7.3f}"
    if len(tables) == 2:
        line += f" {sum(totals[1][1:]) - sum(totals[0][1:]):+8.3f}"
    print(line)


if __name__ == "__main__":
    main()
