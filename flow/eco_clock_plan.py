#!/usr/bin/env python3
"""Lewis-PCR clock balance plan for the post-route ECO.

Reads the leaf latencies that flow/eco_clock_measure.tcl wrote at the slow and the fast corner from the routed
parasitics, and chooses for each leaf of each gated branch of clk a leaf driver size and a number of delay
stages ahead of the driver, so that the branch's registers fall inside the own clock check's bars at both
corners (see the plan's clocking section). It chooses a chain buffer size and stages for each SRAM clock pin
in the same way, against the register mean that the leaf changes give. A leaf that no size can bring down to
its branch is driven, in the first round, from a new buffer on the net above its parent ("pull").

A size is read exactly: the measurement swaps each driver in turn. A stage is an estimate: the first round
takes the figure given on the command line, and a later round the figure measured on the stages of the
round before.

Usage: eco_clock_plan.py SLOW FAST PLAN [--stage FAST_PS SLOW_PS] [--pull]
       [--previous PLAN SLOW FAST]
"""

import argparse
import collections
import statistics
import sys

# Bars of the own clock check, in ps (plan, clocking section)
BRANCH_BAR = {"slow": 44.4, "fast": 16.9}
INSERTION_BAR = 440.0
SRAM_LEAD = 20.0
SRAM_BAR = 11.25

# Aims of the plan, inside the bars: the routing of the changed nets moves a leaf by a few ps.
WINDOW = 8.0          # fast-corner window for the leaf means of one branch
INSERTION_AIM = 430.0  # slow-corner latest register
MAX_STAGES = 4
ACCEPT = 0.8           # share of each bar that a later round's plan may take before it pulls a leaf
STAGE_CELL = "BUFx2_ASAP7_75t_L"


def read_table(path):
    """Leaves, leaf sizes, SRAM pins and SRAM sizes of one corner."""
    leaves, sizes, srams, sram_sizes = {}, collections.defaultdict(dict), {}, collections.defaultdict(dict)
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "LEAF":
                (clock, branch, net, driver, master, count, mean, low, high,
                 dx, dy, rx, ry, mixed, path) = fields[1:]
                leaves[net] = dict(clock=clock, branch=branch, net=net, driver=driver, master=master,
                                   count=int(count), mean=float(mean), low=float(low), high=float(high),
                                   mixed=mixed == "1", path=path.split(",")[1:])
            elif kind == "SIZE":
                net, master, mean, low, high = fields[1:]
                sizes[net][master] = (float(mean), float(low), float(high))
            elif kind == "SRAM":
                inst, buffer, master, latency = fields[1:]
                srams[inst] = dict(buffer=buffer, master=master, latency=float(latency))
            elif kind == "SRAMSIZE":
                inst, master, latency = fields[1:]
                sram_sizes[inst][master] = float(latency)
            else:
                sys.exit(f"eco clock plan: unparsed line in {path}: {line.strip()}")
    if not leaves:
        sys.exit(f"eco clock plan: no leaves in {path}")
    return leaves, sizes, srams, sram_sizes


def read_plan(path):
    actions = collections.defaultdict(dict)
    with open(path) as plan:
        for line in plan:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            actions[fields[1]][fields[0]] = fields[2] if len(fields) > 2 else ""
    return actions


def options(net, corners, stage):
    """(size, stages, fast mean/low/high, slow mean/low/high) for each choice of one leaf."""
    slow, fast = corners["slow"], corners["fast"]
    leaf = slow["leaves"][net]
    choices = []
    masters = sorted(set(slow["sizes"].get(net, {})) & set(fast["sizes"].get(net, {})))
    if leaf["mixed"] or not masters:
        masters = [leaf["master"]]
    for master in masters:
        if master in slow["sizes"].get(net, {}):
            s, f = slow["sizes"][net][master], fast["sizes"][net][master]
        else:
            s = (leaf["mean"], leaf["low"], leaf["high"])
            fl = fast["leaves"][net]
            f = (fl["mean"], fl["low"], fl["high"])
        most = 0 if leaf["mixed"] or leaf["driver"] == "none" else MAX_STAGES
        for count in range(most + 1):
            df, ds = count * stage["fast"], count * stage["slow"]
            choices.append(dict(master=master, stages=count,
                                fast=(f[0] + df, f[1] + df, f[2] + df),
                                slow=(s[0] + ds, s[1] + ds, s[2] + ds)))
    return choices


