#!/usr/bin/env python3
"""Power by clock tree level and by module, from sign-off's power/instances.tsv and the final netlist."""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?df|dll)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"POWER LEVELS FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def clock_role(name, master):
    if name.startswith("u_clock_ctrl_"):
        return "clock controllers"
    if re.match(r"clk_(core|smp|scan)_(port|flops_\d+)$", name):
        return "clock port buffers"
    if re.match(r"clk_(core|smp)_(feed|branch|remote)_", name):
        return "trunk feeds and branches"
    if master == "sg13g2_slgcp_1":
        return "clock gates and gate copies"
    if re.search(r"_group_\d+$", name):
        return "group buffers"
    if re.search(r"_delay_\d+$", name):
        return "balance buffers"
    if re.match(r"clk_(core|smp)_tap_(\d+|remote)_\d+$", name):
        return "taps"
    if re.search(r"_leaf_\d+$", name):
        return "leaf drivers, ungated"
    if re.search(r"_leaf$", name):
        return "leaf drivers behind a gate copy"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--out", required=True, help="report file (reStructuredText tables)")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name

    # A register is gated when a clock gate lies between it and its tap
    def gated(name):
        net = cells[name][1].get("CLK")
        for _ in range(6):
            driver = drivers.get(net)
            if driver is None:
                return False
            master = cells[driver][0]
            if master == "sg13g2_slgcp_1":
                return True
            if re.match(r"clk_(core|smp)_tap_(\d+|remote)_\d+$", driver):
                return False
            net = cells[driver][1].get("A")
        return False

    rows = open(args.instances).read().splitlines()
    if not rows or rows[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances} has no header of sign-off's power table")
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    modules = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    total = 0.0
    missing = 0
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{args.instances} line {number}: {line}")
        name, master = fields[0], fields[1]
        internal, switching, _, power = (float(value) * 1e3 for value in fields[2:])
        total += power
        role = clock_role(name, master)
        if role is None and FLOP.match(master):
            if name not in cells:
                missing += 1
                continue
            is_gated = gated(name)
            role = "registers behind a gate" if is_gated else "registers, ungated"
            module = name.split(".")[0] if "." in name else "glacier_demod"
            module = re.sub(r"\[\d+\]$", "[*]", module)
            entry = modules[module]
            entry[0] += 1
            entry[1] += is_gated
            entry[2 + (0 if is_gated else 1)] += power
        elif role is None:
            role = "SRAMs" if master.startswith("RM_") else "other logic"
        entry = levels[role]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += power
    if missing:
        fail(f"{missing} registers of the power table are not in {args.netlist}")

    order = ["clock controllers", "clock port buffers", "trunk feeds and branches", "taps", "balance buffers",
             "group buffers", "clock gates and gate copies", "leaf drivers, ungated", "leaf drivers behind a gate copy",
             "registers, ungated", "registers behind a gate", "SRAMs", "other logic"]
    with open(args.out, "w") as out:
        out.write(f"Written by scripts/power_levels.py from {args.instances} and {args.netlist}\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Level\n     - Cells\n     - Internal (mW)\n     - Switching (mW)\n     - Total (mW)\n")
        for role in order:
            count, internal, switching, power = levels.get(role, [0, 0.0, 0.0, 0.0])
            out.write(f"   * - {role}\n     - {count:,}\n     - {internal:.2f}\n     - {switching:.2f}\n     - {power:.2f}\n")
        out.write(f"   * - all\n     - {sum(v[0] for v in levels.values()):,}\n     - \n     - \n     - {total:.2f}\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Module\n     - Registers\n     - Behind a gate\n     - Gated power (mW)\n     - Ungated power (mW)\n")
        for module in sorted(modules, key=lambda key: -modules[key][0]):
            count, count_gated, gated_power, ungated_power = modules[module]
            out.write(f"   * - {module}\n     - {count:,}\n     - {count_gated:,}\n     - {gated_power:.2f}\n     - {ungated_power:.2f}\n")
    print(f"power levels: {total:.2f} mW in {len(rows) - 1} instances, report {args.out}")


if __name__ == "__main__":
    main()
