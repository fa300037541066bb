#!/usr/bin/env python3
"""Power breakdown of one level from a sign-off run's power and activity files."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Flops behind gates keep their clock pin's power on the clocks on which the gate is open.
# The gate opens on every load, and a load need not change the value, so the open share is
# taken as twice the share of clocks on which the value changes, and at least 5%.
OPEN_FACTOR = 2.0
OPEN_FLOOR = 0.05

# A gate's own clock pin and latch cost about as much as two flops on every clock.
GATE_COST_FLOPS = 2.0

# Groups of this many flops or more, on the core clock, with a load condition and a change
# share under this bound, are gated. Registers that load on nearly every clock stay free.
MIN_GROUP = 8
MAX_CHANGE = 0.25


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power report: no activity in {path}")
    return activity


def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power report: unexpected header in {path}: {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power report: unreadable line in {path}: {line.strip()}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    return rows


def module_of(instance, cell):
    if "." in instance:
        return instance.split(".")[0]
    if instance.startswith("clkbuf") or instance.startswith("clock_"):
        return "clock tree"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    return "gates and buffers named by no module"


def group_of(instance):
    name = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def register_kind(instance):
    match = re.search(r"\$_(\w+)_$", instance)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition-before", type=float, default=None,
                        help="a partition's sign-off power, which the top counts for each partition")
    parser.add_argument("--partition-after", type=float, default=None,
                        help="a partition's estimated power after gating")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"power report: {key} missing from {run / 'report.json'}")
    activity = read_activity(run / "activity" / "activity.tcl")
    instances = read_instances(run / "power" / "instances.tsv")
    core_toggles = activity.get("core_clk", (0.0, 0.0))[0]
    if core_toggles <= 0:
        sys.exit("power report: no activity on core_clk")
    core_hz = core_toggles / 2

    # Sum by module
    modules = collections.defaultdict(lambda: [0, 0.0])
    memories = []
    partitions = 0
    for instance, cell, internal, switching, leakage, total in instances:
        if cell == "lpm_partition":
            partitions += 1
            continue
        if cell.startswith("fakeram"):
            enable = activity.get(f"{instance}.ce_in")
            clock = activity.get(f"{instance}.clk")
            if enable is None or clock is None:
                sys.exit(f"power report: no activity on the pins of {instance}")
            memories.append((instance, cell, internal, total, enable[1], clock[0] / 2 / core_hz))
        entry = modules[module_of(instance, cell)]
        entry[0] += 1
        entry[1] += total

    # Sum the flops by register group
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "changes": 0.0, "kinds": set(), "clock": ""})
    for instance, cell, internal, switching, leakage, total in instances:
        if not cell.startswith(("DFF", "SDF")):
            continue
        clock = activity.get(f"{instance}.CLK")
        output = activity.get(f"{instance}.QN", activity.get(f"{instance}.Q"))
        if clock is None or output is None:
            sys.exit(f"power report: no activity on the pins of {instance}")
        clock_hz = clock[0] / 2
        domain = "core" if abs(clock_hz - core_hz) < 0.01 * core_hz else ("none" if clock_hz == 0 else "divided")
        key = (group_of(instance), domain)
        entry = groups[key]
        entry["flops"] += 1
        entry["power"] += total
        entry["changes"] += output[0] / clock_hz if clock_hz else 0.0
        entry["kinds"].add(register_kind(instance))

    # Select the groups to gate and estimate the saving
    flop_count = sum(entry["flops"] for entry in groups.values())
    flop_power = sum(entry["power"] for entry in groups.values())
    gated_flops = 0
    flop_saving = 0.0
    rows = []
    for (name, domain), entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        change = entry["changes"] / entry["flops"]
        held = any(kind.startswith(("DFFE", "SDFFE", "SDFFCE")) for kind in entry["kinds"])
        gate = domain == "core" and held and entry["flops"] >= MIN_GROUP and change < MAX_CHANGE
        open_share = min(1.0, max(OPEN_FLOOR, OPEN_FACTOR * change))
        saving = entry["power"] * (1 - open_share) if gate else 0.0
        if gate:
            gated_flops += entry["flops"]
            flop_saving += saving
        rows.append((name, domain, entry, change, held, gate, saving))

    # Gates cost about two flops' clock pins each, at one gate for about 24 flops
    flop_watts = flop_power / flop_count if flop_count else 0.0
    gates = gated_flops / 24
    gate_cost = gates * GATE_COST_FLOPS * flop_watts

    # Leaf clock buffers behind the gates are gated with them
    clock_mw = figures["clock_power_mw"]
    leaf_share = 0.5
    clock_saving = clock_mw * 1e-3 * leaf_share * (gated_flops / flop_count if flop_count else 0.0) * (1 - 0.1)

    # Memory clocks behind gates toggle only on clocks with ce high
    memory_saving = sum(internal * (1 - duty) for _, _, internal, _, duty, _ in memories)

    total_saving = flop_saving + clock_saving + memory_saving - gate_cost
    level_mw = figures["power_mw"]
    estimate_mw = level_mw - total_saving * 1e3
    partition_saving_mw = 0.0
    if partitions:
        if arguments.partition_before is None or arguments.partition_after is None:
            sys.exit("power report: a level with partitions needs --partition-before and --partition-after")
        partition_saving_mw = partitions * (arguments.partition_before - arguments.partition_after)
        estimate_mw -= partition_saving_mw

    # Write the report
    print(f"Power of {arguments.level} by group")
    print()
    print(f"Sign-off's figures of the run in {run} (test workload, {figures['workload_ns']:.1f} ns, TT):")
    print()
    print("========================  ==========")
    print("Group                     mW")
    print("========================  ==========")
    for label, key in (("clock tree", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
                       ("leakage (in the above)", "leakage_power_mw"), ("total", "power_mw")):
        print(f"{label:<24}  {figures[key]:10.3f}")
    print("========================  ==========")
    print()
    print("By module, from the instance names (flops, macros and named cells; synthesis names its gates by no module), without the fixed macro power:")
    print()
    print("====================================  =======  ==========")
    print("Module                                Cells    mW")
    print("====================================  =======  ==========")
    for module, (cells, total) in sorted(modules.items(), key=lambda item: -item[1][1]):
        if total <= 0:
            continue
        print(f"{module:<36}  {cells:7d}  {total * 1e3:10.3f}")
    print("====================================  =======  ==========")
    print()
    print("Memories (ce duty is the share of time that the macro's ce pin is high):")
    print()
    print("==========================================  ================  ==========  ==========  =======")
    print("Instance                                    Cell              Internal    Total mW    ce duty")
    print("==========================================  ================  ==========  ==========  =======")
    for instance, cell, internal, total, duty, _ in memories:
        print(f"{instance:<42}  {cell:<16}  {internal * 1e3:10.3f}  {total * 1e3:10.3f}  {duty:7.3f}")
    print("==========================================  ================  ==========  ==========  =======")
    print()
    print(f"Register groups, the first {arguments.groups} by power ({flop_count} flops, {flop_power * 1e3:.3f} mW in all):")
    print()
    print("==================================================  =======  =====  =======  ========  ====  ========")
    print("Group                                               Clock    Flops  mW       Changes   Gate  Saving")
    print("==================================================  =======  =====  =======  ========  ====  ========")
    for name, domain, entry, change, held, gate, saving in rows[: arguments.groups]:
        print(f"{name:<50}  {domain:<7}  {entry['flops']:5d}  {entry['power'] * 1e3:7.3f}  {change:8.4f}  "
              f"{'yes' if gate else 'no':<4}  {saving * 1e3:8.3f}")
    print("==================================================  =======  =====  =======  ========  ====  ========")
    print()
    print(f"estimate: gated flops {gated_flops} of {flop_count}; flop saving {flop_saving * 1e3:.3f} mW; "
          f"leaf clock saving {clock_saving * 1e3:.3f} mW; memory clock saving {memory_saving * 1e3:.3f} mW; "
          f"gate cost {gate_cost * 1e3:.3f} mW; partitions {partitions}, their saving {partition_saving_mw:.3f} mW; "
          f"level {level_mw:.3f} mW, estimate after gating {estimate_mw:.3f} mW")


if __name__ == "__main__":
    main()