def choose(choices, current, target):
    """The choice inside the window below target with fewest stages, else the nearest to the window."""
    centre = target - WINDOW / 2
    inside = [c for c in choices if target - WINDOW <= c["fast"][0] <= target]
    if inside:
        return min(inside, key=lambda c: (c["stages"], c["master"] != current, abs(c["fast"][0] - centre)))
    return min(choices, key=lambda c: (abs(c["fast"][0] - centre), c["stages"]))


def spread(picked):
    fast = max(c["fast"][2] for c in picked) - min(c["fast"][1] for c in picked)
    slow = max(c["slow"][2] for c in picked) - min(c["slow"][1] for c in picked)
    latest = max(c["slow"][2] for c in picked)
    return fast, slow, latest


def plan_branch(nets, corners, stage, pull, pull_shift):
    """Choose each leaf's size and stages, and the leaves to pull, for one branch.

    In the first round (pull) a leaf that no size brings down near its branch is pulled and left out of the
    plan, because what a pull gives is not known yet. In a later round (pull_shift, the change that the first
    round's pulls measured) the latest leaves are tried as pulled, up to four, each with that change and a
    size and stages of its own, and the fewest that bring the branch within ACCEPT of its bars are kept.
    """
    slow, fast = corners["slow"], corners["fast"]
    current = {net: slow["leaves"][net]["master"] for net in nets}
    choices = {net: options(net, corners, stage) for net in nets}
    earliest = {net: min(c["fast"][0] for c in choices[net]) for net in nets}
    trials = [[]]
    if pull:
        means = sorted(fast["leaves"][net]["mean"] for net in nets)
        upper = means[int(0.9 * (len(means) - 1))] + 6.0
        trials = [[net for net in nets if earliest[net] > upper and len(slow["leaves"][net]["path"]) >= 2]]
    elif pull_shift:
        latest = sorted((net for net in nets if len(slow["leaves"][net]["path"]) >= 2),
                        key=lambda net: -earliest[net])
        trials = [latest[:count] for count in range(0, 5)]
    best = None
    for pulled in trials:
        # Pull no more leaves than the branch needs: stop once a plan stays within ACCEPT of each bar.
        if best is not None and best[0][0] <= ACCEPT:
            break
        plan_choices = dict(choices)
        if pull_shift:
            for net in pulled:
                plan_choices[net] = [dict(c, pulled=True,
                                          fast=tuple(v + pull_shift["fast"] for v in c["fast"]),
                                          slow=tuple(v + pull_shift["slow"] for v in c["slow"]))
                                     for c in choices[net]]
            kept = list(nets)
        else:
            kept = [net for net in nets if net not in pulled]
        low = max(min(c["fast"][0] for c in plan_choices[net]) for net in kept)
        for step in range(0, 49):
            target = low + 0.25 * step
            picked = {net: choose(plan_choices[net], current[net], target) for net in kept}
            fast_spread, slow_spread, latest_slow = spread(list(picked.values()))
            score = max(fast_spread / BRANCH_BAR["fast"], slow_spread / BRANCH_BAR["slow"])
            score += max(0.0, latest_slow - INSERTION_AIM)
            changes = sum(1 for net in kept if picked[net]["stages"] or picked[net]["master"] != current[net])
            key = (round(score, 3), len(pulled), changes)
            if best is None or key < best[0]:
                best = (key, target, picked, pulled)
    return best[1], best[2], best[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("plan")
    parser.add_argument("--stage", nargs=2, type=float, metavar=("FAST_PS", "SLOW_PS"), default=(9.5, 19.0))
    parser.add_argument("--pull", action="store_true")
    parser.add_argument("--previous", nargs=3, metavar=("PLAN", "SLOW", "FAST"))
    args = parser.parse_args()

    corners = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        leaves, sizes, srams, sram_sizes = read_table(path)
        corners[corner] = dict(leaves=leaves, sizes=sizes, srams=srams, sram_sizes=sram_sizes)
    slow, fast = corners["slow"], corners["fast"]
    if set(slow["leaves"]) != set(fast["leaves"]):
        sys.exit("eco clock plan: the two corners list different leaves")

    # The stage figure: given, or measured on the previous round's stages
    stage = {"fast": args.stage[0], "slow": args.stage[1]}
    if args.previous:
        before_plan = read_plan(args.previous[0])
        before = {}
        for corner, path in (("slow", args.previous[1]), ("fast", args.previous[2])):
            leaves, sizes, _, _ = read_table(path)
            before[corner] = (leaves, sizes)
        driver_net = {leaf["driver"]: net for net, leaf in slow["leaves"].items()}
        for corner in ("slow", "fast"):
            added = []
            for driver, actions in before_plan.items():
                if "STAGE" not in actions or "PULL" in actions or driver not in driver_net:
                    continue
                net = driver_net[driver]
                leaves, sizes = before[corner]
                if net not in leaves:
                    continue
                master = actions.get("SIZE", leaves[net]["master"])
                start = sizes[net][master][0] if master in sizes.get(net, {}) else leaves[net]["mean"]
                now = corners[corner]["leaves"][net]["mean"]
                added.append((now - start) / int(actions["STAGE"]))
            if added:
                stage[corner] = statistics.median(added)
                print(f"eco clock plan: a stage measured {stage[corner]:.1f} ps at the {corner} corner "
                      f"(median of {len(added)} staged leaves)")
    print(f"eco clock plan: a {STAGE_CELL} stage taken as {stage['fast']:.1f} ps fast, {stage['slow']:.1f} ps slow")

    # What a pull gave in the previous round, at each corner
    pull_shift = {}
    if args.previous:
        for corner in ("slow", "fast"):
            leaves, sizes = before[corner]
            moved = []
            for driver, actions in before_plan.items():
                if "PULL" not in actions or driver not in driver_net:
                    continue
                net = driver_net[driver]
                if net not in leaves:
                    continue
                master = actions.get("SIZE", leaves[net]["master"])
                start = sizes[net][master][0] if master in sizes.get(net, {}) else leaves[net]["mean"]
                moved.append(corners[corner]["leaves"][net]["mean"] - start - stage[corner] * int(actions.get("STAGE", 0)))
            if moved:
                pull_shift[corner] = statistics.median(moved)
        if len(pull_shift) == 2:
            print(f"eco clock plan: a pull measured {pull_shift['fast']:+.1f} ps fast, {pull_shift['slow']:+.1f} ps slow "
                  f"(median of the previous round's pulls)")
        else:
            pull_shift = {}

    branches = collections.defaultdict(list)
    for net, leaf in slow["leaves"].items():
        if leaf["clock"] == "clk" and leaf["branch"].startswith("gate:"):
            branches[leaf["branch"]].append(net)

    lines = ["# clock balance plan, written by flow/eco_clock_plan.py"]
    predicted = {"slow": {}, "fast": {}}
    for net, leaf in slow["leaves"].items():
        if leaf["clock"] == "clk":
            for corner in ("slow", "fast"):
                predicted[corner][net] = (corners[corner]["leaves"][net]["mean"], leaf["count"])
    for branch in sorted(branches):
        nets = branches[branch]
        now_fast = spread([dict(fast=(fast["leaves"][n]["mean"], fast["leaves"][n]["low"], fast["leaves"][n]["high"]),
                                slow=(slow["leaves"][n]["mean"], slow["leaves"][n]["low"], slow["leaves"][n]["high"]))
                           for n in nets])
        target, picked, pulled = plan_branch(nets, corners, stage, args.pull, pull_shift)
        fast_spread, slow_spread, latest = spread(list(picked.values()))
        stages = sum(c["stages"] for c in picked.values())
        resized = 0
        for net, choice in sorted(picked.items()):
            driver = slow["leaves"][net]["driver"]
            if choice["master"] != slow["leaves"][net]["master"]:
                lines.append(f"SIZE {driver} {choice['master']}")
                resized += 1
            if choice["stages"]:
                lines.append(f"STAGE {driver} {choice['stages']}")
            for corner in ("slow", "fast"):
                predicted[corner][net] = (choice[corner][0], slow["leaves"][net]["count"])
        for net in pulled:
            lines.insert(len(lines), f"PULL {slow['leaves'][net]['driver']}")
        print(f"eco clock plan: {branch[5:]}: {len(nets)} leaves, now fast {now_fast[0]:.1f} slow {now_fast[1]:.1f} ps; "
              f"target {target:.1f} ps fast, planned fast {fast_spread:.1f} slow {slow_spread:.1f} ps, "
              f"latest {latest:.1f} ps slow; {resized} resized, {stages} stages, {len(pulled)} pulled")

    # SRAM clock pins against the planned register mean
    for corner in ("slow", "fast"):
        values = predicted[corner].values()
        mean = sum(m * n for m, n in values) / sum(n for _, n in values)
        predicted[corner] = mean
    print(f"eco clock plan: clk register mean planned {predicted['slow']:.1f} ps slow, {predicted['fast']:.1f} ps fast")
    for inst, sram in sorted(slow["srams"].items()):
        targets = {corner: predicted[corner] - SRAM_LEAD for corner in ("slow", "fast")}
        masters = sorted(set(slow["sram_sizes"].get(inst, {})) & set(fast["sram_sizes"].get(inst, {}))) or [sram["master"]]
        best = None
        for master in masters:
            for count in range(MAX_STAGES + 1):
                errors = {}
                for corner in ("slow", "fast"):
                    sizes = corners[corner]["sram_sizes"].get(inst, {})
                    base = sizes.get(master, corners[corner]["srams"][inst]["latency"])
                    errors[corner] = base + count * stage[corner] - targets[corner]
                worst = max(abs(e) for e in errors.values())
                key = (round(worst, 1) if worst > SRAM_BAR / 2 else 0.0, count, master != sram["master"])
                if best is None or key < best[0]:
                    best = (key, master, count, errors)
        _, master, count, errors = best
        if master != sram["master"]:
            lines.append(f"SIZE {sram['buffer']} {master}")
        if count:
            lines.append(f"STAGE {sram['buffer']} {count}")
        print(f"eco clock plan: {inst}: now {sram['latency']:.1f} / {fast['srams'][inst]['latency']:.1f} ps, "
              f"planned {master} and {count} stages, {errors['slow']:+.1f} / {errors['fast']:+.1f} ps from target")

    # The register tree is not changed; report its offset from the planned clk mean
    for corner in ("slow", "fast"):
        leaves = [leaf for leaf in corners[corner]["leaves"].values() if leaf["clock"] == "reg_clk"]
        mean = sum(leaf["mean"] * leaf["count"] for leaf in leaves) / sum(leaf["count"] for leaf in leaves)
        print(f"eco clock plan: reg_clk mean {mean:.1f} ps at the {corner} corner, offset "
              f"{mean - predicted[corner]:+.1f} ps from the planned clk mean (within {BRANCH_BAR[corner]})")

    with open(args.plan, "w") as plan:
        plan.write("\n".join(lines) + "\n")
    print(f"eco clock plan: {len(lines) - 1} actions written to {args.plan}")


if __name__ == "__main__":
    main()
