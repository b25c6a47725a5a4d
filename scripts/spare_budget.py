"""Spare cell budgets."""

import argparse
import csv
import sys

# Spare that a change puts on its path, and the rows of the endpoint table that it joins.
# A new CTRL or STATUS bit joins the read mux on the branch of the bit's ERRCNT and FRAMECNT
# reads (the read branch table), the others join ahead of their registers.
CHANGES = {
    "1": ("OR2x2_ASAP7_75t_L", "branch 4"),
    "2": ("OR2x2_ASAP7_75t_L", "branch 1"),
    "3": ("AND2x2_ASAP7_75t_L", "endpoints 3"),
    "4": ("AND2x2_ASAP7_75t_L", "endpoints 4"),
}


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def reach_curves(rows):
    curves = {}
    for row in rows:
        points = []
        for key, value in row.items():
            if key.startswith("detour_"):
                points.append((float(key[len("detour_"):-len("um")]), float(value)))
        curves[row["master"]] = sorted(points)
    return curves


def cost(curve, detour):
    """Added delay at a detour, by straight lines between the measured detours, or None beyond them."""
    if detour > curve[-1][0]:
        return None
    for (x0, y0), (x1, y1) in zip(curve, curve[1:]):
        if detour <= x1:
            return y0 + (y1 - y0) * (detour - x0) / (x1 - x0)
    return curve[-1][1]


def longest_detour(curve, budget):
    """Longest detour whose added delay stays within the budget."""
    if budget < curve[0][1]:
        return None
    for (x0, y0), (x1, y1) in zip(curve, curve[1:]):
        if budget <= y1:
            return x0 + (x1 - x0) * (budget - y0) / (y1 - y0)
    return float("inf")


def join_points(change_rows, source):
    kind, key = source.split()
    if kind == "endpoints":
        return [(row["register"], float(row["slack_ps"]), row["group"], float(row["detour_um"]))
                for row in change_rows["endpoints"] if row["change"] == key]
    # On a read branch the term may join any net from the first gate of the register's read
    # (the gate of stage 1, where the select has joined) to the register, and the choice is
    # made later, so every such net is a candidate
    rows = [row for row in change_rows["branches"] if row["bit"] == key and int(row["stage"]) >= 2]
    return [(row["pin"], float(row["slack_ps"]), row["group"], float(row["detour_um"])) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reach", required=True, help="spare_reach.tsv")
    parser.add_argument("--endpoints", required=True, help="spare_endpoints.tsv of the part with spares")
    parser.add_argument("--branches", required=True, help="spare_read_branches.tsv of the same part")
    parser.add_argument("--margin", type=float, default=10.0, help="slack kept back for the change's routes, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    curves = reach_curves(read_table(args.reach))
    tables = {"endpoints": read_table(args.endpoints), "branches": read_table(args.branches)}
    failed = False
    with open(args.output, "w") as output:
        output.write("change\tspare\tjoins\tslack_ps\tgroup\tdetour_um\tadded_ps\tleft_ps\n")
        for change, (master, source) in CHANGES.items():
            if master not in curves:
                print(f"spare budget: the reach table has no {master}")
                return 1
            points = join_points(tables, source)
            if not points:
                print(f"spare budget: change {change} has no rows ({source})")
                return 1
            # A change joins every register of its list, but only the best net of a branch
            branch = source.startswith("branch")
            least = (max if branch else min)(slack for _, slack, _, _ in points)
            detour = longest_detour(curves[master], least - args.margin)
            if detour is None:
                reach = "none"
            elif detour == float("inf"):
                reach = f"over {curves[master][-1][0]:.0f} um"
            else:
                reach = f"{detour:.1f} um"
            line = (f"spare budget: change {change}, {master}, {len(points)} join points, {'most' if branch else 'least'} slack {least:.1f} ps,"
                    f" longest detour there {reach}")

            # A block without spares gives the slacks alone
            if all(group == "-" for _, _, group, _ in points):
                print(line)
                continue
            worst = None
            best = None
            short = 0
            for name, slack, group, detour in points:
                added = cost(curves[master], detour)
                if added is None:
                    print(f"spare budget: {name} takes a detour of {detour:.2f} um, beyond the bench's")
                    return 1
                left = slack - args.margin - added
                output.write(f"{change}\t{master}\t{name}\t{slack:.1f}\t{group}\t{detour:.2f}\t{added:.1f}\t{left:.1f}\n")
                short += left < 0
                if worst is None or left < worst[0]:
                    worst = (left, name, slack, detour, added)
                if best is None or left > best[0]:
                    best = (left, name, slack, detour, added)
            if branch:
                worst = best
                short = int(best[0] < 0)
            print(f"{line}; {'best' if branch else 'worst'} left {worst[0]:.1f} ps at {worst[1]}"
                  f" (detour {worst[3]:.2f} um, {worst[4]:.1f} ps added), {short} short")
            failed |= short > 0
    print(f"spare budget: wrote {args.output}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
