#!/usr/bin/env python3

import argparse
import csv
import heapq
import re
import sys

# UNITS
# Registers whose names the synthesis lifted to the top level are mapped by
# their RTL names.
UNITS = [
    ("lane", re.compile(r"^g_lane\[(\d)\]")),
    ("control", re.compile(r"^(u_ahb_regs|u_cdc|u_core_ctrl\.(counter_value|g_counter))|"
                           r"^(fabric_|command_|access_|status_|overflow_pulse|framing_error)")),
    ("core control", re.compile(r"^(u_core_ctrl|u_reset_sync|drift|table_|core_)")),
    ("accumulator", re.compile(r"^(u_timing_acc|slip_)")),
    ("reader", re.compile(r"^(u_reader|available|smp_push_|reader_busy)")),
    ("bin control", re.compile(r"^(u_bin_ctrl|bin_index)")),
]
LIKELY_CHANGES = ("control", "core control", "accumulator", "reader", "bin control")


def unit_of(name):
    name = name.replace("\\", "")
    for unit, pattern in UNITS:
        match = pattern.search(name)
        if match:
            return f"lane {match.group(1)}" if unit == "lane" else unit
    return "other"


class Sites:
    """Legal group sites: west edge, south edge, the rows' orientations and the span of the cell centres."""

    def __init__(self, path, reach, width, height):
        self.sites = []
        with open(path) as handle:
            for x, y, south, north in csv.reader(handle, delimiter="\t"):
                x, y = float(x), float(y)
                self.sites.append((x, y, south, north, x + reach[0], x + reach[1], y + height / 4, y + 3 * height / 4))
        self.width = width
        self.height = height
        self.taken = []

    @staticmethod
    def reach(site, point):
        """Manhattan distance from a point to the farthest cell centre of a group."""
        return max(abs(point[0] - site[4]), abs(point[0] - site[5])) + max(abs(point[1] - site[6]), abs(point[1] - site[7]))

    def free(self, site, clearance):
        return all(site[0] + self.width + clearance <= taken[0] or taken[0] + self.width + clearance <= site[0]
                   or site[1] + self.height <= taken[1] or taken[1] + self.height <= site[1] for taken in self.taken)


def cover(sites, registers, radius, clearance, unit, plan, limit=None):
    """Greedy cover: take the site that reaches the most open registers until none is open."""
    open_registers = {index for index, point in enumerate(registers)
                      if all(Sites.reach(group, point) > radius for group in plan)}
    if not open_registers:
        return 0

    # Registers by bucket, so that each site looks only at those it can reach.
    bucket = radius
    buckets = {}
    for index in open_registers:
        x, y = registers[index]
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    def reached(site):
        found = set()
        bx, by = int(site[4] // bucket), int(site[6] // bucket)
        span = int((site[5] - site[4]) // bucket) + 2
        for i in range(bx - 1, bx + span):
            for j in range(by - 1, by + 2):
                for index in buckets.get((i, j), ()):
                    if Sites.reach(site, registers[index]) <= radius:
                        found.add(index)
        return found

    reach_of = {}
    heap = []
    for number, site in enumerate(sites.sites):
        found = reached(site)
        if found:
            reach_of[number] = found
            heapq.heappush(heap, (-len(found), number))

    # Lazy greedy: a popped count is refreshed and pushed back if it fell.
    added = 0
    while open_registers and heap and (limit is None or added < limit):
        count, number = heapq.heappop(heap)
        site = sites.sites[number]
        current = reach_of[number] & open_registers
        if not current or not sites.free(site, clearance):
            continue
        if len(current) < -count:
            heapq.heappush(heap, (-len(current), number))
            continue
        sites.taken.append(site)
        plan.append(site + (unit,))
        open_registers -= current
        added += 1
    return len(open_registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="name, x and y in um of each register, tab-separated")
    parser.add_argument("sites", help="x, y and orientation of each legal group site")
    parser.add_argument("plan", help="where to write the chosen sites")
    parser.add_argument("--width", type=float, required=True, help="group width, um")
    parser.add_argument("--height", type=float, required=True, help="group height, um")
    parser.add_argument("--reach", type=float, nargs=2, required=True,
                        help="x offsets of the westmost and eastmost cell centre from the group's west edge, um")
    parser.add_argument("--clearance", type=float, default=1.08, help="logic kept between two groups in a row, um")
    parser.add_argument("--dense-radius", type=float, required=True)
    parser.add_argument("--lane-groups", type=int, required=True, help="groups placed for each lane's registers first")
    parser.add_argument("--radius", type=float, required=True)
    args = parser.parse_args()

    by_unit = {}
    with open(args.registers) as handle:
        for name, x, y in csv.reader(handle, delimiter="\t"):
            by_unit.setdefault(unit_of(name), []).append((float(x), float(y)))
    if not by_unit:
        sys.exit("spare_plan: no register was read")
    sites = Sites(args.sites, args.reach, args.width, args.height)
    if not sites.sites:
        sys.exit("spare_plan: no free site was read")

    # A register that no free site reaches at its unit's radius is left to
    # the plain one. Each lane first gets its own few groups, where they reach
    # the most of its registers.
    plan = []
    beyond = {}
    for unit in LIKELY_CHANGES:
        beyond[unit] = cover(sites, by_unit.get(unit, []), args.dense_radius, args.clearance, unit, plan)
    for unit in sorted(unit for unit in by_unit if unit.startswith("lane")):
        cover(sites, by_unit[unit], args.radius, args.clearance, unit, plan, args.lane_groups)
    everything = [point for points in by_unit.values() for point in points]
    if cover(sites, everything, args.radius, args.clearance, "any", plan):
        sys.exit(f"spare_plan: some registers lie beyond {args.radius} um of every free site")

    with open(args.plan, "w") as handle:
        for group in plan:
            handle.write(f"{group[0]:.3f}\t{group[1]:.3f}\t{group[2]}\t{group[3]}\t{group[-1]}\n")
    print(f"spare_plan: {len(plan)} groups for {len(everything)} registers")
    for unit in sorted(by_unit, key=lambda name: (name == "other", name)):
        note = f", {beyond[unit]} beyond its radius of every free site" if beyond.get(unit) else ""
        print(f"  {unit}: {len(by_unit[unit])} registers, {sum(group[-1] == unit for group in plan)} groups placed for it{note}")
    print(f"  any: {sum(group[-1] == 'any' for group in plan)} groups placed for registers still out of reach")


if __name__ == "__main__":
    main()
