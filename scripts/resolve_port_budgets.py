#!/usr/bin/env python3
"""Write block constraints whose port budgets are plain numbers."""

import argparse
import re
import sys
import textwrap

HELPER_SOURCE = re.compile(r"^source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.*?)\s*$")
UNRESOLVED = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\b")


def read_arrivals(path):
    """Clock arrivals from a views session: {clock: {mean, early, late, pin, registers}}."""
    arrivals = {}
    for line in open(path):
        match = re.match(r"(\S+) (\S+) registers (\d+) mean (\S+) early (\S+) late (\S+) pin (\S+)$", line.strip())
        if not match:
            raise SystemExit(f"resolve_port_budgets: unreadable line in {path}: {line.strip()}")
        clock, corner, count, mean, early, late, pin = match.groups()
        arrivals[clock] = {"corner": corner, "registers": int(count), "mean": float(mean),
                           "early": float(early), "late": float(late), "pin": pin}
    if not arrivals:
        raise SystemExit(f"resolve_port_budgets: no clock in {path}")
    return arrivals


def budget_comment(arrivals, other, commit):
    """Comment lines that name the insertion delay the figures assume."""
    corner = next(iter(arrivals.values()))["corner"]
    text = (f"Every figure below is a port budget plus the insertion delay of its clock on the layout of {commit}, "
            f"at the {corner} corner with OCV. A budget counts from the register whose clock arrival lies nearest "
            "the mean of all registers. -max figures take that register's late arrival and -min figures its early "
            "one. Input delays add it, and output delays subtract it. Arrivals are in ns.")
    lines = ["# " + line for line in textwrap.wrap(text, 74)]
    lines += ["#", "#   corner  clock      mean   early  late   register"]
    for figures_of_corner in [arrivals] + ([other] if other else []):
        for clock, figures in sorted(figures_of_corner.items()):
            lines.append(f"#   {figures['corner']:<7} {clock:<10} {figures['mean']:.3f}  {figures['early']:.3f}  "
                         f"{figures['late']:.3f}  {figures['pin']}")
    if other:
        other_corner = next(iter(other.values()))["corner"]
        text = (f"At the {other_corner} corner the clocks arrive earlier, so there the input delays below are too "
                "long and the output delays too short by the difference.")
        lines += ["#"] + ["# " + line for line in textwrap.wrap(text, 74)]
    return lines


def resolve(sdc_path, arrivals, other, commit):
    references = {}
    written = []
    comment_done = False
    for number, line in enumerate(open(sdc_path).read().split("\n"), 1):
        stripped = line.strip()
        if HELPER_SOURCE.match(stripped):
            if not comment_done:
                written += budget_comment(arrivals, other, commit)
                comment_done = True
            continue
        reference = REFERENCE.match(stripped)
        if reference:
            name, clock = reference.groups()
            if clock not in arrivals:
                raise SystemExit(f"resolve_port_budgets: {sdc_path}:{number}: no arrival measured for {clock}")
            references[name] = clock
            continue
        delay = DELAY.match(stripped)
        if delay:
            command, name, side, value, rest = delay.groups()
            if name not in references:
                raise SystemExit(f"resolve_port_budgets: {sdc_path}:{number}: ${name} is no clock arrival")
            clock = references[name]
            arrival = arrivals[clock]["late" if side == "max" else "early"]
            budget = float(value)
            figure = budget + arrival if command == "set_input_delay" else budget - arrival
            written.append(f"{command} -clock {clock} -{side} {figure:.3f} {rest} ;# budget {value}")
            continue
        if UNRESOLVED.search(stripped) or any(f"${name}" in stripped for name in references):
            raise SystemExit(f"resolve_port_budgets: {sdc_path}:{number}: cannot resolve: {stripped}")
        written.append(line)
    if not comment_done or not references:
        raise SystemExit(f"resolve_port_budgets: {sdc_path} has no port budgets against the clock arrival")
    return written, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="constraints that count port budgets with at_mean_arrival")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the corner the figures use")
    parser.add_argument("--other", help="clock arrivals of the other corner, named in the comment")
    parser.add_argument("--commit", required=True, help="commit that built the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    other = read_arrivals(args.other) if args.other else None
    written, references = resolve(args.sdc, arrivals, other, args.commit)
    with open(args.out, "w") as out:
        out.write("\n".join(written))
    delays = sum(1 for line in written if line.startswith(("set_input_delay", "set_output_delay")))
    clocks = ", ".join(f"{clock} {arrivals[clock]['late']:.3f}/{arrivals[clock]['early']:.3f} ns"
                       for clock in sorted(set(references.values())))
    print(f"resolve_port_budgets: {args.out}: {delays} port delays against {clocks} (late/early)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
