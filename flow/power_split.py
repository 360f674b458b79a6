"""Power of a level's cells by kind, from the sign-off command's power report and the cell census.

Usage: power_split.py LEVEL KINDS.tsv INSTANCES.tsv REPORT.json OUTPUT.txt
"""

import csv
import json
import sys

LABELS = {
    "logic": "logic from synthesis",
    "rebuilt": "logic rebuilt by repair",
    "flops": "flops",
    "clock_gates": "clock gates",
    "gate_copies": "clock gate copies",
    "clock_buffers": "clock buffers",
    "scan_buffers": "scan-enable buffers",
    "port_buffers": "port buffers",
    "setup_buffers": "setup repair buffers",
    "design_buffers": "slew, load and long-wire repeaters",
    "hold_buffers": "hold buffers",
    "taps": "taps and endcaps",
    "macros": "SRAM macros",
    "partitions": "bank partitions",
}


def main():
    level, kinds_path, instances_path, report_path, output_path = sys.argv[1:6]

    with open(kinds_path) as handle:
        # the database escapes brackets in names, the power report does not
        kind_of = {row["instance"].replace("\\", ""): row["kind"] for row in csv.DictReader(handle, delimiter="\t")}

    # The power report names every instance, fill and decap too, which the census leaves out.
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in LABELS}
    unmatched = []
    seen = set()
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            if name not in kind_of:
                if values[3] > 0:
                    unmatched.append(name)
                continue
            seen.add(name)
            kind = kind_of[name]
            if kind == "macros" and not row["cell"].startswith("fake"):
                kind = "partitions"
            entry = sums[kind]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value

    missing = sorted(set(kind_of) - seen)
    if unmatched or missing:
        print(f"power split of {level}: {len(unmatched)} powered instances without a kind "
              f"(such as {unmatched[:3]}), {len(missing)} census cells without power (such as {missing[:3]})")
        sys.exit(1)

    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    own = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))

    lines = [f"{level}: power on the sustained workload at TT by kind of cell, mW",
             f"  {'kind':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}"]
    cell_total = sum(entry[4] for kind, entry in sums.items() if kind not in ("macros", "partitions"))
    for kind, label in LABELS.items():
        count, internal, switching, leakage, total = sums[kind]
        share = f"{100 * total / cell_total:6.2f}%" if kind not in ("macros", "partitions") and cell_total else ""
        lines.append(f"  {label:36s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} {share:>7s}")
    lines.append(f"  {'standard cells, all':36s} {'':7s} {'':9s} {'':9s} {'':9s} {cell_total:9.3f}")
    # The report gives a partition no power of its own: the sign-off counts each with its own run.
    lines.append(f"  sign-off figures: clock {figures['clock_power_mw']:.2f}, sequential "
                 f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
                 f"together {own:.2f}; macros {figures['macro_power_mw']:.2f}; total {figures['power_mw']:.2f}")
    text = "\n".join(lines)
    with open(output_path, "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
